// Position link unit testbench

`timescale 1ns/1ps

module po_tx_tb;

  localparam real CLK_HALF = 4.348;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         po_soft_rst = 1'b0;
  logic         sync_pulse = 1'b0;
  logic         sol_valid = 1'b0;
  logic [191:0] sol_pose_flat = '0;
  logic [31:0]  sol_status = '0;
  logic         rx_frame_err = 1'b0;
  logic         seq_overrun = 1'b0;
  wire          clk_aon;
  wire          clk_solver;
  wire          clk_map;
  wire          po_clk_req;
  wire          clk_po;
  wire          ph_clk_int;
  wire          spi_clk_int;
  wire          rst_clk_n;
  wire          rst_ph_n;
  wire          rst_rx_n;
  wire          rst_solver_n;
  wire          rst_po_n;
  wire          rst_spi_n;
  wire          rst_spi_cs_n;
  wire          rst_spi_hold_n;
  wire          rx_in_reset;
  wire          solver_in_reset;
  wire          po_tick;
  wire          po_clk;
  wire [7:0]    po_data;
  wire          po_frame;
  wire          po_sent;
  wire [223:0]  po_words_flat;

  int           errors = 0;
  string        test_name = "reset";
  logic [7:0]   frame_bytes [$];
  logic [7:0]   received [$][$];
  int           sent_count = 0;
  int           started_count = 0;
  logic [223:0] started_words [$];
  longint       cycle = 0;
  longint       valid_cycle = -1;
  int           max_latency = 0;
  int           latency_seen [8] = '{default: 0};

  always #(CLK_HALF) clk = ~clk;

  clk_rst u_clk_rst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (1'b0),
    .spi_sclk            (1'b0),
    .spi_cs_n            (1'b1),
    .test_mode           (1'b0),
    .rx_soft_rst         (1'b0),
    .solver_soft_rst     (1'b0),
    .po_soft_rst         (po_soft_rst),
    .seq_clk_req         (1'b0),
    .map_load_req        (1'b0),
    .cal_access_pending  (1'b0),
    .map_clk_req         (1'b0),
    .prof_access_pending (1'b0),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .rx_clk_req          (1'b0),
    .csr_clk_req         (1'b0),
    .po_clk_req          (po_clk_req),
    .clk_map             (clk_map),
    .clk_po              (clk_po),
    .ph_clk_int          (ph_clk_int),
    .spi_clk_int         (spi_clk_int),
    .rst_clk_n           (rst_clk_n),
    .rst_ph_n            (rst_ph_n),
    .rst_rx_n            (rst_rx_n),
    .rst_solver_n        (rst_solver_n),
    .rst_po_n            (rst_po_n),
    .rst_spi_n           (rst_spi_n),
    .rst_spi_cs_n        (rst_spi_cs_n),
    .rst_spi_hold_n      (rst_spi_hold_n),
    .rx_in_reset         (rx_in_reset),
    .solver_in_reset     (solver_in_reset),
    .po_tick             (po_tick)
  );

  po_tx u_dut (
    .clk           (clk_aon),
    .clk_po        (clk_po),
    .rst_n         (rst_clk_n),
    .po_rst_n      (rst_po_n),
    .po_tick       (po_tick),
    .sync_pulse    (sync_pulse),
    .sol_valid     (sol_valid),
    .sol_pose_flat (sol_pose_flat),
    .sol_status    (sol_status),
    .rx_frame_err  (rx_frame_err),
    .seq_overrun   (seq_overrun),
    .po_clk        (po_clk),
    .po_data       (po_data),
    .po_frame      (po_frame),
    .po_sent       (po_sent),
    .po_words_flat (po_words_flat),
    .po_clk_req    (po_clk_req)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t %s: %s", $time, test_name, message);
  endtask

  // Check the pins at every clk edge
  logic       clk_last = 1'b0;
  logic [7:0] data_last = 8'd0;
  logic       frame_last = 1'b0;
  int         phase = -1;
  int         low_periods = 2;

  always @(posedge clk_aon) begin
    cycle++;
    if (rst_clk_n) begin
      // po_clk high one cycle in three, from its first rising edge on
      if (phase < 0 && po_clk)
        phase = 0;
      else if (phase >= 0)
        phase = (phase + 1) % 3;
      if (phase >= 0 && po_clk !== (phase == 0))
        fail("P1 po_clk is not high one cycle in three");

      // Data and frame move only with the rising edge of po_clk
      if ((po_data !== data_last || po_frame !== frame_last) && !(po_clk && !clk_last))
        fail("P2 po_data or po_frame changed away from a po_clk rising edge");
      if (!po_frame && po_data !== 8'd0)
        fail("P3 po_data not zero outside a frame");

      // At least one idle po_clk period between frames
      if (po_clk && !clk_last) begin
        if (po_frame && !frame_last && low_periods < 1)
          fail("P5 no idle period between frames");
        low_periods = po_frame ? 0 : low_periods + 1;
      end

      // Latency from a solution to its first byte on an idle link
      if (po_frame && !frame_last && valid_cycle >= 0) begin
        latency_seen[int'(cycle - valid_cycle - 2) & 7]++;
        if (cycle - valid_cycle - 2 > max_latency)
          max_latency = int'(cycle - valid_cycle - 2);
        valid_cycle = -1;
      end

      if (po_sent) begin
        started_count++;
        started_words.push_back(po_words_flat);
      end
    end
    clk_last   = po_clk;
    data_last  = po_data;
    frame_last = po_frame;
  end

  // Receive frames on the falling edge of po_clk, as a board receiver would
  always @(negedge po_clk) begin
    if (po_frame)
      frame_bytes.push_back(po_data);
    else if (frame_bytes.size() != 0) begin
      received.push_back(frame_bytes);
      frame_bytes = {};
    end
  end

  // Offer one solution after delay cycles
  task automatic solution(input int delay, input int with_sync, input int error, input logic [191:0] pose,
                          input logic [9:0] bits);
    if (delay > 5) begin
      repeat (delay - 5) @(posedge clk);
      #1 sync_pulse = (with_sync != 0);
      rx_frame_err = (error == 1);
      @(posedge clk);
      #1 sync_pulse = 1'b0;
      rx_frame_err = 1'b0;
      repeat (3) @(posedge clk);
    end else begin
      repeat (delay - 1) @(posedge clk);
    end
    @(posedge clk);
    #1 sol_valid = 1'b1;
    sol_pose_flat = pose;
    sol_status = $urandom;
    sol_status[9:0] = bits;
    seq_overrun = (error == 2);
    if (!po_frame && !u_dut.sending && !u_dut.queued)
      valid_cycle = cycle;
    @(posedge clk);
    #1 sol_valid = 1'b0;
    seq_overrun = 1'b0;
    sol_pose_flat = {6{$urandom}};
  endtask

  // Hold the position link reset; the frame must stop within five edges
  task automatic link_reset(input int delay, input int length);
    int stop = -1;
    repeat (delay) @(posedge clk);
    if (!po_frame)
      fail("P8 no frame was being sent when the reset came");
    #1 po_soft_rst = 1'b1;
    for (int t = 1; t <= length; t++) begin
      @(posedge clk);
      #1;
      if (!po_frame && stop < 0)
        stop = t;
    end
    po_soft_rst = 1'b0;
    if (stop < 0 || stop > 5)
      fail($sformatf("P8 frame not cut off within five cycles of the reset (%0d)", stop));
  endtask

  // Play the scenario, then compare the frames received with the expected ones
  task automatic run_scenario(input string scenario_path, input string frames_path);
    int           fd;
    string        line;
    int           delay;
    int           with_sync;
    int           error;
    int           length;
    logic [31:0]  pose [6];
    logic [9:0]   bits;
    logic [7:0]   expect_bytes [28];
    int           index = 0;
    bit           cut;
    int           solutions = 0;

    fd = $fopen(scenario_path, "r");
    if (fd == 0) begin
      fail({"cannot open ", scenario_path});
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line[0] == "E")
        break;
      if (line[0] == "S") begin
        if ($sscanf(line, "S %d %d %d %h %h %h %h %h %h %h", delay, with_sync, error, pose[0], pose[1], pose[2],
                    pose[3], pose[4], pose[5], bits) != 10) begin
          fail({"bad vector line: ", line});
          continue;
        end
        test_name = $sformatf("solution %0d", solutions);
        solution(delay, with_sync, error, {pose[5], pose[4], pose[3], pose[2], pose[1], pose[0]}, bits);
        solutions++;
        if (solutions % 100 == 0)
          $display("%t: %0d solutions offered, %0d frames received", $time, solutions, received.size());
      end else if (line[0] == "P") begin
        void'($sscanf(line, "P %d %d", delay, length));
        test_name = "position link reset";
        $display("%t: position link reset", $time);
        link_reset(delay, length);
      end else begin
        fail({"bad vector line: ", line});
      end
    end
    $fclose(fd);
    repeat (300) @(posedge clk);

    // Compare, frame by frame
    test_name = "frames";
    fd = $fopen(frames_path, "r");
    if (fd == 0) begin
      fail({"cannot open ", frames_path});
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line[0] == "E")
        break;
      cut = line[0] == "C";
      for (int i = 0; i < 28; i++)
        void'($sscanf(line.substr(2 + 3 * i, 3 + 3 * i), "%h", expect_bytes[i]));
      if (index >= received.size()) begin
        fail($sformatf("P4 frame %0d never arrived", index));
        break;
      end
      if (cut ? (received[index].size() >= 28 || received[index].size() == 0) : received[index].size() != 28)
        fail($sformatf("P4 frame %0d has %0d bytes", index, received[index].size()));
      for (int i = 0; i < received[index].size() && i < 28; i++)
        if (received[index][i] !== expect_bytes[i]) begin
          fail($sformatf("P4 frame %0d byte %0d is %h, expected %h", index, i, received[index][i], expect_bytes[i]));
          break;
        end
      // The words reported as sent are the frame's own
      if (index < started_words.size())
        for (int i = 0; i < 28; i++)
          if (started_words[index][32 * (i / 4) + 8 * (3 - i % 4) +: 8] !== expect_bytes[i]) begin
            fail($sformatf("P7 words of sent frame %0d differ at byte %0d", index, i));
            break;
          end
      index++;
    end
    $fclose(fd);
    if (received.size() != index)
      fail($sformatf("P4 %0d frames received, %0d expected", received.size(), index));
    if (started_count != index)
      fail($sformatf("P7 %0d po_sent pulses, %0d frames expected", started_count, index));
    $display("%t: %0d frames compared, latency from an idle link at most %0d cycles (1: %0d, 2: %0d, 3: %0d times)",
             $time, index, max_latency, latency_seen[1], latency_seen[2], latency_seen[3]);
    if (max_latency > 3 || max_latency == 0)
      fail($sformatf("P6 latency %0d cycles, limit 3", max_latency));
  endtask

  initial begin
    string scenario_path;
    string frames_path;
    $timeformat(-9, 0, " ns", 12);
    if (!$value$plusargs("scenario=%s", scenario_path))
      scenario_path = "tests/cases/periph/po_scenario.txt";
    if (!$value$plusargs("frames=%s", frames_path))
      frames_path = "tests/cases/periph/po_frames.txt";
    #100 rst_n = 1'b1;
    repeat (10) @(posedge clk);
    run_scenario(scenario_path, frames_path);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
