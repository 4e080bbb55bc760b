// Chip-level testbench

`timescale 1ns/1ps

module spc_tb;

  localparam int LATENCY_LIMIT  = 1000;
  localparam int INTERVAL_LIMIT = 1150;
  localparam int CAPACITY_LIMIT = 1150;
  localparam int MAX_FAILS_SHOWN = 40;

  // Pins
  logic       clk       = 1'b0;
  logic       rst_n     = 1'b1;
  logic       sync      = 1'b0;
  logic       spi_sclk  = 1'b0;
  logic       spi_cs_n  = 1'b0;
  logic       spi_mosi  = 1'b0;
  wire        spi_miso;
  wire        irq;
  logic [7:0] ph_data   = 8'h00;
  logic       ph_clk    = 1'b0;
  logic       ph_frame  = 1'b0;
  wire  [7:0] po_data;
  wire        po_clk;
  wire        po_frame;
  logic       test_mode = 1'b0;
  logic       scan_en   = 1'b0;
  logic [2:0] scan_in   = 3'b000;
  wire  [2:0] scan_out;

  spc_chip dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .sync     (sync),
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .ph_data  (ph_data),
    .ph_clk   (ph_clk),
    .ph_frame (ph_frame),
    .po_data  (po_data),
    .po_clk   (po_clk),
    .po_frame (po_frame),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Vector records
  typedef struct packed {
    longint          t;
    int              kind;
    logic [5:0][31:0] arg;
    int              text;
  } op_t;

  typedef struct packed {
    int              id;
    int              first_edge;
    int              nbytes;
    logic [9:0][31:0] words;
  } ph_record_t;

  typedef struct packed {
    int              id;
    int              flags;
    logic [6:0][31:0] words;
  } po_record_t;

  localparam int OP_WRITE  = 1;
  localparam int OP_READ   = 2;
  localparam int OP_SAVE   = 3;
  localparam int OP_DELTA  = 4;
  localparam int OP_RESET  = 5;
  localparam int OP_SYNC   = 6;
  localparam int OP_PHSTOP = 7;
  localparam int OP_PHRUN  = 8;
  localparam int OP_IRQ    = 9;
  localparam int OP_FIGURE = 10;
  localparam int OP_NOTE   = 11;
  localparam int OP_PORST  = 12;
  localparam int OP_END    = 13;
  localparam int OP_PODLY  = 14;
  localparam int OP_RSTPO  = 15;

  localparam int PO_MAY_CUT  = 1;
  localparam int PO_MEASURED = 2;
  localparam int PO_MUST_CUT = 4;
  localparam int PO_SATURATED = 8;

  op_t        spi_ops[$];
  op_t        pin_ops[$];
  ph_record_t ph_frames[$];
  po_record_t po_expected[$];
  string      texts[$];
  longint     word8_time[int];

  // Run settings
  string  test_name    = "";
  string  vector_path  = "";
  real    period_ns    = 8.696;
  longint period_ps    = 8696;
  longint vector_period_ps = 0;
  longint ph_offset_ps = 0;
  longint end_ps       = 0;
  int     ph_idle_noise = 0;

  // Run state
  int     errors       = 0;
  bit     armed        = 1'b0;
  bit     spi_done     = 1'b0;
  bit     ph_done      = 1'b0;
  bit     ph_stopped   = 1'b0;
  bit     finished     = 1'b0;
  logic [6:0]  irq_mask_shadow = 7'h00;
  longint mask_zero_since = 0;
  logic [31:0] slots [0:7];

  // Figures
  longint latency_max_ps   = -1;
  longint last_latency_ps  = -1;
  longint measured_frames  = 0;
  longint first_start_ps   = -1;
  longint last_start_ps    = -1;
  longint last_input_ps    = -1;
  longint interval_max_ps  = -1;
  longint saturated_frames = 0;
  longint saturated_first_ps = -1;
  longint saturated_last_ps  = -1;
  longint saturated_step_ps  = -1;

  // Take $realtime into a variable first: inside a larger expression the simulator drops its fraction.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic string stamp();
    return $sformatf("%0.3f us", now_ps() / 1.0e6);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_FAILS_SHOWN)
      $display("BENCH FAIL at %s: %s", stamp(), message);
    else if (errors == MAX_FAILS_SHOWN + 1)
      $display("BENCH FAIL at %s: further failures not shown", stamp());
  endtask

  task automatic wait_until(input longint target, input string what);
    longint now;
    now = now_ps();
    if (target < now)
      fail($sformatf("%s scheduled at %0.3f us, %0d ps late", what, target / 1.0e6, now - target));
    else if (target > now)
      #((target - now) / 1000.0);
  endtask

  // Load the vector file
  task automatic load_vectors();
    int          fd;
    int          count;
    int          line_number;
    string       line;
    string       channel;
    string       name;
    string       text;
    longint      time_ps;
    longint      header_period;
    longint      header_offset;
    longint      header_end;
    int          header_noise;
    int          id;
    int          first_edge;
    int          nbytes;
    int          flags;
    logic [31:0] word [0:9];
    logic [31:0] value [0:5];
    op_t         op;
    ph_record_t  frame;
    po_record_t  expect_frame;

    fd = $fopen(vector_path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", vector_path));
      return;
    end
    line_number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      line_number++;
      if (count == 0 || line.len() < 2 || line.substr(0, 0) == "#")
        continue;
      channel = line.substr(0, 0);
      if (channel == "H") begin
        count = $sscanf(line, "H %d %d %d %d", header_period, header_offset, header_end, header_noise);
        if (count != 4)
          fail($sformatf("%s line %0d: bad header", vector_path, line_number));
        vector_period_ps = header_period;
        ph_offset_ps     = header_offset;
        end_ps           = header_end;
        ph_idle_noise    = header_noise;
      end else if (channel == "P") begin
        count = $sscanf(line, "P %d %d %d %h %h %h %h %h %h %h %h %h %h", id, first_edge, nbytes,
                        word[0], word[1], word[2], word[3], word[4], word[5], word[6], word[7], word[8], word[9]);
        if (count != 13)
          fail($sformatf("%s line %0d: bad phase frame", vector_path, line_number));
        frame.id     = id;
        frame.first_edge = first_edge;
        frame.nbytes = nbytes;
        for (int i = 0; i < 10; i++)
          frame.words[i] = word[i];
        ph_frames.push_back(frame);
        word8_time[id] = ph_offset_ps + 64'(first_edge + 35) * 10000;
      end else if (channel == "O") begin
        count = $sscanf(line, "O %d %d %h %h %h %h %h %h %h", id, flags,
                        word[0], word[1], word[2], word[3], word[4], word[5], word[6]);
        if (count != 9)
          fail($sformatf("%s line %0d: bad position frame", vector_path, line_number));
        expect_frame.id    = id;
        expect_frame.flags = flags;
        for (int i = 0; i < 7; i++)
          expect_frame.words[i] = word[i];
        po_expected.push_back(expect_frame);
      end else if (channel == "C" || channel == "X") begin
        count = $sscanf(line, "%s %d %s", text, time_ps, name);
        if (count != 3) begin
          fail($sformatf("%s line %0d: bad operation", vector_path, line_number));
          continue;
        end
        op = '0;
        op.t = time_ps;
        op.text = -1;
        for (int i = 0; i < 6; i++)
          value[i] = '0;
        if (name == "FIG" || name == "NOTE") begin
          count = $sscanf(line, "%s %d %s %s", channel, time_ps, name, text);
          op.kind = (name == "FIG") ? OP_FIGURE : OP_NOTE;
          op.text = texts.size();
          texts.push_back(text);
        end else begin
          count = $sscanf(line, "%s %d %s %h %h %h %h %h %h", channel, time_ps, name,
                          value[0], value[1], value[2], value[3], value[4], value[5]);
          case (name)
            "W":      op.kind = OP_WRITE;
            "R":      op.kind = OP_READ;
            "S":      op.kind = OP_SAVE;
            "D":      op.kind = OP_DELTA;
            "RST":    op.kind = OP_RESET;
            "SYNC":   op.kind = OP_SYNC;
            "PHSTOP": op.kind = OP_PHSTOP;
            "PHRUN":  op.kind = OP_PHRUN;
            "IRQ":    op.kind = OP_IRQ;
            "PORST":  op.kind = OP_PORST;
            "PODLY":  op.kind = OP_PODLY;
            "RSTPO":  op.kind = OP_RSTPO;
            "END":    op.kind = OP_END;
            default:  fail($sformatf("%s line %0d: unknown operation %s", vector_path, line_number, name));
          endcase
        end
        for (int i = 0; i < 6; i++)
          op.arg[i] = value[i];
        if (channel == "C")
          spi_ops.push_back(op);
        else
          pin_ops.push_back(op);
      end else begin
        fail($sformatf("%s line %0d: unknown record", vector_path, line_number));
      end
    end
    $fclose(fd);
    $display("[%s] %s: %0d phase frames, %0d position frames, %0d SPI and %0d pin operations",
             stamp(), vector_path, ph_frames.size(), po_expected.size(), spi_ops.size(), pin_ops.size());
  endtask

  // Read options and start
  initial begin
    for (int i = 0; i < 8; i++)
      slots[i] = '0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_path))
      vector_path = {"tests/cases/bench/", test_name, ".vec"};
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.696;
    period_ps = longint'(period_ns * 1000.0);
    $display("[%s] run %s, clk period %0.3f ns", stamp(), test_name, period_ns);
    load_vectors();
    if (vector_period_ps == 0)
      fail("the vectors have no header");
    else if (period_ps > vector_period_ps * 101 / 100 || period_ps < vector_period_ps * 99 / 100)
      fail($sformatf("the vectors were generated for a %0d ps clock, not %0d ps", vector_period_ps, period_ps));
    if (pin_ops.size() == 0 || pin_ops[$].kind != OP_END)
      fail("the vectors do not end with END");
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors while loading", errors);
      $finish;
    end
    fork
      clock_main();
      clock_phase();
      drive_phase();
      run_spi();
      run_pins();
      watchdog();
    join_none
  end

  // Raise spi_cs_n at 5 ns so that the resets it drives see an edge in simulation
  initial begin
    #5 spi_cs_n = 1'b1;
  end

  // Clocks
  task automatic clock_main();
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  endtask

  // Stopping holds ph_clk low and skips its edges, so frame times keep the same grid.
  task automatic clock_phase();
    #(ph_offset_ps / 1000.0);
    forever begin
      if (!ph_stopped)
        ph_clk = 1'b1;
      #10;
      ph_clk = 1'b0;
      #10;
    end
  endtask

  // Watchdog
  task automatic watchdog();
    #((end_ps + end_ps / 10 + 200_000_000) / 1000.0);
    $display("BENCH FAIL at %s: watchdog, the run did not reach its end", stamp());
    $finish;
  endtask

  // Phase link driver
  function automatic logic [7:0] frame_byte(input ph_record_t frame, input int index);
    if (index >= 40)
      return 8'hA5 ^ 8'(index);
    return frame.words[index / 4][8 * (3 - index % 4) +: 8];
  endfunction

  task automatic drive_phase();
    ph_record_t frame;
    longint     edge_ps;
    while (ph_frames.size() != 0) begin
      frame = ph_frames.pop_front();
      for (int i = 0; i < frame.nbytes; i++) begin
        edge_ps = ph_offset_ps + 64'(frame.first_edge + i) * 10000;
        wait_until(edge_ps - 5000, $sformatf("byte %0d of phase frame %0d", i, frame.id));
        ph_frame = 1'b1;
        ph_data  = frame_byte(frame, i);
      end
      edge_ps = ph_offset_ps + 64'(frame.first_edge + frame.nbytes) * 10000;
      wait_until(edge_ps - 5000, "phase frame end");
      ph_frame = 1'b0;
      ph_data  = ph_idle_noise != 0 ? 8'($urandom) : 8'h00;
    end
    ph_done = 1'b1;
  endtask

  // Idle noise on the phase data
  initial begin
    #1;
    if (ph_idle_noise != 0) begin
      #(ph_offset_ps / 1000.0 + 5.0);
      forever begin
        if (!ph_frame)
          ph_data = 8'($urandom);
        #10;
      end
    end
  end

  // SPI host, mode 0 at 25 MHz
  bit spi_cut = 1'b0;

  always @(negedge rst_n)
    spi_cut = 1'b1;

  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [31:0] data,
                              input int nbits, input longint tail_ps,
                              output logic [31:0] received, output bit turnaround_clean);
    logic [63:0] shifted;
    shifted = {read, address, 8'($urandom), read ? $urandom : data, 16'($urandom)};
    received = '0;
    turnaround_clean = 1'b1;
    spi_cut = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = shifted[63];
    #19;
    for (int i = 0; i < nbits; i++) begin
      if (i >= 8 && i < 16 && spi_miso !== 1'b0)
        turnaround_clean = 1'b0;
      if (i >= 16 && i < 48)
        received[47 - i] = spi_miso;
      #1 spi_sclk = 1'b1;
      if (i == 0 && !rst_n)
        spi_cut = 1'b1;
      if (i == 47 && !read && !spi_cut)
        track_write(address, data);
      if (i == nbits - 1)
        break;
      #20 spi_sclk = 1'b0;
      spi_mosi = shifted[62 - i];
      #19;
    end
    if (tail_ps <= 20000) begin
      #(tail_ps / 1000.0);
      spi_sclk = 1'b0;
      spi_cs_n = 1'b1;
    end else begin
      #20 spi_sclk = 1'b0;
      #((tail_ps - 20000) / 1000.0);
      spi_cs_n = 1'b1;
    end
    spi_mosi = 1'b0;
  endtask

  // Note a write that changes the interrupt mask; a transaction cut by rst_n is discarded
  task automatic track_write(input logic [6:0] address, input logic [31:0] data);
    if (address == 7'h04) begin
      irq_mask_shadow = data[6:0];
      mask_zero_since = now_ps();
    end
  endtask

  task automatic run_spi();
    op_t         op;
    logic [31:0] received;
    bit          clean;
    longint      target;
    longint      start;
    longint      launch;
    string       what;
    while (spi_ops.size() != 0) begin
      op = spi_ops.pop_front();
      case (op.kind)
        OP_WRITE: begin
          what = $sformatf("SPI write of %08h to %02h", op.arg[1], op.arg[0][6:0]);
          wait_until(op.t, what);
          spi_transfer(1'b0, op.arg[0][6:0], op.arg[1], int'(op.arg[2]), longint'(op.arg[3]), received, clean);
        end
        OP_READ, OP_SAVE, OP_DELTA: begin
          what = $sformatf("SPI read of %02h", op.arg[0][6:0]);
          wait_until(op.t, what);
          spi_transfer(1'b1, op.arg[0][6:0], 32'h0, op.kind == OP_READ ? int'(op.arg[3]) : 48, 40000, received, clean);
          if (!clean)
            fail($sformatf("%s: spi_miso not 0 during the turnaround", what));
          if (op.kind == OP_READ) begin
            if ((received & op.arg[2]) !== (op.arg[1] & op.arg[2]))
              fail($sformatf("%s: expected %08h under mask %08h, seen %08h", what, op.arg[1], op.arg[2], received));
          end else if (op.kind == OP_SAVE) begin
            slots[op.arg[1][2:0]] = received;
          end else begin
            target = longint'(received - slots[op.arg[1][2:0]]);
            if (target < longint'(op.arg[2]) - longint'(op.arg[3]) || target > longint'(op.arg[2]) + longint'(op.arg[3]))
              fail($sformatf("%s: difference %0d from the saved value, expected %0d +- %0d", what, target,
                             op.arg[2], op.arg[3]));
          end
        end
        OP_PORST: begin
          // Place the write so that it lands inside the frame of the given id, from the last latency seen.
          wait_until(op.t, "position link reset");
          if (last_latency_ps < 0 || !word8_time.exists(int'(op.arg[0]))) begin
            fail("position link reset: no latency measured yet");
          end else begin
            target = word8_time[int'(op.arg[0])] + last_latency_ps + longint'(op.arg[1]);
            start  = target - 47 * 40000 - 20000;
            wait_until(start, "position link reset write");
            spi_transfer(1'b0, 7'h01, op.arg[2], 48, 40000, received, clean);
          end
        end
        OP_PODLY: begin
          // Place the write inside the frame as above, then move its 48th rising edge to the middle of the clk cycle
          // that lies the given number of cycles after a rising edge of po_clk. po_clk is clk divided by three,
          // so the edges seen before the transaction fix those ahead of it.
          what = $sformatf("PO_DELAY write of %0d in a position frame", op.arg[3]);
          wait_until(op.t, what);
          if (last_latency_ps < 0 || !word8_time.exists(int'(op.arg[0])) || po_rise_ps < 0) begin
            fail($sformatf("%s: no latency or po_clk edge seen yet", what));
          end else begin
            target = word8_time[int'(op.arg[0])] + last_latency_ps + longint'(op.arg[1]);
            launch = po_rise_ps + longint'(op.arg[2]) * period_ps + period_ps / 2;
            if (target > launch)
              launch += (target - launch + 3 * period_ps - 1) / (3 * period_ps) * 3 * period_ps;
            start = launch - 47 * 40000 - 20000;
            wait_until(start, what);
            spi_transfer(1'b0, 7'h17, op.arg[3], 48, 40000, received, clean);
          end
        end
        default: fail($sformatf("operation %0d on the SPI channel", op.kind));
      endcase
    end
    spi_done = 1'b1;
  endtask

  // Pin operations
  task automatic pulse_reset(input longint length_ps);
    rst_n = 1'b0;
    irq_mask_shadow = 7'h00;
    mask_zero_since = now_ps() - 6 * period_ps;
    #(length_ps / 1000.0);
    rst_n = 1'b1;
  endtask

  // Wait for the next position frame at the pins and pulse rst_n inside it, 1 ns after a clk edge
  task automatic reset_in_frame(input longint length_ps, input longint offset_ps);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (po_frame !== 1'b0 && waited < 3000);
    while (po_frame !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    if (po_frame !== 1'b1) begin
      fail("rst_n in a position frame: no frame within 3,000 cycles");
      return;
    end
    #(offset_ps / 1000.0);
    @(posedge clk);
    #1;
    $display("[%s] rst_n inside the position frame", stamp());
    pulse_reset(length_ps);
  endtask

  task automatic pulse_sync(input longint length_ps);
    sync = 1'b1;
    #(length_ps / 1000.0);
    sync = 1'b0;
  endtask

  task automatic run_pins();
    op_t op;
    string text;
    while (pin_ops.size() != 0) begin
      op = pin_ops.pop_front();
      wait_until(op.t, "pin operation");
      case (op.kind)
        OP_RESET: begin
          // Copy the length before the next operation replaces op
          fork
            automatic longint length = longint'(op.arg[0]);
            pulse_reset(length);
          join_none
          #0.001;
          armed = 1'b1;
        end
        OP_SYNC: begin
          fork
            automatic longint length = longint'(op.arg[0]);
            pulse_sync(length);
          join_none
        end
        OP_RSTPO: reset_in_frame(longint'(op.arg[0]), longint'(op.arg[1]));
        OP_PHSTOP: ph_stopped = 1'b1;
        OP_PHRUN:  ph_stopped = 1'b0;
        OP_IRQ: begin
          if (irq !== op.arg[0][0])
            fail($sformatf("irq is %b, expected %b", irq, op.arg[0][0]));
        end
        OP_FIGURE: $display("FIGURE %s %0d", texts[op.text], (now_ps() + 500) / 1000);
        OP_NOTE: begin
          text = texts[op.text];
          for (int i = 0; i < text.len(); i++)
            if (text[i] == "~")
              text[i] = " ";
          $display("[%s] %s", stamp(), text);
        end
        OP_END: finish_run();
        default: fail($sformatf("operation %0d on the pin channel", op.kind));
      endcase
    end
  endtask

  // Close the run
  task automatic finish_run();
    longint mean_ps;
    longint mean_cycles;
    wait (spi_done && ph_done);
    finished = 1'b1;

    // Give monitors outside this file a step to close their checks
    #0.001;
    if (po_expected.size() != 0)
      fail($sformatf("%0d position frames never came, the next one from phase frame %0d",
                     po_expected.size(), po_expected[0].id));
    if (measured_frames > 0) begin
      $display("FIGURE latency_cycles %0d", (latency_max_ps + period_ps - 1) / period_ps);
      if (latency_max_ps > LATENCY_LIMIT * period_ps)
        fail($sformatf("latency %0d ps is over %0d cycles", latency_max_ps, LATENCY_LIMIT));
    end
    if (measured_frames > 1) begin
      // Round the mean to whole cycles: frames start on po_clk edges, three cycles apart.
      mean_ps = (last_start_ps - first_start_ps) / (measured_frames - 1);
      mean_cycles = (mean_ps + period_ps / 2) / period_ps;
      $display("FIGURE solution_interval_cycles %0d", mean_cycles);
      $display("FIGURE solution_interval_max_cycles %0d", (interval_max_ps + period_ps - 1) / period_ps);
      if (mean_cycles > INTERVAL_LIMIT)
        fail($sformatf("mean solution interval %0d ps is over %0d cycles", mean_ps, INTERVAL_LIMIT));
    end
    if (saturated_frames > 1) begin
      mean_ps = (saturated_last_ps - saturated_first_ps) / (saturated_frames - 1);
      mean_cycles = (mean_ps + period_ps / 2) / period_ps;
      $display("FIGURE solution_capacity_cycles %0d", mean_cycles);
      if (mean_cycles > CAPACITY_LIMIT)
        fail($sformatf("mean interval of saturated solutions %0d ps is over %0d cycles", mean_ps, CAPACITY_LIMIT));
    end
    if (errors == 0) begin
      $display("[%s] run %s done", stamp(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // Output checks from one cycle after the first reset
  logic        po_clk_last   = 1'b0;
  logic        po_frame_last = 1'b0;
  logic [7:0]  po_data_last  = 8'h00;
  int          po_zeros      = 0;
  bit          po_running    = 1'b0;
  int          po_wait       = 0;
  longint      posedge_ps    = 0;
  logic [7:0]  po_bytes [0:31];
  int          po_count      = 0;
  longint      po_first_ps   = 0;
  longint      po_byte3_ps   = 0;
  longint      po_rise_ps    = -1;

  always @(posedge clk)
    posedge_ps = now_ps();

  // Compare a finished position frame with the next expected one
  task automatic close_position_frame(input bit by_reset);
    po_record_t  expected;
    logic [31:0] seen [0:6];
    int          bad;
    longint      latency;
    longint      interval;
    longint      input_gap;
    string       report;

    if (po_expected.size() == 0) begin
      fail($sformatf("unexpected position frame of %0d bytes", po_count));
      return;
    end
    expected = po_expected.pop_front();
    for (int w = 0; w < 7; w++)
      seen[w] = '0;
    for (int i = 0; i < po_count && i < 28; i++)
      seen[i / 4][8 * (3 - i % 4) +: 8] = po_bytes[i];

    if (po_count != 28 && (expected.flags & PO_MAY_CUT) == 0) begin
      if (by_reset)
        fail($sformatf("position frame from phase frame %0d cut by rst_n after %0d bytes", expected.id, po_count));
      else
        fail($sformatf("position frame from phase frame %0d has %0d bytes", expected.id, po_count));
    end
    if (po_count == 28 && (expected.flags & PO_MUST_CUT) != 0)
      fail($sformatf("position frame from phase frame %0d was sent whole through a position link reset", expected.id));

    bad = -1;
    for (int i = 0; i < po_count && i < 28; i++)
      if (po_bytes[i] !== expected.words[i / 4][8 * (3 - i % 4) +: 8] && bad < 0)
        bad = i / 4;
    if (bad >= 0) begin
      report = "";
      for (int w = 0; w < 7; w++)
        report = {report, $sformatf(" %08h/%08h", expected.words[w], seen[w])};
      fail($sformatf("position frame from phase frame %0d differs from word %0d (expected/seen):%s",
                     expected.id, bad, report));
    end else begin
      report = "";
      if (po_count != 28)
        report = ", cut off as planned";
      $display("[%s] position frame from phase frame %0d: sequence %0d, status %03h%s", stamp(), expected.id,
               expected.words[6][31:24], expected.words[6][10:0], report);
    end

    if (po_count >= 4 && word8_time.exists(expected.id)) begin
      latency = po_byte3_ps - word8_time[expected.id];
      last_latency_ps = latency;
      if ((expected.flags & PO_MEASURED) != 0) begin
        if (latency > latency_max_ps)
          latency_max_ps = latency;
        if (measured_frames > 0) begin
          interval  = po_first_ps - last_start_ps;
          input_gap = word8_time[expected.id] - last_input_ps;
          if (interval > interval_max_ps)
            interval_max_ps = interval;
          if (interval - input_gap > 3 * period_ps || input_gap - interval > 3 * period_ps)
            fail($sformatf("position frame interval %0d ps against phase frame interval %0d ps", interval, input_gap));
        end else begin
          first_start_ps = po_first_ps;
        end
        last_start_ps = po_first_ps;
        last_input_ps = word8_time[expected.id];
        measured_frames++;
      end
    end

    // Solutions of a saturated burst follow each other back to back, at the same interval
    if (po_count > 0 && (expected.flags & PO_SATURATED) != 0) begin
      if (saturated_frames == 1) begin
        saturated_step_ps = po_first_ps - saturated_last_ps;
      end else if (saturated_frames > 1) begin
        interval = po_first_ps - saturated_last_ps;
        if (interval - saturated_step_ps > 3 * period_ps || saturated_step_ps - interval > 3 * period_ps)
          fail($sformatf("saturated solution interval %0d ps against %0d ps at the start of the burst", interval,
                         saturated_step_ps));
      end else begin
        saturated_first_ps = po_first_ps;
      end
      saturated_last_ps = po_first_ps;
      saturated_frames++;
    end
  endtask

  always @(negedge clk) begin
    if (armed && !finished) begin
      if (!rst_n) begin
        if (po_frame !== 1'b0 || po_data !== 8'h00)
          fail("po_frame or po_data not 0 in reset");
        if (po_count != 0)
          close_position_frame(1'b1);
        po_count   = 0;
        po_running = 1'b0;
        po_wait    = 0;
        po_zeros   = 0;
        po_rise_ps = -1;
      end else begin
        // po_clk is high for one clk period and low for two
        if (po_clk === 1'b1) begin
          if (po_running && po_zeros != 2)
            fail($sformatf("po_clk high after %0d low periods", po_zeros));
          if (po_clk_last === 1'b1)
            fail("po_clk high for more than one clk period");
          po_running = 1'b1;
          po_zeros   = 0;
        end else begin
          po_zeros++;
          if (po_running && po_zeros > 2)
            fail("po_clk low for more than two clk periods");
        end
        if (!po_running) begin
          po_wait++;
          if (po_wait == 8)
            fail("po_clk not running 8 cycles after reset");
        end

        // Data and frame change only with a rising edge of po_clk
        if ((po_data !== po_data_last || po_frame !== po_frame_last) && !(po_clk === 1'b1 && po_clk_last === 1'b0))
          fail($sformatf("po_data or po_frame changed without a rising edge of po_clk (%02h->%02h, %b->%b)",
                         po_data_last, po_data, po_frame_last, po_frame));

        // Collect the byte launched by this rising edge
        if (po_clk === 1'b1 && po_clk_last === 1'b0) begin
          po_rise_ps = posedge_ps;
          if (po_frame === 1'b1) begin
            if (po_count == 28) begin
              fail("position frame longer than 28 bytes");
              close_position_frame(1'b0);
              po_count = 0;
            end
            if (po_count == 0)
              po_first_ps = posedge_ps;
            if (po_count == 3)
              po_byte3_ps = posedge_ps;
            po_bytes[po_count] = po_data;
            po_count++;
          end else begin
            if (po_data !== 8'h00)
              fail($sformatf("po_data %02h outside a frame", po_data));
            if (po_count != 0)
              close_position_frame(1'b0);
            po_count = 0;
          end
        end
      end

      // spi_miso is 0 while spi_cs_n is high
      if (spi_cs_n && spi_miso !== 1'b0)
        fail("spi_miso not 0 while spi_cs_n is high");

      // irq stays low in reset and while the mask is zero
      if (!rst_n && irq !== 1'b0)
        fail("irq high in reset");
      else if (irq_mask_shadow == 7'h00 && now_ps() > mask_zero_since + 6 * period_ps && irq !== 1'b0)
        fail("irq high with IRQ_MASK zero");
    end
    po_clk_last   = po_clk;
    po_frame_last = po_frame;
    po_data_last  = po_data;
  end

  // Position link protocol
  int po_run_cycles = 0;

  always @(negedge clk)
    po_run_cycles = (armed && rst_n && po_running) ? po_run_cycles + 1 : 0;

  property po_clk_shape;
    @(negedge clk) disable iff (!armed || !rst_n || finished || po_run_cycles < 4)
      po_clk == $past(po_clk, 3) && 2'(po_clk) + 2'($past(po_clk)) + 2'($past(po_clk, 2)) == 2'd1;
  endproperty

  property po_moves_with_clock;
    @(negedge clk) disable iff (!armed || !rst_n || finished || po_run_cycles < 4)
      {po_frame, po_data} != $past({po_frame, po_data}) |-> po_clk && !$past(po_clk);
  endproperty

  assert property (po_clk_shape)
    else fail("assertion: po_clk not high for one clk period and low for two");

  assert property (po_moves_with_clock)
    else fail("assertion: po_data or po_frame moved without a rising edge of po_clk");

endmodule
