// Solver unit testbench

`timescale 1ns / 1ps

module solver_tb;

  parameter int LANES = 3;

  localparam int MAP_RUN_CYCLES = 84;
  localparam int WATCHDOG_CYCLES = 3000000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_solver;

  always #4.348 clk = ~clk;

  // Receiver, control and host
  logic                   solve_en = 1'b0;
  logic [359:0]           rx_len_flat = '0;
  logic                   rx_frame_ok = 1'b0;
  logic                   mem_req = 1'b0;
  logic [3:0]             mem_sel = 4'd8;
  logic [8:0]             mem_addr = '0;
  logic                   mem_we = 1'b0;
  logic [63:0]            mem_wdata = '0;
  logic                   mem_ack;
  logic [63:0]            mem_rdata;

  logic                   seq_clk_req;
  logic                   solver_busy;
  logic                   seq_overrun;
  logic                   sol_valid;
  logic [191:0]           sol_pose_flat;
  logic [31:0]            sol_status;

  // Map unit stand-in
  logic                   spot_we;
  logic [2:0]             spot_axis;
  logic [31:0]            spot_data;
  logic                   map_start;
  logic                   map_busy = 1'b0;
  logic                   map_done = 1'b0;
  logic                   map_load_req = 1'b0;
  logic                   map_load_we;
  logic [6:0]             map_load_addr;
  logic [31:0]            map_load_data;
  logic                   map_load_grant;

  // Solver group wiring
  logic                   rf_ld_we;
  logic [6:0]             rf_ld_addr;
  logic [31:0]            rf_ld_data;
  logic [LANES-1:0][6:0]  rf_a_addr;
  logic [LANES-1:0]       rf_a_read;
  logic                   rf_b_read;
  logic [LANES-1:0][31:0] rf_a_data;
  logic [6:0]             rf_b_addr;
  logic [31:0]            rf_b_data;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [LANES-1:0]       lane_write;
  logic [LANES-1:0]       lane_negate;
  logic [LANES-1:0][1:0]  lane_shift;
  logic [LANES-1:0]       lane_cal;
  logic [LANES-1:0][6:0]  lane_dest;
  logic [23:0]            b_operand;
  logic [LANES-1:0]       wb_we;
  logic [LANES-1:0][6:0]  wb_addr;
  logic [LANES-1:0][31:0] wb_data;
  logic [LANES-1:0][47:0] wb_full;
  logic                   recip_start;
  logic [31:0]            recip_threshold;
  logic [23:0]            recip_mantissa;
  logic                   recip_window;
  logic                   recip_flag;
  logic                   recip_done_next;
  logic                   recip_busy;
  logic                   cal_req;
  logic                   cal_we;
  logic [5:0]             cal_addr;
  logic [63:0]            cal_wdata;
  logic [63:0]            cal_rdata;

  // Root clock gate of the solver branch, opened as in the chip
  icg u_root (
    .clk     (clk),
    .en      (seq_clk_req | map_load_req | mem_req),
    .test_en (1'b0),
    .gclk    (clk_solver)
  );

  seq_ctrl #(.LANES(LANES)) u_seq (
    .clk             (clk_solver),
    .rst_n           (rst_n),
    .solve_en        (solve_en),
    .rx_len_flat     (rx_len_flat),
    .rx_frame_ok     (rx_frame_ok),
    .seq_clk_req     (seq_clk_req),
    .solver_busy     (solver_busy),
    .seq_overrun     (seq_overrun),
    .sol_valid       (sol_valid),
    .sol_pose_flat   (sol_pose_flat),
    .sol_status      (sol_status),
    .spot_we         (spot_we),
    .spot_axis       (spot_axis),
    .spot_data       (spot_data),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .map_done        (map_done),
    .map_load_req    (map_load_req),
    .map_load_we     (map_load_we),
    .map_load_addr   (map_load_addr),
    .map_load_data   (map_load_data),
    .map_load_grant  (map_load_grant),
    .rf_ld_we        (rf_ld_we),
    .rf_ld_addr      (rf_ld_addr),
    .rf_ld_data      (rf_ld_data),
    .rf_a_addr       (rf_a_addr),
    .rf_a_read       (rf_a_read),
    .rf_b_addr       (rf_b_addr),
    .rf_b_read       (rf_b_read),
    .rf_b_data       (rf_b_data),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_write      (lane_write),
    .lane_negate     (lane_negate),
    .lane_shift      (lane_shift),
    .lane_cal        (lane_cal),
    .lane_dest       (lane_dest),
    .b_operand       (b_operand),
    .lane_wb_full    (wb_full),
    .recip_start     (recip_start),
    .recip_threshold (recip_threshold),
    .recip_mantissa  (recip_mantissa),
    .recip_window    (recip_window),
    .recip_flag      (recip_flag),
    .recip_done_next (recip_done_next),
    .mem_req         (mem_req),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .cal_req         (cal_req),
    .cal_we          (cal_we),
    .cal_addr        (cal_addr),
    .cal_wdata       (cal_wdata),
    .cal_rdata       (cal_rdata)
  );

  work_rf #(.LANES(LANES)) u_rf (
    .clk     (clk_solver),
    .test_en (1'b0),
    .a_addr  (rf_a_addr),
    .a_read  (rf_a_read),
    .a_data  (rf_a_data),
    .b_addr  (rf_b_addr),
    .b_read  (rf_b_read),
    .b_data  (rf_b_data),
    .w_en    (wb_we),
    .w_addr  (wb_addr),
    .w_data  (wb_data),
    .ld_en   (rf_ld_we),
    .ld_addr (rf_ld_addr),
    .ld_data (rf_ld_data)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    mac_lane u_lane (
      .clk          (clk_solver),
      .rst_n        (rst_n),
      .issue_valid  (lane_valid[k]),
      .issue_first  (lane_first[k]),
      .issue_last   (lane_last[k]),
      .issue_write  (lane_write[k]),
      .issue_negate (lane_negate[k]),
      .issue_shift  (lane_shift[k]),
      .issue_cal    (lane_cal[k]),
      .issue_dest   (lane_dest[k]),
      .rf_a_data    (rf_a_data[k]),
      .cal_half     (cal_rdata[32 * (k % 2) +: 32]),
      .b_operand    (b_operand),
      .wb_we        (wb_we[k]),
      .wb_addr      (wb_addr[k]),
      .wb_data      (wb_data[k]),
      .wb_full      (wb_full[k])
    );
  end

  recip_unit u_recip (
    .clk       (clk_solver),
    .rst_n     (rst_n),
    .start     (recip_start),
    .pivot     (wb_data[0]),
    .threshold (recip_threshold),
    .mantissa  (recip_mantissa),
    .window    (recip_window),
    .flag      (recip_flag),
    .done_next (recip_done_next),
    .busy      (recip_busy)
  );

  sram_64x64 u_cal (
    .clk   (clk_solver),
    .rst_n (rst_n),
    .test_en (1'b0),
    .req   (cal_req),
    .we    (cal_we),
    .addr  (cal_addr),
    .wdata (cal_wdata),
    .rdata (cal_rdata)
  );

  // Expectations
  typedef struct {
    logic [5:0][31:0] pose;
    logic [9:0]       status;
  } solution_t;

  typedef struct {
    logic [7:0][31:0] spots;
    logic [7:0][31:0] heights;
    logic [7:0][31:0] tangents;
  } lookup_t;

  solution_t solutions[$];
  lookup_t   lookups[$];
  lookup_t   answer;
  logic [7:0][31:0] spots_seen;

  int errors = 0;
  int cycle = 0;
  int solutions_seen = 0;
  int lookups_seen = 0;
  int overruns = 0;
  int measure_armed = 0;
  int measure_start = -1;
  int busy_start = -1;
  int latency_min = 1 << 30;
  int latency_max = 0;
  int first_latency = 0;
  int busy_max = 0;
  int measured = 0;
  int map_count = 0;
  int map_word = 0;
  int held = 0;
  int frame_cycle = 0;
  int frame_lookups = 0;
  int mark_cycle = 0;
  int mark_solutions = 0;
  int quiet = 0;
  int load_cycle = -1;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Check each solution against the model, in order
  always @(posedge clk) begin
    if (sol_valid) begin
      solutions_seen++;
      if (solutions.size() == 0) begin
        fail("solution that the model did not expect");
      end else begin
        solution_t want;
        want = solutions.pop_front();
        for (int c = 0; c < 6; c++) begin
          if (sol_pose_flat[32 * c +: 32] !== want.pose[c])
            fail($sformatf("solution %0d word %0d is %08x, model %08x", solutions_seen, c,
                           sol_pose_flat[32 * c +: 32], want.pose[c]));
        end
        if (sol_status !== {22'd0, want.status})
          fail($sformatf("solution %0d status %08x, model %03x", solutions_seen, sol_status, want.status));
      end
      // A first solution comes after a lookup from the solution registers, started after its frame
      if (sol_status[9] && lookups_seen == frame_lookups)
        fail($sformatf("first solution %0d with no lookup started since its frame", solutions_seen));
      if (measure_start >= 0 && sol_status[9]) begin
        first_latency = cycle - measure_start > first_latency ? cycle - measure_start : first_latency;
        measure_start = -1;
        busy_start = -1;
      end else if (measure_start >= 0) begin
        latency_min = cycle - measure_start < latency_min ? cycle - measure_start : latency_min;
        latency_max = cycle - measure_start > latency_max ? cycle - measure_start : latency_max;
        measure_start = -1;
      end
    end
    if (seq_overrun)
      overruns++;
    if (busy_start >= 0 && measure_start < 0 && cycle > busy_start + 2 && !solver_busy && !map_busy && map_done &&
        !map_start) begin
      busy_max = cycle - busy_start > busy_max ? cycle - busy_start : busy_max;
      busy_start = -1;
      measured++;
    end
  end

  // Map unit stand-in: stores spots, checks them at start, answers with the model's results
  always @(posedge clk) begin
    if (spot_we && !map_busy)
      spots_seen[spot_axis] <= spot_data;
    map_load_req <= map_load_req;
    if (!map_busy && map_start) begin
      lookups_seen++;
      map_busy <= 1'b1;
      map_done <= 1'b0;
      map_count <= 0;
      if (lookups.size() == 0) begin
        fail("lookup that the model did not expect");
      end else begin
        answer = lookups.pop_front();
        for (int a = 0; a < 8; a++) begin
          if (spots_seen[a] !== answer.spots[a])
            fail($sformatf("lookup %0d spot %0d is %08x, model %08x", lookups_seen, a, spots_seen[a], answer.spots[a]));
        end
      end
    end else if (map_busy && !map_load_req) begin
      map_count <= map_count + 1;
      if (map_count == MAP_RUN_CYCLES) begin
        map_load_req <= 1'b1;
        map_word     <= 0;
      end
    end else if (map_load_req && map_load_grant) begin
      map_word <= map_word + 1;
      if (map_word == 15) begin
        map_load_req <= 1'b0;
        map_busy     <= 1'b0;
        map_done     <= 1'b1;
      end
    end
  end

  assign map_load_we   = map_load_req && map_load_grant;
  assign map_load_addr = 7'd17 + 7'(map_word);
  assign map_load_data = map_word < 8 ? answer.heights[map_word[2:0]] : answer.tangents[map_word[2:0]];

  // Quiet window: no solution and no lookup start
  always @(posedge clk) begin
    if (quiet != 0) begin
      if (sol_valid) begin
        string words;
        words = "";
        for (int c = 0; c < 6; c++)
          words = {words, $sformatf(" %08x", sol_pose_flat[32 * c +: 32])};
        fail($sformatf("solution in a quiet window, %0d cycles after the mark, status %08x, words%s",
                       cycle - mark_cycle, sol_status, words));
      end
      if (map_start && !map_busy)
        fail($sformatf("lookup start in a quiet window, %0d cycles after the mark", cycle - mark_cycle));
    end
  end

  // Clock-gating checks: every pulse toward the always-on side lasts one cycle
  logic sol_valid_q;
  always @(posedge clk) begin
    sol_valid_q <= sol_valid;
    if (sol_valid && sol_valid_q)
      fail("sol_valid held for two cycles");
  end

  // Host access to the calibration memory
  task automatic host(input logic [5:0] addr, input logic write, input logic [63:0] data, input logic check);
    int waited;
    @(negedge clk);
    mem_req   = 1'b1;
    mem_sel   = 4'd8;
    mem_addr  = 9'(addr);
    mem_we    = write;
    mem_wdata = data;
    waited    = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!mem_ack && waited < 4000);
    if (!mem_ack)
      fail($sformatf("no acknowledge for calibration word %0d", addr));
    else if (check && mem_rdata !== data)
      fail($sformatf("calibration word %0d reads %016x, wrote %016x", addr, mem_rdata, data));
    @(negedge clk);
    mem_req = 1'b0;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((solver_busy || map_busy || !map_done && lookups_seen > 0 || solutions.size() != 0 ||
                lookups.size() != 0 || mem_req) && waited < 20000);
    if (waited >= 20000)
      fail($sformatf("not idle after 20000 cycles (%0d solutions and %0d lookups outstanding)",
                     solutions.size(), lookups.size()));
    repeat (4) @(posedge clk);
  endtask

  // Run the script
  initial begin
    string path;
    int    file;
    string line;
    string op;
    int    lanes_ok;

    if (!$value$plusargs("vectors=%s", path)) begin
      $display("ERROR no +vectors=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $finish;
    end
    $display("solver_tb LANES=%0d %s", LANES, path);

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    while (!$feof(file)) begin
      if ($fgets(line, file) == 0)
        break;
      if (line.len() < 1)
        continue;
      op = line.substr(0, 0);
      case (op)
        "Q": $display("  cycle %0d: %s", cycle, line.substr(2, line.len() - 2));
        "C", "R": begin
          int unsigned addr;
          logic [63:0] data;
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h", addr, data) != 2)
            fail({"unreadable line: ", line});
          host(6'(addr), op == "C", data, op == "R");
        end
        "E": begin
          @(negedge clk);
          solve_en = line.substr(2, 2) == "1";
        end
        "X": begin
          @(negedge clk);
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          solutions.delete();
        end
        "W": begin
          int unsigned cycles;
          void'($sscanf(line.substr(2, line.len() - 1), "%h", cycles));
          repeat (cycles) @(posedge clk);
        end
        "I": wait_idle();
        "L": measure_armed = 1;
        "T": begin
          mark_cycle = frame_cycle;
          mark_solutions = solutions_seen;
        end
        "A": begin
          int unsigned cycles;
          void'($sscanf(line.substr(2, line.len() - 1), "%h", cycles));
          if (cycle > mark_cycle + int'(cycles))
            fail($sformatf("already %0d cycles after the mark, later than %0d", cycle - mark_cycle, cycles));
          while (cycle < mark_cycle + int'(cycles))
            @(posedge clk);
        end
        "G": begin
          int from;
          int waited;
          from = load_cycle;
          waited = 0;
          while (load_cycle == from && waited < 20000) begin
            @(posedge clk);
            waited++;
          end
          if (load_cycle == from) begin
            fail("no load start within 20000 cycles");
          end else begin
            $display("  load start %0d cycles after the mark", load_cycle - mark_cycle);
            mark_cycle = load_cycle;
            mark_solutions = solutions_seen;
          end
        end
        "O": begin
          int unsigned count;
          if ($sscanf(line.substr(2, line.len() - 1), "%h", count) != 1)
            fail({"unreadable line: ", line});
          if (overruns != int'(count))
            fail($sformatf("%0d overrun pulses since the start, expected %0d", overruns, count));
          else
            $display("  overrun pulses %0d, expected %0d", overruns, count);
        end
        "N": begin
          int unsigned cycles;
          int unsigned count;
          int waited;
          int from;
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h", cycles, count) != 2)
            fail({"unreadable line: ", line});
          waited = 0;
          while ((solutions.size() != 0 || lookups.size() != 0) && waited < 20000) begin
            @(posedge clk);
            waited++;
          end
          if (solutions.size() != 0 || lookups.size() != 0)
            fail($sformatf("%0d solutions and %0d lookups still expected before the quiet window",
                           solutions.size(), lookups.size()));
          from = cycle - mark_cycle;
          if (from >= int'(cycles))
            fail($sformatf("quiet window to %0d cycles after the mark begins only at %0d", cycles, from));
          quiet = 1;
          while (cycle < mark_cycle + int'(cycles))
            @(posedge clk);
          quiet = 0;
          if (solutions_seen - mark_solutions != int'(count))
            fail($sformatf("%0d solutions from the mark to the end of the quiet window, expected %0d",
                           solutions_seen - mark_solutions, count));
          $display("  quiet from %0d to %0d cycles after the mark, %0d solutions since the mark", from, cycles,
                   solutions_seen - mark_solutions);
        end
        "F": begin
          logic [39:0] lengths [9];
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h %h %h", lengths[0], lengths[1],
                      lengths[2], lengths[3], lengths[4], lengths[5], lengths[6], lengths[7], lengths[8]) != 9)
            fail({"unreadable line: ", line});
          @(negedge clk);
          for (int a = 0; a < 9; a++)
            rx_len_flat[40 * a +: 40] = lengths[a];
          rx_frame_ok = 1'b1;
          frame_cycle = cycle;
          if (solver_busy || map_busy)
            held++;
          else
            frame_lookups = lookups_seen;
          if (measure_armed != 0) begin
            measure_start = cycle;
            busy_start = cycle;
            measure_armed = 0;
          end
          @(negedge clk);
          rx_frame_ok = 1'b0;
        end
        "S": begin
          solution_t s;
          logic [31:0] w [7];
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h %h", w[0], w[1], w[2], w[3], w[4], w[5],
                      w[6]) != 7)
            fail({"unreadable line: ", line});
          for (int c = 0; c < 6; c++)
            s.pose[c] = w[c];
          s.status = w[6][9:0];
          solutions.push_back(s);
        end
        "M": begin
          lookup_t m;
          logic [31:0] w [24];
          int got;
          got = $sscanf(line.substr(2, line.len() - 1),
                        "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7], w[8], w[9], w[10], w[11], w[12], w[13],
                        w[14], w[15], w[16], w[17], w[18], w[19], w[20], w[21], w[22], w[23]);
          if (got != 24)
            fail({"unreadable line: ", line});
          for (int a = 0; a < 8; a++) begin
            m.spots[a]    = w[a];
            m.heights[a]  = w[8 + a];
            m.tangents[a] = w[16 + a];
          end
          lookups.push_back(m);
        end
        default: fail({"unknown command: ", line});
      endcase
    end
    wait_idle();
    $fclose(file);

    if (solutions.size() != 0)
      fail($sformatf("%0d expected solutions never came", solutions.size()));
    if (lookups.size() != 0)
      fail($sformatf("%0d expected lookups never came", lookups.size()));
    $display("  solutions %0d, lookups %0d, frames held %0d, overruns %0d", solutions_seen, lookups_seen, held,
             overruns);
    if (latency_max > 0)
      $display("  latency rx_frame_ok to sol_valid: %0d to %0d cycles over the measured frames", latency_min,
               latency_max);
    if (first_latency > 0)
      $display("  latency of the first solution after enable (lookup ahead of it): %0d cycles", first_latency);
    if (measured > 0)
      $display("  busy from rx_frame_ok to solver and map idle: at most %0d cycles over %0d frames", busy_max,
               measured);
    if (errors == 0)
      $display("PASS solver_tb LANES=%0d %s", LANES, path);
    else
      $display("FAIL solver_tb LANES=%0d %s: %0d errors", LANES, path, errors);
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 8.696);
    $display("FAIL solver_tb watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  // Optional trace of every register-file write
  int trace = 0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk_solver) begin
    if (trace != 0) begin
      for (int k = 0; k < LANES; k++)
        if (wb_we[k])
          $display("WR %0d %08x lane%0d %0d", wb_addr[k], wb_data[k], k, u_seq.step);
      if (rf_ld_we)
        $display("WR %0d %08x load %0d", rf_ld_addr, rf_ld_data, u_seq.step);
    end
  end

  // Cycle at which the sequencer last entered its load step
  logic [4:0] step_seen = '0;
  logic loading = 1'b0;
  always @(posedge clk) begin
    step_seen <= u_seq.step;
    loading <= u_seq.step.name() == "S_LOAD";
    if (u_seq.step.name() == "S_LOAD" && !loading)
      load_cycle <= cycle;
    if (trace != 0 && u_seq.step != step_seen)
      $display("STEP %0d %s it%0d col%0d", cycle, u_seq.step.name(), u_seq.iteration, u_seq.col);
  end

  // A calibration step never needs a stall; an issue there would read a stale word
  always @(posedge clk_solver) begin
    if (u_seq.issue && u_seq.cal_step)
      assert (!u_seq.hazard) else fail("hazard inside a calibration step");
  end

endmodule
