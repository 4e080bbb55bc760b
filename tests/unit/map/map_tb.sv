// Map unit testbench

`timescale 1ns/1ps

module map_tb;

  localparam real PERIOD = 8.696;
  localparam int  LOOKUP_CYCLES = 90;
  localparam int  HOST_CYCLES = 5;
  localparam int  TIMEOUT_CYCLES = 2000;

  logic         clk = 1'b0;
  logic         clk_map;
  logic         rst_n = 1'b0;
  logic         clock_force = 1'b0;

  logic         spot_we = 1'b0;
  logic [2:0]   spot_axis = '0;
  logic [31:0]  spot_data = '0;
  logic         map_start = 1'b0;
  logic         map_busy;
  logic         map_done;
  logic         map_clk_req;
  logic         load_req;
  logic         load_grant = 1'b0;
  logic         load_we;
  logic [6:0]   load_addr;
  logic [31:0]  load_data;
  logic         mem_req = 1'b0;
  logic [3:0]   mem_sel = '0;
  logic [8:0]   mem_addr = '0;
  logic         mem_we = 1'b0;
  logic [63:0]  mem_wdata = '0;
  logic         mem_ack;
  logic [63:0]  mem_rdata;
  logic [7:0]   prof_req;
  logic [7:0]   prof_we;
  logic [8:0]   prof_addr;
  logic [31:0]  prof_wdata;
  logic [255:0] prof_rdata_flat;

  // Bench state
  int           errors = 0;
  int           checks = 0;
  int           cycle = 0;
  int           lookups = 0;
  int           acks = 0;
  int           grant_mode = 0;
  logic [31:0]  seed = 32'd1;

  int           expected_count = 0;
  int           written = 0;
  logic [6:0]   expected_addr [16];
  logic [31:0]  expected_data [16];

  int           start_cycle = 0;
  int           load_req_cycle = -1;
  bit           lookup_active = 1'b0;
  bit           host_after_start = 1'b0;
  bit           host_in_flight = 1'b0;
  bit           host_accepted = 1'b0;
  logic [31:0]  spot_shadow [8];

  int           read_cycle [$];
  int           read_sram [$];
  int           read_addr [$];
  int           write_count = 0;
  bit           recording = 1'b0;

  // Clock and gate
  always #(PERIOD / 2.0) clk = ~clk;

  icg u_gate (
    .clk     (clk),
    .en      (map_clk_req | (mem_req & ~mem_sel[3]) | clock_force),
    .test_en (1'b0),
    .gclk    (clk_map)
  );

  map_unit dut (
    .clk             (clk_map),
    .rst_n           (rst_n),
    .spot_we         (spot_we),
    .spot_axis       (spot_axis),
    .spot_data       (spot_data),
    .map_start       (map_start),
    .map_busy        (map_busy),
    .map_done        (map_done),
    .map_clk_req     (map_clk_req),
    .load_req        (load_req),
    .load_grant      (load_grant),
    .load_we         (load_we),
    .load_addr       (load_addr),
    .load_data       (load_data),
    .mem_req         (mem_req),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_we          (mem_we),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .prof_req        (prof_req),
    .prof_we         (prof_we),
    .prof_addr       (prof_addr),
    .prof_wdata      (prof_wdata),
    .prof_rdata_flat (prof_rdata_flat)
  );

  for (genvar i = 0; i < 8; i++) begin : g_prof
    sram_512x32 u_prof (
      .clk   (clk_map),
      .rst_n (rst_n),
      .test_en (1'b0),
      .req   (prof_req[i]),
      .we    (prof_we[i]),
      .addr  (prof_addr),
      .wdata (prof_wdata),
      .rdata (prof_rdata_flat[32 * i +: 32])
    );
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic check(input bit condition, input string text);
    checks++;
    if (!condition)
      fail(text);
  endtask

  task automatic stop_failed(input string text);
    fail(text);
    $display("map bench: FAIL");
    $finish;
  endtask

  // Clamp a spot to its first point, written apart from the model
  function automatic int spot_point(input logic [31:0] spot);
    if (spot[31])
      return 0;
    if (spot[30:16] >= 15'd511)
      return 510;
    return int'(spot[24:16]);
  endfunction

  // Count cycles and drive the grant
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #1;
    case (grant_mode)
      0: load_grant <= 1'b1;
      1: load_grant <= ($urandom % 3) != 0;
      default: load_grant <= load_req_cycle >= 0 && cycle - load_req_cycle > 40 && ($urandom % 4) != 0;
    endcase
  end

  // Check the outputs at mid-cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (load_we) begin
        check(load_grant, "load_we without load_grant");
        check(lookup_active, "load_we outside a lookup");
        if (written < expected_count)
          check(load_addr == expected_addr[written] && load_data == expected_data[written],
                $sformatf("load write %0d: got word %0d = %08h, expected word %0d = %08h", written, load_addr,
                          load_data, expected_addr[written], expected_data[written]));
        else
          fail($sformatf("unexpected load write word %0d = %08h", load_addr, load_data));
        written++;
      end
      if (load_req && load_req_cycle < 0)
        load_req_cycle = cycle;

      if (mem_ack) begin
        acks++;
        if (lookup_active && host_after_start)
          check(load_req_cycle >= 0, "host access served while the lookup reads");
      end

      // Check the clock request from acceptance to the acknowledge
      if (host_in_flight && prof_req != 8'd0)
        host_accepted = 1'b1;
      if (host_in_flight && host_accepted)
        check(map_clk_req, "map_clk_req low while a host access is in flight");

      // Record profile accesses around a lookup
      if (recording && prof_req != 8'd0) begin
        if (prof_we != 8'd0) begin
          write_count++;
        end else begin
          read_cycle.push_back(cycle);
          read_sram.push_back($clog2(prof_req));
          read_addr.push_back(int'(prof_addr));
        end
      end

      check(!(load_we && !load_req), "load_we without load_req");
      check($countones(prof_req) <= 1, "two profile memories requested at once");
      check((prof_we & ~prof_req) == 8'd0, "profile write enable without request");
      check(mem_ack || mem_rdata == '0, "read data not zero without mem_ack");
      check(mem_rdata[63:32] == 32'd0, "upper read data not zero");
    end
  end

  // Wait for a signal sampled at mid-cycle
  task automatic wait_for(ref logic signal, input string what);
    int waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > TIMEOUT_CYCLES)
        stop_failed({"time-out waiting for ", what});
    end while (!signal);
  endtask

  task automatic host_access(input bit write, input logic [3:0] sel, input logic [8:0] address,
                             input logic [31:0] data);
    int raised;
    bit free;
    @(posedge clk);
    #1;
    mem_req            = 1'b1;
    mem_we             = write;
    mem_sel            = sel;
    mem_addr           = address;
    mem_wdata          = {~data, data};
    raised             = cycle;
    host_in_flight     = 1'b1;
    host_accepted      = 1'b0;
    @(negedge clk);
    free = (!map_busy && !map_start) || load_req;
    if (!mem_ack)
      wait_for(mem_ack, "mem_ack");
    if (free)
      check(cycle - raised == HOST_CYCLES, $sformatf("host access took %0d cycles on a free unit",
                                                     cycle - raised));
    if (write)
      check(mem_rdata == '0, "read data not zero with a write acknowledge");
    else
      check(mem_rdata[31:0] == data, $sformatf("host read %0d:%03h got %08h, expected %08h", sel, address,
                                               mem_rdata[31:0], data));
    @(posedge clk);
    #1;
    mem_req        = 1'b0;
    host_in_flight = 1'b0;
    @(negedge clk);
    check(!mem_ack, "mem_ack longer than one cycle");
  endtask

  task automatic write_spot(input logic [2:0] axis, input logic [31:0] data);
    @(posedge clk);
    #1;
    spot_we   = 1'b1;
    spot_axis = axis;
    spot_data = data;
    if (!map_busy)
      spot_shadow[axis] = data;
    @(posedge clk);
    #1;
    spot_we = 1'b0;
  endtask

  // Read the 16 expected writes that follow a lookup command
  task automatic read_expected(input int file);
    string line;
    int address;
    int data;
    for (int n = 0; n < 16; n++) begin
      if ($fgets(line, file) == 0 || line.getc(0) != "E")
        stop_failed("vector file: expected write missing");
      if ($sscanf(line.substr(2, line.len() - 1), "%h %h", address, data) != 2)
        stop_failed({"vector file: bad line ", line});
      expected_addr[n] = address[6:0];
      expected_data[n] = data;
    end
    expected_count = 16;
    written = 0;
  endtask

  task automatic start_recording();
    recording   = 1'b1;
    write_count = 0;
    read_cycle.delete();
    read_sram.delete();
    read_addr.delete();
  endtask

  // Start a lookup, either as a pulse or held until map_busy
  task automatic start_lookup(input bit hold);
    @(posedge clk);
    #1;
    check(!map_busy, "map_busy before map_start");
    map_start      = 1'b1;
    start_cycle    = cycle;
    load_req_cycle = -1;
    lookup_active  = 1'b1;
    @(negedge clk);
    check(!map_busy, "map_busy in the map_start cycle");
    @(posedge clk);
    #1;
    if (!hold)
      map_start = 1'b0;
    @(negedge clk);
    check(map_busy && !map_done, "map_busy not set or map_done not cleared after map_start");
    if (hold) begin
      @(posedge clk);
      #1;
      map_start = 1'b0;
    end
  endtask

  // Expect two reads of each memory, at the spot's point and the next, on consecutive cycles
  task automatic check_reads(input int host_read_sram);
    for (int axis = 0; axis < 8; axis++) begin
      int found = 0;
      int pair = -1;
      int point = spot_point(spot_shadow[axis]);
      for (int n = 0; n < read_sram.size(); n++) begin
        if (read_sram[n] == axis)
          found++;
        if (n + 1 < read_sram.size() && read_sram[n] == axis && read_sram[n + 1] == axis &&
            read_cycle[n + 1] == read_cycle[n] + 1)
          pair = n;
      end
      check(found == 2 + (axis == host_read_sram ? 1 : 0), $sformatf("memory %0d read %0d times", axis, found));
      if (pair >= 0)
        check(read_addr[pair] == point && read_addr[pair + 1] == point + 1,
              $sformatf("memory %0d read at %0d and %0d, expected %0d and %0d", axis, read_addr[pair],
                        read_addr[pair + 1], point, point + 1));
      else
        fail($sformatf("memory %0d: no two reads on consecutive cycles", axis));
    end
  endtask

  task automatic finish_lookup(input bit exact_timing, input int host_read_sram, input int host_writes);
    wait_for(map_done, "map_done");
    check(written == expected_count, $sformatf("%0d load writes, expected %0d", written, expected_count));
    check(!map_busy && !load_req, "map_busy or load_req after map_done");
    if (exact_timing)
      check(cycle - start_cycle == LOOKUP_CYCLES, $sformatf("lookup took %0d cycles, expected %0d",
                                                            cycle - start_cycle, LOOKUP_CYCLES));
    check_reads(host_read_sram);
    check(write_count == host_writes, $sformatf("%0d profile writes during a lookup", write_count));
    lookup_active  = 1'b0;
    recording      = 1'b0;
    expected_count = 0;
    lookups++;
    repeat (3) @(negedge clk);
    check(map_done, "map_done not held");
    if (!mem_req)
      check(!map_clk_req, "map_clk_req held while idle");
  endtask

  task automatic lookup(input int grant, input bit hold);
    grant_mode = grant;
    start_recording();
    start_lookup(hold);
    finish_lookup(grant == 0, -1, 0);
  endtask

  // Raise a host request offset cycles after map_start, or before it for a negative offset
  task automatic collide(input int offset, input bit write, input logic [3:0] sel, input logic [8:0] address,
                         input logic [31:0] data, input int grant, input bit hold);
    grant_mode = grant;
    host_after_start = offset >= 0;
    start_recording();
    fork
      begin
        if (offset < 0)
          repeat (-offset) @(posedge clk);
        start_lookup(hold);
      end
      begin
        if (offset > 0)
          repeat (offset) @(posedge clk);
        host_access(write, sel, address, data);
      end
    join
    finish_lookup(1'b0, write ? -1 : int'(sel), write ? 1 : 0);
    host_after_start = 1'b0;
  endtask

  task automatic check_idle(input string when);
    check(!map_busy && !map_done && !load_req && !load_we && !mem_ack && prof_req == 8'd0 && !map_clk_req,
          {"outputs not idle ", when});
    check(mem_rdata == '0, {"read data not zero ", when});
`ifndef GATE_LEVEL
    check(dut.height_q == '0 && dut.tangent_q == '0, {"results not zero ", when});
`endif
  endtask

  task automatic apply_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    check_idle("in reset");
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int axis = 0; axis < 8; axis++)
      spot_shadow[axis] = '0;
    @(negedge clk);
    check_idle("after reset");
  endtask

  // Start a lookup and cut it off by a reset
  task automatic reset_lookup(input int delay);
    grant_mode = 0;
    start_lookup(1'b0);
    repeat (delay) @(posedge clk);
    #1;
    apply_reset();
    lookup_active = 1'b0;
    recording     = 1'b0;
  endtask

  // Raise a calibration request with the map clock forced on, as another access would hold it
  task automatic foreign_request(input int cycles);
    @(posedge clk);
    #1;
    clock_force = 1'b1;
    mem_req     = 1'b1;
    mem_sel     = 4'd8;
    mem_we      = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      check(!mem_ack && prof_req == 8'd0, "map unit answered a calibration request");
    end
    @(posedge clk);
    #1;
    mem_req     = 1'b0;
    clock_force = 1'b0;
  endtask

  initial begin
    string path;
    string line;
    string kind;
    int file;
    int lines;
    int a;
    int b;
    int c;
    int d;
    int offset;
    bit hold;
    int busy_axis;
    logic [31:0] busy_spot;

    lines = 0;
    busy_axis = -1;
    busy_spot = '0;
    for (int axis = 0; axis < 8; axis++)
      spot_shadow[axis] = '0;
    if (!$value$plusargs("vectors=%s", path))
      path = "tests/cases/map/lookups.txt";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    file = $fopen(path, "r");
    if (file == 0)
      stop_failed({"cannot open ", path});
    $display("map bench: vectors %s, seed %0d", path, seed);

    apply_reset();
    foreign_request(8);

    while ($fgets(line, file) != 0) begin
      lines++;
      if (line.len() < 2 || line.getc(0) == "#")
        continue;
      hold = ($urandom % 2) == 1;
      case (line.getc(0))
        "W", "R": begin
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h %h", a, b, c) != 3)
            stop_failed({"vector file: bad line ", line});
          host_access(line.getc(0) == "W", a[3:0], b[8:0], c);
        end
        "S", "B": begin
          if ($sscanf(line.substr(2, line.len() - 1), "%h %h", a, b) != 2)
            stop_failed({"vector file: bad line ", line});
          if (line.getc(0) == "S") begin
            write_spot(a[2:0], b);
          end else begin
            busy_axis = a;
            busy_spot = b;
          end
        end
        "L": begin
          if ($sscanf(line.substr(2, line.len() - 1), "%d", a) != 1)
            stop_failed({"vector file: bad line ", line});
          read_expected(file);
          if (busy_axis >= 0) begin
            fork
              lookup(a, hold);
              begin
                repeat (12) @(posedge clk);
                write_spot(busy_axis[2:0], busy_spot);
              end
            join
            busy_axis = -1;
          end else begin
            lookup(a, hold);
          end
        end
        "C": begin
          if ($sscanf(line.substr(2, line.len() - 1), "%d %s %h %h %h %d", offset, kind, b, c, d, a) != 6)
            stop_failed({"vector file: bad line ", line});
          read_expected(file);
          collide(offset, kind == "W", b[3:0], c[8:0], d, a, hold);
        end
        "Z": begin
          if ($sscanf(line.substr(2, line.len() - 1), "%d", a) != 1)
            stop_failed({"vector file: bad line ", line});
          reset_lookup(a);
        end
        default: stop_failed({"vector file: unknown line ", line});
      endcase
      if (lines % 1000 == 0)
        $display("map bench: %0d lines, %0d lookups, cycle %0d", lines, lookups, cycle);
    end
    $fclose(file);

    $display("map bench: %0d lines, %0d lookups, %0d host acknowledges, %0d checks, %0d errors", lines, lookups,
             acks, checks, errors);
    if (errors == 0 && lookups > 0)
      $display("map bench: PASS");
    else
      $display("map bench: FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 400000);
    stop_failed("watchdog expired");
  end

endmodule
