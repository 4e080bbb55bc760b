// Receiver unit testbench

`timescale 1ns/1ps

module ph_rx_tb;

  localparam int PULSE_WAIT = 80;

  real clk_half   = 4.348;
  real ph_quarter = 5.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rx_soft_rst = 1'b0;
  logic         ph_clk = 1'b0;
  logic [7:0]   ph_data = 8'd0;
  logic         ph_frame = 1'b0;
  wire          clk_aon;
  wire          clk_solver;
  wire          clk_map;
  wire          rx_clk_req;
  wire          clk_rx;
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
  wire [359:0]  rx_len_flat;
  wire          rx_frame_ok;
  wire          rx_frame_err;

  int           errors = 0;
  int           ok_count = 0;
  int           err_count = 0;
  logic [359:0] len_at_ok;
  logic [359:0] ok_lengths [$];
  logic [359:0] len_last;
  logic         rst_rx_last = 1'b0;
  logic [18:0]  pair_queue [$];
  realtime      word8_time = 0;
  real          latency_min = 1.0e9;
  real          latency_max = 0.0;
  int           fifo_peak = 0;
  bit           ph_stop = 1'b0;
  longint       pairs_driven = 0;
  string        test_name;

  always #(clk_half) clk = ~clk;

  clk_rst u_clk_rst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (ph_clk),
    .spi_sclk            (1'b0),
    .spi_cs_n            (1'b1),
    .test_mode           (1'b0),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (1'b0),
    .po_soft_rst         (1'b0),
    .seq_clk_req         (1'b0),
    .map_load_req        (1'b0),
    .cal_access_pending  (1'b0),
    .map_clk_req         (1'b0),
    .prof_access_pending (1'b0),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .rx_clk_req          (rx_clk_req),
    .csr_clk_req         (1'b0),
    .po_clk_req          (1'b0),
    .clk_map             (clk_map),
    .clk_rx              (clk_rx),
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

  ph_rx u_dut (
    .ph_clk       (ph_clk_int),
    .ph_rst_n     (rst_ph_n),
    .ph_data      (ph_data),
    .ph_frame     (ph_frame),
    .test_mode    (1'b0),
    .clk          (clk_aon),
    .clk_rx       (clk_rx),
    .rst_n        (rst_rx_n),
    .rx_clk_req   (rx_clk_req),
    .rx_len_flat  (rx_len_flat),
    .rx_frame_ok  (rx_frame_ok),
    .rx_frame_err (rx_frame_err)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t %s: %s", $time, test_name, message);
  endtask

  // Drive one ph_clk cycle a queued pair, centre-aligned, idle when the
  // queue is empty. Bit 18 marks the pair whose falling edge carries the
  // last byte of word 8.
  initial begin : link_driver
    logic [18:0] pair;
    forever begin
      wait (!ph_stop);
      pair = (pair_queue.size() != 0) ? pair_queue.pop_front() : 19'd0;
      {ph_frame, ph_data} = pair[17:9];
      #(ph_quarter) ph_clk = 1'b1;
      #(ph_quarter) {ph_frame, ph_data} = pair[8:0];
      #(ph_quarter) ph_clk = 1'b0;
      if (pair[18])
        word8_time = $realtime;
      #(ph_quarter);
      pairs_driven++;
    end
  end

  // Watch the outcome pulses and every change of the lengths
  always @(posedge clk_aon) begin
    real latency;
    if (rx_frame_ok)
      ok_count++;
    if (rx_frame_err)
      err_count++;
    if (rx_frame_ok) begin
      len_at_ok = rx_len_flat;
      ok_lengths.push_back(rx_len_flat);
      // Latency from the last byte of word 8 to the commit edge, in clk cycles
      if (clk_half < 5.0) begin
        latency = ($realtime - 2.0 * clk_half - word8_time) / (2.0 * clk_half);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (4'(u_dut.wr_bin - u_dut.rd_bin) > fifo_peak && clk_half < 5.0)
      fifo_peak = 4'(u_dut.wr_bin - u_dut.rd_bin);
    if (rx_frame_ok && rx_frame_err)
      fail("C6 ok and error pulses together");
    if (rx_len_flat != len_last && !rx_frame_ok && rst_rx_n && rst_rx_last)
      fail("C5 lengths changed without an accepted frame");
    len_last    = rx_len_flat;
    rst_rx_last = rst_rx_n;
  end

  // Queue a frame of nbytes bytes, then gap idle cycles
  task automatic push_frame(input int nbytes, input logic [31:0] words [10], input int gap);
    logic [7:0] data [];
    data = new[nbytes];
    for (int i = 0; i < nbytes; i++)
      data[i] = (i < 40) ? words[i / 4][31 - 8 * (i % 4) -: 8] : 8'(8'hA5 ^ i);
    for (int p = 0; p < (nbytes + 1) / 2; p++) begin
      if (2 * p + 1 < nbytes)
        pair_queue.push_back({p == 17, 1'b1, data[2 * p], 1'b1, data[2 * p + 1]});
      else
        pair_queue.push_back({1'b0, 1'b1, data[2 * p], 1'b0, 8'd0});
    end
    repeat (gap)
      pair_queue.push_back(19'd0);
  endtask

  task automatic random_words(output logic [31:0] words [10]);
    for (int i = 0; i < 10; i++)
      words[i] = $urandom;
  endtask

  // Make a frame with a good check word
  task automatic make_frame(output logic [31:0] words [10]);
    random_words(words);
    words[9] = 32'h5A5A_5A5A;
    for (int i = 0; i < 9; i++)
      words[9] ^= words[i];
  endtask

  // Wait until the link has driven count more pairs
  task automatic wait_pairs(input longint count);
    longint target;
    target = pairs_driven + count;
    wait (pairs_driven >= target);
  endtask

  task automatic wait_link_idle();
    wait (pair_queue.size() == 0);
    wait_pairs(1);
  endtask

  // Wait for one outcome pulse, then a little more for a second one
  task automatic wait_outcome(input int start_count);
    for (int t = 0; t < PULSE_WAIT && ok_count + err_count == start_count; t++)
      @(posedge clk_aon);
    repeat (8) @(posedge clk_aon);
  endtask

  task automatic wait_receiver_ready(input int limit);
    int t;
    for (t = 0; t < limit && rx_in_reset; t++)
      @(posedge clk_aon);
    if (rx_in_reset)
      fail("C7 receiver still in reset");
  endtask

  task automatic check_lengths(input logic [39:0] expect_len [9], input string what);
    for (int i = 0; i < 9; i++)
      if (rx_len_flat[40 * i +: 40] !== expect_len[i])
        fail($sformatf("C3 %s: axis %0d length %h, expected %h", what, i, rx_len_flat[40 * i +: 40], expect_len[i]));
  endtask

  task automatic check_lengths_zero(input string what);
    if (rx_len_flat !== '0)
      fail($sformatf("C8 %s: lengths not zero after the receiver reset", what));
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
  endtask

  // Hold the receiver soft reset for cycles clk cycles, as a register bit would
  task automatic soft_reset_on();
    @(posedge clk_aon);
    #1 rx_soft_rst = 1'b1;
  endtask

  task automatic soft_reset_off();
    @(posedge clk_aon);
    #1 rx_soft_rst = 1'b0;
  endtask

  // Run the frame commands of the vector file
  task automatic run_vectors(input string path);
    int          fd;
    string       line;
    int          nbytes;
    int          gap;
    int          accept;
    int          mode;
    int          offset;
    int          before_ok;
    int          before_err;
    int          frames = 0;
    int          races_committed = 0;
    int          races_cut = 0;
    logic [31:0] words [10];
    logic [39:0] lengths [9];
    logic [31:0] junk [10];

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      before_ok  = ok_count;
      before_err = err_count;
      case (line[0])
        "F": begin
          if ($sscanf(line, "F %d %d %h %h %h %h %h %h %h %h %h %h %d %h %h %h %h %h %h %h %h %h",
                      nbytes, gap, words[0], words[1], words[2], words[3], words[4], words[5], words[6],
                      words[7], words[8], words[9], accept, lengths[0], lengths[1], lengths[2], lengths[3],
                      lengths[4], lengths[5], lengths[6], lengths[7], lengths[8]) != 22) begin
            fail({"bad vector line: ", line});
            continue;
          end
          test_name = $sformatf("frame %0d (%0d bytes)", frames, nbytes);
          push_frame(nbytes, words, gap);
          wait_link_idle();
          wait_outcome(before_ok + before_err);
          if (accept != 0 && (ok_count != before_ok + 1 || err_count != before_err))
            fail($sformatf("C1 expected one accept, saw %0d ok and %0d error pulses",
                           ok_count - before_ok, err_count - before_err));
          if (accept == 0 && (err_count != before_err + 1 || ok_count != before_ok))
            fail($sformatf("C2 expected one reject, saw %0d ok and %0d error pulses",
                           ok_count - before_ok, err_count - before_err));
          check_lengths(lengths, "after the frame");
          frames++;
        end
        "R": begin
          void'($sscanf(line, "R %d %d", mode, offset));
          test_name = $sformatf("receiver reset mode %0d at byte %0d", mode, offset);
          $display("%t: %s", $time, test_name);
          if (mode == 0) begin
            soft_reset_on();
            repeat (3) @(posedge clk_aon);
            if (!rx_in_reset || rst_ph_n)
              fail("C7 receiver not in reset on both clocks");
            check_lengths_zero("mode 0");
            repeat (3) @(posedge clk_aon);
            soft_reset_off();
            wait_receiver_ready(60);
          end else begin
            random_words(junk);
            push_frame(40, junk, 3);
            wait_pairs(offset / 2 + 1);
            soft_reset_on();
            if (mode == 2) begin
              // Stop ph_clk inside the reset and release the reset without it
              repeat (2) @(posedge clk_aon);
              ph_stop = 1'b1;
              repeat (5) @(posedge clk_aon);
              soft_reset_off();
              for (int t = 0; t < 250; t++) begin
                @(posedge clk_aon);
                if (!rx_in_reset || rst_rx_n)
                  fail("C7 clk side left reset while ph_clk was stopped");
              end
              check_lengths_zero("mode 2, ph_clk stopped");
              ph_stop = 1'b0;
            end else begin
              repeat (5) @(posedge clk_aon);
              soft_reset_off();
            end
            wait_receiver_ready(60);
            wait_link_idle();
            repeat (PULSE_WAIT) @(posedge clk_aon);
          end
          if (ok_count != before_ok || err_count != before_err)
            fail($sformatf("C7 %0d ok and %0d error pulses across the reset",
                           ok_count - before_ok, err_count - before_err));
          check_lengths_zero("after the reset");
        end
        "N": begin
          void'($sscanf(line, "N %d", offset));
          test_name = $sformatf("chip reset at byte %0d", offset);
          $display("%t: %s", $time, test_name);
          random_words(junk);
          push_frame(40, junk, 3);
          wait_pairs(offset / 2 + 1);
          chip_reset();
          wait_receiver_ready(60);
          wait_link_idle();
          repeat (PULSE_WAIT) @(posedge clk_aon);
          if (ok_count != before_ok || err_count != before_err)
            fail($sformatf("C7 %0d ok and %0d error pulses across the chip reset",
                           ok_count - before_ok, err_count - before_err));
          check_lengths_zero("after the chip reset");
        end
        "X": begin
          if ($sscanf(line, "X %d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      offset, words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7],
                      words[8], words[9], lengths[0], lengths[1], lengths[2], lengths[3], lengths[4],
                      lengths[5], lengths[6], lengths[7], lengths[8]) != 20) begin
            fail({"bad vector line: ", line});
            continue;
          end
          test_name = $sformatf("receiver reset %0d cycles after the last byte", offset);
          push_frame(40, words, 3);
          wait_pairs(20);
          repeat (offset) @(posedge clk_aon);
          soft_reset_on();
          repeat (4) @(posedge clk_aon);
          soft_reset_off();
          wait_receiver_ready(60);
          wait_link_idle();
          repeat (PULSE_WAIT) @(posedge clk_aon);
          if (err_count != before_err || ok_count > before_ok + 1)
            fail($sformatf("C9 %0d ok and %0d error pulses around the racing reset",
                           ok_count - before_ok, err_count - before_err));
          if (ok_count == before_ok + 1)
            races_committed++;
          else
            races_cut++;
          if (ok_count == before_ok + 1)
            for (int i = 0; i < 9; i++)
              if (len_at_ok[40 * i +: 40] !== lengths[i])
                fail($sformatf("C9 axis %0d committed %h, expected %h", i, len_at_ok[40 * i +: 40], lengths[i]));
          check_lengths_zero("after the racing reset");
        end
        "E": break;
        default: fail({"bad vector line: ", line});
      endcase
      if (frames % 50 == 1 && line[0] == "F")
        $display("%t: %0d frames, %0d accepted, %0d rejected", $time, frames, ok_count, err_count);
    end
    $fclose(fd);
    $display("%t: racing resets: %0d frames committed before the reset, %0d cut by it", $time,
             races_committed, races_cut);
    if (races_committed == 0 || races_cut == 0)
      fail("C9 the racing resets did not reach both outcomes");
    $display("%t: vectors done, %0d frames, %0d accepted, %0d rejected", $time, frames, ok_count, err_count);
    $display("%t: last byte of word 8 to commit %0.1f to %0.1f clk cycles, FIFO peak %0d entries", $time,
             latency_min, latency_max, fifo_peak);
  endtask

  // Overrun the FIFO with a fast ph_clk and a slow clk. Every accepted
  // frame must be one of the frames sent, later than the last accepted
  // one and unwrapped against it.
  task automatic run_overflow();
    logic [31:0] sent [$][10];
    logic [31:0] words [10];
    logic [39:0] expect_len [9];
    logic [39:0] base_len [9];
    int          base_index;
    int          first_snapshot;
    int          errors_before;
    int          found;
    logic [31:0] step;

    test_name = "overflow";

    // Prime the receiver with one frame at the normal rates
    make_frame(words);
    sent.push_back(words);
    push_frame(40, words, 3);
    wait_link_idle();
    repeat (PULSE_WAIT) @(posedge clk_aon);
    if (ok_lengths.size() != 1)
      fail("C10 the priming frame was not accepted");
    first_snapshot = ok_lengths.size();
    errors_before  = err_count;

    // Send frames with ph_clk at 100 MHz and clk at 25 MHz, with random
    // gaps, so that some frames fit the FIFO and others overrun it
    $display("%t: overrunning the FIFO", $time);
    clk_half   = 20.0;
    ph_quarter = 2.5;
    for (int f = 0; f < 60; f++) begin
      make_frame(words);
      sent.push_back(words);
      push_frame(40, words, $urandom_range(2, 40));
    end
    wait_link_idle();
    clk_half   = 4.348;
    ph_quarter = 5.0;
    repeat (200) @(posedge clk_aon);
    $display("%t: overrun done, %0d of 60 accepted, %0d rejected", $time,
             ok_lengths.size() - first_snapshot, err_count - errors_before);
    if (ok_lengths.size() - first_snapshot >= 60 || err_count == errors_before)
      fail("C10 the FIFO did not overrun");
    if (ok_lengths.size() == first_snapshot)
      fail("C10 no frame fitted the FIFO during the overrun");

    // Recover at the normal rates
    for (int f = 0; f < 4; f++) begin
      make_frame(words);
      sent.push_back(words);
      push_frame(40, words, 3);
      wait_link_idle();
      repeat (PULSE_WAIT) @(posedge clk_aon);
    end

    // Replay the accepted frames against the frames sent, in order
    base_index = 0;
    for (int i = 0; i < 9; i++)
      base_len[i] = '0;
    for (int k = first_snapshot; k < ok_lengths.size(); k++) begin
      found = -1;
      for (int j = base_index + 1; j < sent.size() && found < 0; j++) begin
        for (int i = 0; i < 9; i++) begin
          step = sent[j][i] - sent[base_index][i];
          expect_len[i] = base_len[i] + {{8{step[31]}}, step};
        end
        if (ok_lengths[k] == {expect_len[8], expect_len[7], expect_len[6], expect_len[5], expect_len[4],
                              expect_len[3], expect_len[2], expect_len[1], expect_len[0]})
          found = j;
      end
      if (found < 0) begin
        fail($sformatf("C10 accepted frame %0d matches no frame sent after frame %0d", k, base_index));
        break;
      end
      base_index = found;
      for (int i = 0; i < 9; i++)
        base_len[i] = ok_lengths[k][40 * i +: 40];
    end
    if (base_index != sent.size() - 1)
      fail("C10 the last frame after the overflow was not accepted");
  endtask

  initial begin
    string path;
    string test;
    $timeformat(-9, 0, " ns", 12);
    test_name = "reset";
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/periph/rx_frames.txt";
    if (!$value$plusargs("test=%s", test))
      test = "vectors";
    if ($test$plusargs("ph_slow"))
      ph_quarter = 5.02;
    chip_reset();
    wait_receiver_ready(60);
    if (test == "vectors")
      run_vectors(path);
    else if (test == "overflow")
      run_overflow();
    else
      fail({"unknown test ", test});
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
