// SPI and register unit testbench

`timescale 1ns/1ps

module spi_csr_tb;

  localparam logic [6:0] ID           = 7'h00;
  localparam logic [6:0] CTRL         = 7'h01;
  localparam logic [6:0] STATUS       = 7'h02;
  localparam logic [6:0] EVENTS       = 7'h03;
  localparam logic [6:0] IRQ_MASK     = 7'h04;
  localparam logic [6:0] MEM_ADDR     = 7'h05;
  localparam logic [6:0] MEM_WDATA0   = 7'h06;
  localparam logic [6:0] MEM_WDATA1   = 7'h07;
  localparam logic [6:0] MEM_CMD      = 7'h08;
  localparam logic [6:0] MEM_RDATA0   = 7'h09;
  localparam logic [6:0] MEM_RDATA1   = 7'h0A;
  localparam logic [6:0] FRAMES       = 7'h0B;
  localparam logic [6:0] FRAME_ERRORS = 7'h0C;
  localparam logic [6:0] SOLUTIONS    = 7'h0D;
  localparam logic [6:0] OVERRUNS     = 7'h0E;
  localparam logic [6:0] SYNC_TIME    = 7'h0F;
  localparam logic [6:0] POSE0        = 7'h10;
  localparam logic [6:0] POSE_STATUS  = 7'h16;

  real          clk_half  = 4.348;
  real          sclk_half = 20.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ph_clk = 1'b0;
  bit           ph_run = 1'b1;
  logic         spi_sclk = 1'b0;
  logic         spi_cs_n = 1'b1;
  logic         spi_mosi = 1'b0;
  logic         sync = 1'b0;
  logic         solver_busy = 1'b0;
  logic         frame_ok_drive = 1'b0;
  logic         frame_err_drive = 1'b0;
  logic         overrun_drive = 1'b0;
  logic         sent_drive = 1'b0;
  logic [223:0] sent_words = '0;
  bit           err_on_clear = 1'b0;
  bit           map_running = 1'b0;
  bit           seq_running = 1'b0;

  wire          clk_aon;
  wire          clk_solver;
  wire          clk_map;
  wire          csr_clk_req;
  wire          request_open;
  wire          clk_csr;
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
  wire          spi_miso;
  wire          reg_wr;
  wire [6:0]    reg_addr;
  wire [31:0]   reg_wdata;
  wire [31:0]   reg_rdata;
  wire          solve_en;
  wire          rx_soft_rst;
  wire          solver_soft_rst;
  wire          po_soft_rst;
  wire          sync_pulse;
  wire          irq;
  wire          mem_req;
  wire [3:0]    mem_sel;
  wire [8:0]    mem_addr;
  wire          mem_we;
  wire [63:0]   mem_wdata;
  logic         mem_ack;
  logic [63:0]  mem_rdata;
  wire          prof_access_pending;
  wire          cal_access_pending;
  wire          frame_err_in;

  int           errors = 0;
  string        test_name = "reset";
  int           writes_issued = 0;
  int           writes_seen = 0;

  always #(clk_half) clk = ~clk;

  always begin
    #10;
    if (ph_run)
      ph_clk = ~ph_clk;
  end

  // Reject a frame in the very cycle of a write to EVENTS when armed
  assign frame_err_in = frame_err_drive | (err_on_clear & reg_wr & (reg_addr == EVENTS));

  clk_rst u_clk_rst (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (ph_clk),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (1'b0),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (solver_soft_rst),
    .po_soft_rst         (po_soft_rst),
    .seq_clk_req         (seq_running),
    .map_load_req        (1'b0),
    .cal_access_pending  (cal_access_pending),
    .map_clk_req         (map_running),
    .prof_access_pending (prof_access_pending),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .rx_clk_req          (1'b0),
    .csr_clk_req         (csr_clk_req),
    .po_clk_req          (1'b0),
    .clk_map             (clk_map),
    .clk_csr             (clk_csr),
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

  spi_if u_spi (
    .spi_clk        (spi_clk_int),
    .rst_spi_n      (rst_spi_n),
    .rst_spi_cs_n   (rst_spi_cs_n),
    .rst_spi_hold_n (rst_spi_hold_n),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .clk            (clk_aon),
    .clk_csr        (clk_csr),
    .rst_n          (rst_clk_n),
    .request_open   (request_open),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  csr u_csr (
    .clk                 (clk_aon),
    .clk_csr             (clk_csr),
    .rst_n               (rst_clk_n),
    .request_open        (request_open),
    .csr_clk_req         (csr_clk_req),
    .reg_wr              (reg_wr),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .solve_en            (solve_en),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (solver_soft_rst),
    .po_soft_rst         (po_soft_rst),
    .rx_in_reset         (rx_in_reset),
    .solver_busy         (solver_busy),
    .solver_in_reset     (solver_in_reset),
    .rx_frame_ok         (frame_ok_drive),
    .rx_frame_err        (frame_err_in),
    .seq_overrun         (overrun_drive),
    .po_sent             (sent_drive),
    .po_words_flat       (sent_words),
    .sync                (sync),
    .sync_pulse          (sync_pulse),
    .irq                 (irq),
    .mem_req             (mem_req),
    .mem_sel             (mem_sel),
    .mem_addr            (mem_addr),
    .mem_we              (mem_we),
    .mem_wdata           (mem_wdata),
    .mem_ack             (mem_ack),
    .mem_rdata           (mem_rdata),
    .prof_access_pending (prof_access_pending),
    .cal_access_pending  (cal_access_pending)
  );

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t %s: %s", $time, test_name, message);
  endtask

  // Stand-in memory responders on the gated branches

  logic [31:0] profile [8][512];
  logic [63:0] calibration [64];
  logic        prof_ack = 1'b0;
  logic        cal_ack = 1'b0;
  logic [63:0] prof_rdata = '0;
  logic [63:0] cal_rdata = '0;
  int          prof_wait = 0;
  int          cal_wait = 0;
  logic [8:0]  last_served_addr;
  logic [3:0]  last_served_sel;
  int          served = 0;

  assign mem_ack   = prof_ack | cal_ack;
  assign mem_rdata = prof_ack ? prof_rdata : cal_rdata;

  // Serve a profile request when no lookup runs, after a random wait
  always @(posedge clk_map) begin
    prof_ack <= 1'b0;
    if (mem_req && mem_sel < 8 && !prof_ack && !map_running) begin
      if (prof_wait == 0)
        prof_wait = $urandom_range(1, 4);
      prof_wait--;
      if (prof_wait == 0) begin
        prof_ack <= 1'b1;
        last_served_sel  = mem_sel;
        last_served_addr = mem_addr;
        served++;
        if (mem_we)
          profile[mem_sel[2:0]][mem_addr] = mem_wdata[31:0];
        else
          prof_rdata <= {$urandom, profile[mem_sel[2:0]][mem_addr]};
      end
    end
  end

  // Serve a calibration request when the sequencer is idle
  always @(posedge clk_solver) begin
    cal_ack <= 1'b0;
    if (mem_req && mem_sel == 8 && !cal_ack && !seq_running) begin
      if (cal_wait == 0)
        cal_wait = $urandom_range(1, 4);
      cal_wait--;
      if (cal_wait == 0) begin
        cal_ack <= 1'b1;
        last_served_sel  = mem_sel;
        last_served_addr = mem_addr;
        served++;
        if (mem_we)
          calibration[mem_addr[5:0]] = mem_wdata;
        else
          cal_rdata <= calibration[mem_addr[5:0]];
      end
    end
  end

  // Check the request interface and the gates at every clk edge
  logic        req_last = 1'b0;
  logic        ack_last = 1'b0;
  logic [77:0] fields_last;
  longint      cycles = 0;
  longint      sync_cycle = -1;
  int          sync_pulses = 0;

  // A gated edge needs its enable just before it
  always @(posedge clk_map)
    if (!(map_running | prof_access_pending))
      fail("S8 map branch clocked with no request");

  always @(posedge clk_solver)
    if (!(seq_running | cal_access_pending))
      fail("S8 solver branch clocked with no request");

  always @(posedge clk_aon) begin
    if (rst_clk_n) begin
      if (req_last && mem_req && {mem_sel, mem_addr, mem_we, mem_wdata} !== fields_last)
        fail("S8 request fields changed while mem_req was high");
      if (ack_last && mem_req)
        fail("S8 mem_req still high after its acknowledge");
      if (mem_req && (mem_sel > 8 || (mem_sel == 8 && mem_addr[8:6] != 0)))
        fail("S8 request to a memory that must be refused");
      if (sync_pulse) begin
        sync_pulses++;
        sync_cycle = cycles;
      end
      cycles++;
    end else begin
      cycles = 0;
    end
    req_last    = mem_req;
    ack_last    = mem_ack;
    fields_last = {mem_sel, mem_addr, mem_we, mem_wdata};
    if (reg_wr)
      writes_seen++;
  end

  // The register clock is open from the third clk edge after spi_cs_n falls
  // (two synchroniser stages) or after the clk side leaves reset, until
  // spi_cs_n rises
  int cs_low_edges = 0;
  always @(posedge clk_aon) begin
    if (spi_cs_n || !rst_clk_n)
      cs_low_edges = 0;
    else
      cs_low_edges++;
    if (cs_low_edges > 3 && !csr_clk_req)
      fail("S9 register clock closed while spi_cs_n is low");
  end

  // spi_miso is zero while spi_cs_n is high
  always @(posedge clk_aon)
    if (spi_cs_n && spi_miso !== 1'b0)
      fail("S7 spi_miso not zero while spi_cs_n is high");

  // Send nbits of a 48-bit word and its tail, first bit first, and sample
  // spi_miso on the first 64 rising edges. last_high is how long spi_sclk
  // stays high after the last rising edge, cs_lag the wait from that
  // falling edge to spi_cs_n rising, and reset_at pulses rst_n after that
  // many rising edges.
  task automatic spi_transfer(input logic [47:0] word, input int nbits, output logic [63:0] miso,
                              input real last_high = -1.0, input real cs_lag = 0.0,
                              input int reset_at = -1, input real cs_gap = -1.0,
                              input logic [47:0] tail = '0);
    logic [111:0] mosi;
    mosi = {word, tail, 16'h0};
    miso = '0;
    spi_cs_n = 1'b0;
    spi_mosi = mosi[111];
    #(sclk_half);
    for (int i = 0; i < nbits; i++) begin
      if (i < 64)
        miso[63 - i] = spi_miso;
      spi_sclk = 1'b1;
      if (i == nbits - 1 && last_high >= 0.0)
        #(last_high);
      else
        #(sclk_half);
      spi_sclk = 1'b0;
      if (i + 1 == reset_at) begin
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
      end
      spi_mosi = mosi[110 - i];
      if (i != nbits - 1)
        #(sclk_half);
    end
    #(cs_lag);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(cs_gap >= 0.0 ? cs_gap : sclk_half);
  endtask

  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
    logic [63:0] miso;
    spi_transfer({1'b0, addr, 8'h00, data}, 48, miso);
    writes_issued++;
    if (miso !== '0)
      fail("S7 spi_miso not zero during a write");
  endtask

  task automatic reg_read(input logic [6:0] addr, output logic [31:0] data);
    logic [63:0] miso;
    spi_transfer({1'b1, addr, 8'h00, 32'h0}, 48, miso);
    if (miso[63:48] !== 16'h0)
      fail("S7 spi_miso not zero during the command and turnaround");
    data = miso[47:16];
  endtask

  task automatic expect_reg(input logic [6:0] addr, input logic [31:0] expect_value, input string check);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expect_value)
      fail($sformatf("%s: register %02h read %h, expected %h", check, addr, data, expect_value));
  endtask

  task automatic expect_bits(input logic [6:0] addr, input logic [31:0] mask, input logic [31:0] expect_value,
                             input string check);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== expect_value)
      fail($sformatf("%s: register %02h read %h, expected %h under mask %h", check, addr, data, expect_value, mask));
  endtask

  typedef enum {FRAME_OK, FRAME_ERR, OVERRUN, SENT} event_kind_t;

  // Pulse a unit's event input for one cycle, count times
  task automatic pulse(input event_kind_t kind, input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
      case (kind)
        FRAME_OK:  frame_ok_drive  = 1'b1;
        FRAME_ERR: frame_err_drive = 1'b1;
        OVERRUN:   overrun_drive   = 1'b1;
        SENT:      sent_drive      = 1'b1;
      endcase
      @(posedge clk);
      #1;
      frame_ok_drive  = 1'b0;
      frame_err_drive = 1'b0;
      overrun_drive   = 1'b0;
      sent_drive      = 1'b0;
    end
  endtask

  // Change the stand-in units' state away from clk edges
  task automatic set_running(input bit map_value, input bit seq_value);
    @(posedge clk);
    #1;
    map_running = map_value;
    seq_running = seq_value;
  endtask

  task automatic chip_reset();
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // Wait for MEM_BUSY to clear, reading STATUS
  task automatic wait_mem_idle(input string check);
    logic [31:0] status;
    int          polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[0] && polls < 20);
    if (status[0])
      fail({check, ": MEM_BUSY never cleared"});
  endtask

  // Register sweep with the model's SPI bits
  task automatic test_sweep(input string path);
    int          fd;
    string       line;
    string       kind;
    logic [6:0]  addr;
    logic [31:0] value;
    logic [47:0] bits;
    logic [63:0] miso;
    int          count = 0;
    test_name = "register sweep";
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if (line[0] == "E")
        break;
      if ($sscanf(line, "%s %h %h %h", kind, addr, value, bits) != 4) begin
        fail({"bad vector line: ", line});
        continue;
      end
      spi_transfer(bits, 48, miso);
      if (kind == "W")
        writes_issued++;
      else if (miso[47:16] !== value)
        fail($sformatf("S1 register %02h read %h, expected %h", addr, miso[47:16], value));
      count++;
    end
    $fclose(fd);
    $display("%t: register sweep, %0d transactions", $time, count);
  endtask

  // Transactions back to back with spi_cs_n high for half a period
  task automatic test_back_to_back();
    logic [31:0] shadow [4];
    logic [6:0]  addrs [4] = '{IRQ_MASK, MEM_ADDR, MEM_WDATA0, MEM_WDATA1};
    logic [31:0] masks [4] = '{32'h7F, 32'h1FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    int          k;
    logic [31:0] value;
    test_name = "back to back";
    for (int i = 0; i < 4; i++) begin
      shadow[i] = $urandom & masks[i];
      reg_write(addrs[i], shadow[i]);
    end
    for (int n = 0; n < 40; n++) begin
      k = $urandom_range(0, 3);
      if ($urandom_range(0, 1)) begin
        value = $urandom;
        reg_write(addrs[k], value);
        shadow[k] = value & masks[k];
      end else begin
        expect_reg(addrs[k], shadow[k], "S2");
      end
    end
    $display("%t: back to back done", $time);
  endtask

  // spi_cs_n rising half a period, or straight, after the last rising edge
  task automatic test_early_cs();
    logic [63:0] miso;
    logic [31:0] value;
    test_name = "early spi_cs_n";
    for (int n = 0; n < 24; n++) begin
      value = $urandom;
      if (n % 2 == 0)
        spi_transfer({1'b0, MEM_WDATA0, 8'h00, value}, 48, miso, sclk_half, 0.0);
      else
        spi_transfer({1'b0, MEM_WDATA0, 8'h00, value}, 48, miso, 2.0, 0.0);
      writes_issued++;
      expect_reg(MEM_WDATA0, value, "S3");
      #(0.37 * n);
    end
    $display("%t: early spi_cs_n done", $time);
  endtask

  // rst_n in mid-transaction, then transactions at the first allowed moment
  task automatic test_reset_mid_transaction();
    logic [63:0] miso;
    int          cuts [6] = '{3, 8, 12, 20, 40, 47};
    test_name = "rst_n in a transaction";
    foreach (cuts[i]) begin
      writes_seen = 0;
      writes_issued = 0;
      // Keep clocking a second command before spi_cs_n rises
      spi_transfer({1'b0, IRQ_MASK, 8'h00, 32'h55}, 96, miso, -1.0, 0.0, cuts[i], -1.0,
                   {1'b0, IRQ_MASK, 8'h00, 32'h33});
      if (writes_seen != 0)
        fail($sformatf("S4 a transaction cut by rst_n after %0d bits wrote a register", cuts[i]));
      expect_reg(IRQ_MASK, 32'h0, "S4");
      reg_write(IRQ_MASK, 32'h2A);
      expect_reg(IRQ_MASK, 32'h2A, "S4");

      // A cut read drives nothing more
      spi_transfer({1'b1, ID, 8'h00, 32'h0}, 48, miso, -1.0, 0.0, cuts[i]);
      for (int b = cuts[i]; b < 48; b++)
        if (miso[63 - b] !== 1'b0) begin
          fail($sformatf("S4 spi_miso active after rst_n cut a read at bit %0d", cuts[i]));
          break;
        end
      expect_reg(ID, 32'h5350_4301, "S4");
    end

    // rst_n while idle, spi_cs_n falling 1 ns after rst_n rises
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #1;
    reg_write(IRQ_MASK, 32'h11);
    expect_reg(IRQ_MASK, 32'h11, "S4 first transaction after rst_n");

    // spi_cs_n already low while rst_n is low, first edge half a period after it rises
    spi_cs_n = 1'b0;
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    reg_write(IRQ_MASK, 32'h22);
    expect_reg(IRQ_MASK, 32'h22, "S4 transaction begun in rst_n");
    $display("%t: rst_n in transactions done", $time);
  endtask

  // Short and long transactions
  task automatic test_lengths();
    logic [63:0] miso;
    int          seen;
    test_name = "transaction lengths";
    reg_write(MEM_WDATA1, 32'h1234_5678);
    seen = writes_seen;
    spi_transfer({1'b0, MEM_WDATA1, 8'h00, 32'hDEAD_BEEF}, 47, miso);
    spi_transfer({1'b0, MEM_WDATA1, 8'h00, 32'hDEAD_BEEF}, 40, miso);
    spi_transfer({1'b0, MEM_WDATA1, 8'h00, 32'hDEAD_BEEF}, 3, miso);
    repeat (8) @(posedge clk);
    if (writes_seen != seen)
      fail("S5 a short write took effect");
    expect_reg(MEM_WDATA1, 32'h1234_5678, "S5");

    // A read cut after 20 bits returns the first four data bits
    spi_transfer({1'b1, MEM_WDATA1, 8'h00, 32'h0}, 20, miso);
    if (miso[63:44] !== {16'h0, 4'h1})
      fail($sformatf("S5 cut read gave %h", miso[63:44]));

    // Bits after the 48th are ignored
    seen = writes_seen;
    spi_transfer({1'b0, MEM_WDATA1, 8'h00, 32'hCAFE_F00D}, 56, miso);
    writes_issued++;
    repeat (8) @(posedge clk);
    if (writes_seen != seen + 1)
      fail($sformatf("S6 a long write gave %0d register writes", writes_seen - seen));
    expect_reg(MEM_WDATA1, 32'hCAFE_F00D, "S6");
    spi_transfer({1'b1, MEM_WDATA1, 8'h00, 32'h0}, 56, miso);
    if (miso[63:8] !== {16'h0, 32'hCAFE_F00D, 8'h0} || miso[7:0] !== 8'h0)
      fail($sformatf("S6 long read gave %h", miso));
    $display("%t: transaction lengths done", $time);
  endtask

  // Indirect memory access, collisions and refusals
  task automatic mem_command(input logic [3:0] memory, input logic [8:0] word, input logic [31:0] cmd);
    reg_write(MEM_ADDR, {19'd0, memory, word});
    reg_write(MEM_CMD, cmd);
  endtask

  task automatic test_memory();
    logic [63:0] wide;
    logic [31:0] ignored [4] = '{32'd0, 32'd3, 32'h101, 32'hFFFF_FFFF};
    test_name = "memory access";

    // Profile write and read
    reg_write(EVENTS, 32'h7F);
    reg_write(MEM_WDATA0, 32'hDEAD_BEEF);
    mem_command(4'd3, 9'd511, 32'd2);
    wait_mem_idle("S8 profile write");
    if (profile[3][511] !== 32'hDEAD_BEEF)
      fail("S8 profile word not written");
    expect_bits(EVENTS, 32'h0C, 32'h04, "S8 MEM_DONE after a write");
    reg_write(EVENTS, 32'h04);
    mem_command(4'd3, 9'd511, 32'd1);
    wait_mem_idle("S8 profile read");
    expect_reg(MEM_RDATA0, 32'hDEAD_BEEF, "S8 profile read");
    expect_reg(MEM_RDATA1, 32'h0, "S8 profile upper half");

    // Calibration write and read of a 64-bit word
    wide = {$urandom, $urandom};
    reg_write(MEM_WDATA0, wide[31:0]);
    reg_write(MEM_WDATA1, wide[63:32]);
    mem_command(4'd8, 9'd63, 32'd2);
    wait_mem_idle("S8 calibration write");
    if (calibration[63] !== wide)
      fail("S8 calibration word not written");
    mem_command(4'd8, 9'd63, 32'd1);
    wait_mem_idle("S8 calibration read");
    expect_reg(MEM_RDATA0, wide[31:0], "S8 calibration read");
    expect_reg(MEM_RDATA1, wide[63:32], "S8 calibration read");

    // A command while busy is refused and the pending access goes on
    profile[5][17] = 32'h0BAD_F00D;
    profile[6][18] = 32'h600D_CAFE;
    reg_write(EVENTS, 32'h7F);
    set_running(1'b1, 1'b0);
    mem_command(4'd5, 9'd17, 32'd1);
    expect_bits(STATUS, 32'h1, 32'h1, "S8 MEM_BUSY while the lookup runs");
    mem_command(4'd6, 9'd18, 32'd1);
    expect_bits(EVENTS, 32'h0C, 32'h08, "S8 MEM_REFUSED while busy");
    expect_bits(STATUS, 32'h1, 32'h1, "S8 still busy after the refusal");
    set_running(1'b0, 1'b0);
    wait_mem_idle("S8 held read");
    if (last_served_sel != 4'd5 || last_served_addr != 9'd17)
      fail("S8 the held access changed its address");
    expect_reg(MEM_RDATA0, 32'h0BAD_F00D, "S8 held read");
    reg_write(MEM_CMD, 32'd1);
    wait_mem_idle("S8 next read");
    expect_reg(MEM_RDATA0, 32'h600D_CAFE, "S8 the next command takes the new address");

    // The calibration memory waits while the sequencer runs
    set_running(1'b0, 1'b1);
    mem_command(4'd8, 9'd63, 32'd1);
    repeat (50) @(posedge clk);
    expect_bits(STATUS, 32'h1, 32'h1, "S8 MEM_BUSY while the sequencer runs");
    set_running(1'b0, 1'b0);
    wait_mem_idle("S8 calibration read after the run");

    // Refused targets and ignored commands
    reg_write(EVENTS, 32'h7F);
    for (int memory = 9; memory < 16; memory++) begin
      mem_command(4'(memory), 9'd0, 32'd1);
      expect_bits(EVENTS, 32'h08, 32'h08, "S8 memory 9 to 15 refused");
      expect_bits(STATUS, 32'h1, 32'h0, "S8 no access to memory 9 to 15");
      reg_write(EVENTS, 32'h08);
    end
    mem_command(4'd8, 9'd64, 32'd2);
    expect_bits(EVENTS, 32'h08, 32'h08, "S8 calibration word 64 refused");
    reg_write(EVENTS, 32'h7F);
    served = 0;
    foreach (ignored[i]) begin
      mem_command(4'd0, 9'd1, ignored[i]);
      expect_bits(EVENTS, 32'h0C, 32'h00, "S8 other MEM_CMD values ignored");
      expect_bits(STATUS, 32'h1, 32'h0, "S8 other MEM_CMD values start nothing");
    end
    if (served != 0)
      fail("S8 an ignored command reached a memory");
    $display("%t: memory access done", $time);
  endtask

  // Events, clearing and the interrupt
  task automatic test_events();
    test_name = "events";
    reg_write(EVENTS, 32'h7F);
    reg_write(IRQ_MASK, 32'h00);
    pulse(FRAME_ERR, 1);
    expect_bits(EVENTS, 32'h7F, 32'h02, "S9 FRAME_ERROR set");
    if (irq)
      fail("S9 irq high with the event masked");
    reg_write(IRQ_MASK, 32'h02);
    repeat (3) @(posedge clk);
    if (!irq)
      fail("S9 irq low with an unmasked event");
    reg_write(EVENTS, 32'h02);
    repeat (3) @(posedge clk);
    if (irq)
      fail("S9 irq high after the event was cleared");
    expect_bits(EVENTS, 32'h7F, 32'h00, "S9 FRAME_ERROR cleared");

    // An event in the cycle of its clearing write stays set
    pulse(FRAME_ERR, 1);
    err_on_clear = 1'b1;
    reg_write(EVENTS, 32'h02);
    err_on_clear = 1'b0;
    expect_bits(EVENTS, 32'h02, 32'h02, "S9 event in the clearing cycle stays set");
    repeat (3) @(posedge clk);
    if (!irq)
      fail("S9 irq low after a same-cycle event");
    reg_write(EVENTS, 32'h02);
    expect_bits(EVENTS, 32'h02, 32'h00, "S9 cleared by a later write");
    reg_write(IRQ_MASK, 32'h00);
    $display("%t: events done", $time);
  endtask

  // Counters and the soft resets that clear them
  task automatic test_counters();
    test_name = "counters";
    chip_reset();
    pulse(FRAME_OK, 5);
    pulse(FRAME_ERR, 3);
    pulse(OVERRUN, 2);
    pulse(SENT, 4);
    expect_reg(FRAMES, 32'd5, "S10");
    expect_reg(FRAME_ERRORS, 32'd3, "S10");
    expect_reg(OVERRUNS, 32'd2, "S10");
    expect_reg(SOLUTIONS, 32'd4, "S10");
    expect_bits(EVENTS, 32'h40, 32'h40, "S10 OVERRUN event");

    // RX_RST clears frames, errors and overruns and counts nothing meanwhile
    reg_write(CTRL, 32'h2);
    expect_bits(STATUS, 32'h2, 32'h2, "S10 RX_IN_RESET while RX_RST is set");
    pulse(FRAME_OK, 2);
    pulse(OVERRUN, 1);
    expect_reg(FRAMES, 32'd0, "S10 FRAMES during RX_RST");
    expect_reg(FRAME_ERRORS, 32'd0, "S10 FRAME_ERRORS during RX_RST");
    expect_reg(OVERRUNS, 32'd0, "S10 OVERRUNS during RX_RST");
    expect_reg(SOLUTIONS, 32'd4, "S10 SOLUTIONS kept by RX_RST");

    // With ph_clk stopped the receiver stays in reset after RX_RST clears
    ph_run = 1'b0;
    reg_write(CTRL, 32'h0);
    repeat (100) @(posedge clk);
    expect_bits(STATUS, 32'h2, 32'h2, "S10 RX_IN_RESET with ph_clk stopped");
    ph_run = 1'b1;
    repeat (10) @(posedge clk);
    expect_bits(STATUS, 32'h2, 32'h0, "S10 receiver out of reset once ph_clk runs");
    pulse(FRAME_OK, 1);
    expect_reg(FRAMES, 32'd1, "S10 FRAMES counts again");

    // SOLVER_RST clears the solution count
    reg_write(CTRL, 32'h4);
    expect_bits(STATUS, 32'h8, 32'h8, "S13 SOLVER_IN_RESET");
    if (rst_solver_n)
      fail("S13 solver reset not asserted");
    pulse(SENT, 1);
    expect_reg(SOLUTIONS, 32'd0, "S10 SOLUTIONS during SOLVER_RST");
    reg_write(CTRL, 32'h0);
    expect_bits(STATUS, 32'h8, 32'h0, "S13 solver out of reset");
    $display("%t: counters done", $time);
  endtask

  // Control bits and status inputs
  task automatic test_control();
    test_name = "control";
    reg_write(CTRL, 32'hFFFF_FFF1);
    expect_reg(CTRL, 32'h1, "S13 CTRL keeps only its bits");
    if (!solve_en || rx_soft_rst || solver_soft_rst || po_soft_rst)
      fail("S13 SOLVE_EN alone not driven");
    reg_write(CTRL, 32'h8);
    repeat (3) @(posedge clk);
    if (rst_po_n || !rst_solver_n || solve_en)
      fail("S13 PO_RST alone not driven");
    reg_write(CTRL, 32'h0);
    repeat (3) @(posedge clk);
    if (!rst_po_n)
      fail("S13 position link reset not released");
    solver_busy = 1'b1;
    expect_bits(STATUS, 32'hF, 32'h4, "S13 SOLVER_BUSY");
    solver_busy = 1'b0;
    expect_bits(STATUS, 32'hF, 32'h0, "S13 STATUS idle");
    $display("%t: control done", $time);
  endtask

  // Solutions sent, pose registers and their events
  task automatic test_pose();
    logic [223:0] words;
    test_name = "pose";
    reg_write(EVENTS, 32'h7F);
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 7; i++)
        words[32 * i +: 32] = $urandom;
      words[192 + 8] = (n == 0);
      @(posedge clk);
      #1 sent_words = words;
      pulse(SENT, 1);
      for (int i = 0; i < 7; i++)
        expect_reg(POSE0 + 7'(i), words[32 * i +: 32], "S12 pose register");
      expect_bits(EVENTS, 32'h11, (n == 0) ? 32'h10 : 32'h11, "S12 SOLUTION and INVALID events");
      reg_write(EVENTS, 32'h11);
    end
    $display("%t: pose done", $time);
  endtask

  // The sync edge
  task automatic test_sync();
    logic [31:0] value;
    int          pulses_before;
    test_name = "sync";
    reg_write(EVENTS, 32'h7F);
    pulses_before = sync_pulses;
    #3.1 sync = 1'b1;
    repeat (5) @(posedge clk);
    if (sync_pulses != pulses_before + 1)
      fail($sformatf("S11 %0d sync pulses for one edge", sync_pulses - pulses_before));
    reg_read(SYNC_TIME, value);
    if (value !== 32'(sync_cycle))
      fail($sformatf("S11 SYNC_TIME %0d, expected %0d", value, sync_cycle));
    expect_bits(EVENTS, 32'h20, 32'h20, "S11 SYNC event");
    sync = 1'b0;

    // A sync input held high through rst_n gives no edge
    sync = 1'b1;
    chip_reset();
    pulses_before = sync_pulses;
    repeat (10) @(posedge clk);
    if (sync_pulses != pulses_before)
      fail("S11 sync held high through reset gave an edge");
    sync = 1'b0;
    $display("%t: sync done", $time);
  endtask

  initial begin
    string path;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/periph/spi_registers.txt";
    if ($value$plusargs("sclk_half=%f", sclk_half))
      $display("spi_sclk half period %0.1f ns", sclk_half);
    if ($value$plusargs("clk_half=%f", clk_half))
      $display("clk half period %0.3f ns", clk_half);
    #100 rst_n = 1'b1;
    repeat (4) @(posedge clk);
    test_sweep(path);
    test_back_to_back();
    test_early_cs();
    test_lengths();
    test_memory();
    test_events();
    test_counters();
    test_control();
    test_pose();
    test_sync();
    test_reset_mid_transaction();
    test_name = "write count";
    if (writes_seen != writes_issued)
      fail($sformatf("S5 %0d register writes seen for %0d writes sent", writes_seen, writes_issued));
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
