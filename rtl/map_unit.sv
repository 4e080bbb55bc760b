// Profile map unit

module map_unit (
  input  logic         clk,
  input  logic         rst_n,

  // spots from the sequencer
  input  logic         spot_we,
  input  logic [2:0]   spot_axis,
  input  logic [31:0]  spot_data,

  // lookup handshake
  input  logic         map_start,
  output logic         map_busy,
  output logic         map_done,
  output logic         map_clk_req,

  // register-file load port
  output logic         load_req,
  input  logic         load_grant,
  output logic         load_we,
  output logic [6:0]   load_addr,
  output logic [31:0]  load_data,

  // host access
  input  logic         mem_req,
  input  logic [3:0]   mem_sel,
  input  logic [8:0]   mem_addr,
  input  logic         mem_we,
  input  logic [63:0]  mem_wdata,
  output logic         mem_ack,
  output logic [63:0]  mem_rdata,

  // profile memories
  output logic [7:0]   prof_req,
  output logic [7:0]   prof_we,
  output logic [8:0]   prof_addr,
  output logic [31:0]  prof_wdata,
  input  logic [255:0] prof_rdata_flat
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] WAIT  = 2'd1;
  localparam logic [1:0] RUN   = 2'd2;
  localparam logic [1:0] WRITE = 2'd3;

  localparam logic [6:0] HEIGHT_BASE = 7'd17;

  logic [1:0]       state;
  logic [3:0]       window;
  logic [2:0]       slot;
  logic [3:0]       word;

  logic [7:0][8:0]  spot_index;
  logic [7:0][15:0] spot_fraction;
  logic [8:0]       clamped_index;
  logic [15:0]      clamped_fraction;

  logic [2:0]       host_stage;
  logic [2:0]       host_sel;
  logic             host_write;
  logic             host_accept;
  logic             host_allowed;

  logic [2:0]       current_axis;
  logic [2:0]       previous_axis;
  logic [2:0]       next_axis;
  logic             previous_valid;
  logic             next_valid;
  logic             run_last;
  logic             read_first;
  logic             read_second;
  logic [8:0]       read_index;

  logic [2:0]       rdata_sel;
  logic [31:0]      rdata_word;
  logic [31:0]      point0;
  logic [31:0]      point1;

  logic [15:0]      fraction;
  logic [16:0]      t2;
  logic [16:0]      t3;
  logic signed [20:0] t2_wide;
  logic signed [20:0] t3_wide;
  logic signed [20:0] fraction_wide;
  logic signed [20:0] h01_sum;
  logic signed [20:0] h10_sum;
  logic signed [20:0] h11_sum;
  logic signed [20:0] d01_sum;
  logic signed [20:0] d10_sum;
  logic signed [20:0] d11_sum;
  logic signed [17:0] h01;
  logic signed [17:0] rise;
  logic signed [17:0] slope0;
  logic signed [17:0] slope1;

  logic signed [17:0] operand_a;
  logic signed [17:0] operand_b;
  logic signed [17:0] factor_a;
  logic signed [17:0] factor_b;
  logic signed [35:0] product;
  logic signed [35:0] accumulator;
  logic signed [35:0] height_init;

  logic [7:0][16:0] height_q;
  logic [7:0][18:0] tangent_q;
  logic [16:0]      height_word;
  logic [18:0]      tangent_word;

  // Clamp the spot to points 0 to 510
  always_comb begin
    if (spot_data[31]) begin
      clamped_index    = 9'd0;
      clamped_fraction = 16'd0;
    end else if (spot_data[30:16] >= 15'd511) begin
      clamped_index    = 9'd510;
      clamped_fraction = 16'hFFFF;
    end else begin
      clamped_index    = spot_data[24:16];
      clamped_fraction = spot_data[15:0];
    end
  end

  // Store spots while no lookup is running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spot_index    <= '0;
      spot_fraction <= '0;
    end else if (spot_we && state == IDLE) begin
      spot_index[spot_axis]    <= clamped_index;
      spot_fraction[spot_axis] <= clamped_fraction;
    end
  end

  // Sequence the lookup
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      window   <= 4'd0;
      slot     <= 3'd0;
      word     <= 4'd0;
      map_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (map_start) begin
            state    <= WAIT;
            map_done <= 1'b0;
          end
        end
        WAIT: begin
          if (host_stage == 3'd0) begin
            state  <= RUN;
            window <= 4'd0;
            slot   <= 3'd5;
          end
        end
        RUN: begin
          slot <= slot + 3'd1;
          if (slot == 3'd7)
            window <= window + 4'd1;
          if (run_last) begin
            state <= WRITE;
            word  <= 4'd0;
          end
        end
        default: begin
          if (load_grant) begin
            word <= word + 4'd1;
            if (word == 4'd15) begin
              state    <= IDLE;
              map_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign map_busy    = state != IDLE;
  assign map_clk_req = map_start | spot_we | map_busy | (host_stage != 3'd0) | mem_ack;

  // Decode the schedule
  // Window w works on axis w - 1, finishes axis w - 2 and reads the points of axis w.
  assign current_axis   = window[2:0] - 3'd1;
  assign previous_axis  = window[2:0] - 3'd2;
  assign next_axis      = window[2:0];
  assign previous_valid = window >= 4'd2;
  assign next_valid     = window <= 4'd7;
  assign run_last       = window == 4'd9 && slot == 3'd4;
  assign read_first     = state == RUN && next_valid && slot == 3'd5;
  assign read_second    = state == RUN && next_valid && slot == 3'd6;
  assign read_index     = spot_index[next_axis] + {8'd0, read_second};

  // Arbitrate host access
  assign host_allowed = (state == IDLE && !map_start) || state == WRITE;
  assign host_accept  = mem_req && !mem_sel[3] && host_stage == 3'd0 && !mem_ack && host_allowed;

  // Drive the profile memories
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_req <= 8'd0;
      prof_we  <= 8'd0;
    end else if (read_first || read_second) begin
      prof_req <= 8'd1 << next_axis;
      prof_we  <= 8'd0;
    end else if (host_accept) begin
      prof_req <= 8'd1 << mem_sel[2:0];
      prof_we  <= {8{mem_we}} & (8'd1 << mem_sel[2:0]);
    end else begin
      prof_req <= 8'd0;
      prof_we  <= 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_first || read_second)
      prof_addr <= read_index;
    else if (host_accept)
      prof_addr <= mem_addr;
  end

  // Take the write data straight from the host, which holds it until mem_ack
  assign prof_wdata = mem_wdata[31:0];

  // Select the read data
  assign rdata_sel  = state == RUN ? current_axis : host_sel;
  assign rdata_word = prof_rdata_flat[32 * rdata_sel +: 32];

  // Track the host access
  // The read data is in the memory's capture register four cycles after acceptance. Writes are acknowledged at
  // the same point, so the map clock never stops with a write still inside the memory wrapper.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 3'd0;
      host_sel   <= 3'd0;
      host_write <= 1'b0;
      mem_ack    <= 1'b0;
    end else begin
      mem_ack <= 1'b0;
      if (host_accept) begin
        host_stage <= 3'd1;
        host_sel   <= mem_sel[2:0];
        host_write <= mem_we;
      end else if (host_stage == 3'd4) begin
        host_stage <= 3'd0;
        mem_ack    <= 1'b1;
      end else if (host_stage != 3'd0) begin
        host_stage <= host_stage + 3'd1;
      end
    end
  end

  // Show the read word only with its acknowledge, so that the host side can OR the answers of both memories
  assign mem_rdata = {32'd0, (mem_ack && !host_write) ? rdata_word : 32'd0};

  // Capture both points of the current axis
  always_ff @(posedge clk) begin
    if (state == RUN && slot == 3'd1)
      point0 <= rdata_word;
    if (state == RUN && slot == 3'd2)
      point1 <= rdata_word;
  end

  // Form the basis operands
  assign fraction      = spot_fraction[current_axis];
  assign t2_wide       = {4'd0, t2};
  assign t3_wide       = {4'd0, t3};
  assign fraction_wide = {5'd0, fraction};

  assign h01_sum = 3 * t2_wide - 2 * t3_wide;
  assign h10_sum = t3_wide - 2 * t2_wide + 2 * fraction_wide;
  assign h11_sum = t3_wide - t2_wide;
  assign d01_sum = 6 * fraction_wide - 3 * t2_wide;
  assign d10_sum = (3 * t2_wide - 8 * fraction_wide + 21'sd131072) >>> 1;
  assign d11_sum = (3 * t2_wide - 4 * fraction_wide) >>> 1;

  // Saturate h01 because truncated powers reach one exactly at the top fraction
  assign h01 = h01_sum > 21'sd131071 ? 18'sd131071 : h01_sum[17:0];

  assign rise   = {{2{point1[31]}}, point1[31:16]} - {{2{point0[31]}}, point0[31:16]};
  assign slope0 = {{2{point0[15]}}, point0[15:0]};
  assign slope1 = {{2{point1[15]}}, point1[15:0]};

  // Issue one product per slot
  always_comb begin
    case (slot)
      3'd0: begin
        operand_a = {2'd0, fraction};
        operand_b = {2'd0, fraction};
      end
      3'd1: begin
        operand_a = h11_sum[17:0];
        operand_b = slope1;
      end
      3'd2: begin
        operand_a = {1'b0, product[31:15]};
        operand_b = {2'd0, fraction};
      end
      3'd3: begin
        operand_a = d01_sum[17:0];
        operand_b = rise;
      end
      3'd4: begin
        operand_a = d10_sum[17:0];
        operand_b = slope0;
      end
      3'd5: begin
        operand_a = d11_sum[17:0];
        operand_b = slope1;
      end
      3'd6: begin
        operand_a = h10_sum[17:0];
        operand_b = slope0;
      end
      default: begin
        operand_a = h01;
        operand_b = rise;
      end
    endcase
  end

  // Multiply in a stage of its own
  always_ff @(posedge clk) begin
    if (state == RUN) begin
      factor_a <= operand_a;
      factor_b <= operand_b;
      product  <= factor_a * factor_b;
    end
  end

  // Accumulate and keep the powers of the fraction
  // Each slot here takes the product issued two slots earlier. The height sum starts from h0 with the rounding
  // half already added, and the tangent sum from the rounding half alone.
  assign height_init = {{3{point0[31]}}, point0[31:16], 17'h10000};

  always_ff @(posedge clk) begin
    if (state == RUN) begin
      case (slot)
        3'd0: accumulator <= height_init + product;
        3'd2: t2 <= product[31:15];
        3'd4: t3 <= product[32:16];
        3'd5: accumulator <= 36'sd32768 + product;
        default: accumulator <= accumulator + product;
      endcase
    end
  end

  // Keep the results until they are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      height_q  <= '0;
      tangent_q <= '0;
    end else if (state == RUN && previous_valid) begin
      if (slot == 3'd0)
        tangent_q[previous_axis] <= accumulator[34:16];
      if (slot == 3'd4)
        height_q[previous_axis] <= accumulator[33:17];
    end
  end

  // Write the results through the load port
  assign load_req     = state == WRITE;
  assign load_we      = load_req && load_grant;
  assign load_addr    = HEIGHT_BASE + {3'd0, word};
  assign height_word  = height_q[word[2:0]];
  assign tangent_word = tangent_q[word[2:0]];
  assign load_data    = word[3] ? {{13{tangent_word[18]}}, tangent_word} : {{15{height_word[16]}}, height_word};

endmodule
