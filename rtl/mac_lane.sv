// Multiply-accumulate lane

module mac_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        issue_valid,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_write,
  input  logic        issue_negate,
  input  logic [1:0]  issue_shift,
  input  logic        issue_cal,
  input  logic [6:0]  issue_dest,

  input  logic [31:0] rf_a_data,
  input  logic [31:0] cal_half,
  input  logic [23:0] b_operand,

  output logic        wb_we,
  output logic [6:0]  wb_addr,
  output logic [31:0] wb_data,
  output logic [47:0] wb_full
);

  localparam logic signed [55:0] ACC_MAX = {1'b0, {55{1'b1}}};
  localparam logic signed [55:0] ACC_MIN = {1'b1, {55{1'b0}}};

  logic               mul_valid;
  logic               mul_first;
  logic               mul_last;
  logic               mul_write;
  logic               mul_negate;
  logic [1:0]         mul_shift;
  logic               mul_cal;
  logic [6:0]         mul_dest;

  logic signed [31:0] operand_a;
  logic signed [55:0] full_product;
  logic signed [55:0] shifted;
  logic               round_bit;

  logic               acc_valid;
  logic               acc_first;
  logic               acc_last;
  logic               acc_write;
  logic               acc_negate;
  logic [6:0]         acc_dest;
  logic signed [55:0] acc_product;
  logic               acc_round;

  logic [55:0]        addend;
  logic               carry_in;
  logic signed [56:0] sum;
  logic signed [55:0] acc;

  logic               wb_last;
  logic               wb_write;
  logic [6:0]         wb_dest;

  // Register the issued term
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      mul_last  <= 1'b0;
      mul_write <= 1'b0;
    end else begin
      mul_valid <= issue_valid;
      mul_last  <= issue_valid & issue_last;
      mul_write <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    mul_first  <= issue_first;
    mul_negate <= issue_negate;
    mul_shift  <= issue_shift;
    mul_cal    <= issue_cal;
    mul_dest   <= issue_dest;
  end

  // Multiply and shift
  assign operand_a    = mul_cal ? cal_half : rf_a_data;
  assign full_product = operand_a * signed'(b_operand);

  always_comb begin
    case (mul_shift)
      2'd0: begin
        shifted   = full_product;
        round_bit = 1'b0;
      end
      2'd1: begin
        shifted   = full_product >>> 8;
        round_bit = full_product[7];
      end
      2'd2: begin
        shifted   = full_product >>> 16;
        round_bit = full_product[15];
      end
      default: begin
        shifted   = full_product >>> 24;
        round_bit = full_product[23];
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= 1'b0;
      acc_last  <= 1'b0;
      acc_write <= 1'b0;
    end else begin
      acc_valid <= mul_valid;
      acc_last  <= mul_last;
      acc_write <= mul_write;
    end
  end

  always_ff @(posedge clk) begin
    acc_first   <= mul_first;
    acc_negate  <= mul_negate;
    acc_dest    <= mul_dest;
    acc_product <= shifted;
    acc_round   <= round_bit;
  end

  // Accumulate with saturation
  // The rounding bit enters as the carry; a negated term adds the inverse and the inverted carry.
  assign addend   = acc_negate ? ~acc_product : acc_product;
  assign carry_in = acc_negate ? ~acc_round : acc_round;
  assign sum      = (acc_first ? 57'sd0 : 57'(acc)) + 57'(signed'(addend)) + 57'(carry_in);

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      if (sum > 57'(ACC_MAX))
        acc <= ACC_MAX;
      else if (sum < 57'(ACC_MIN))
        acc <= ACC_MIN;
      else
        acc <= sum[55:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_last  <= 1'b0;
      wb_write <= 1'b0;
    end else begin
      wb_last  <= acc_last;
      wb_write <= acc_write;
    end
  end

  always_ff @(posedge clk) begin
    wb_dest <= acc_dest;
  end

  // Write back saturated to 32 bits, and to 48 bits for the sequencer
  assign wb_we   = wb_last & wb_write;
  assign wb_addr = wb_dest;

  always_comb begin
    if (acc > 56'sh0000007FFFFFFF)
      wb_data = 32'h7FFFFFFF;
    else if (acc < -56'sh00000080000000)
      wb_data = 32'h80000000;
    else
      wb_data = acc[31:0];

    if (acc > 56'sh007FFFFFFFFFFF)
      wb_full = 48'h7FFFFFFFFFFF;
    else if (acc < -56'sh00800000000000)
      wb_full = 48'h800000000000;
    else
      wb_full = acc[47:0];
  end

endmodule
