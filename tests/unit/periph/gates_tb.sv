// Root clock gate testbench

`timescale 1ns/1ps

module gates_tb;

  localparam longint HALF_PS = 4348;
  localparam int     GATES = 5;
  localparam int     REQUESTS = 8;
  localparam longint GUARD_PS = 150;
  localparam int     MIN_CYCLES = 100;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ph_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic test_mode = 1'b0;
  logic [REQUESTS-1:0] request = '0;
  wire  clk_aon;
  wire  clk_solver;
  wire  clk_map;
  wire  clk_rx;
  wire  clk_csr;
  wire  clk_po;
  wire  ph_clk_int;
  wire  spi_clk_int;
  wire  rst_clk_n;
  wire  rst_ph_n;
  wire  rst_rx_n;
  wire  rst_solver_n;
  wire  rst_po_n;
  wire  rst_spi_n;
  wire  rst_spi_cs_n;
  wire  rst_spi_hold_n;
  wire  rx_in_reset;
  wire  solver_in_reset;
  wire  po_tick;

  // Request bits: seq_clk_req, map_load_req, cal_access_pending, map_clk_req, prof_access_pending, rx_clk_req,
  // csr_clk_req, po_clk_req
  localparam string REQUEST_NAME [REQUESTS] = '{"seq_clk_req", "map_load_req", "cal_access_pending", "map_clk_req",
                                                "prof_access_pending", "rx_clk_req", "csr_clk_req", "po_clk_req"};
  localparam string GATE_NAME [GATES] = '{"clk_solver", "clk_map", "clk_rx", "clk_csr", "clk_po"};

  wire [GATES-1:0] gated = {clk_po, clk_csr, clk_rx, clk_map, clk_solver};

  function automatic logic [GATES-1:0] enables(input logic [REQUESTS-1:0] bits);
    return {bits[7], bits[6], bits[5], bits[3] | bits[4], bits[0] | bits[1] | bits[2]};
  endfunction

  clk_rst u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (ph_clk),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (test_mode),
    .rx_soft_rst         (1'b0),
    .solver_soft_rst     (1'b0),
    .po_soft_rst         (1'b0),
    .seq_clk_req         (request[0]),
    .map_load_req        (request[1]),
    .cal_access_pending  (request[2]),
    .map_clk_req         (request[3]),
    .prof_access_pending (request[4]),
    .rx_clk_req          (request[5]),
    .csr_clk_req         (request[6]),
    .po_clk_req          (request[7]),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .clk_map             (clk_map),
    .clk_rx              (clk_rx),
    .clk_csr             (clk_csr),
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

  int    errors = 0;
  string phase_name = "reset";
  bit    running = 1'b0;
  bit    done = 1'b0;
  int    open_cycles [GATES][2];
  int    closed_cycles [GATES];
  int    high_changes [REQUESTS];

  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("FAIL %0.3f ns %s: %s", now_ps() / 1000.0, phase_name, message);
  endtask

  // Clocks; clk has its edges at whole multiples of HALF_PS
  always #(HALF_PS / 1000.0) clk = ~clk;
  always #10 ph_clk = ~ph_clk;

  // Move a request change away from the clk edges
  function automatic longint off_edge(input longint time_ps);
    longint into;
    into = time_ps % HALF_PS;
    if (into < GUARD_PS)
      return time_ps + GUARD_PS - into;
    if (into > HALF_PS - GUARD_PS)
      return time_ps + HALF_PS - into + GUARD_PS;
    return time_ps;
  endfunction

  // Each request changes at random times, in both clk phases, often right after a rising edge as a flop would
  for (genvar r = 0; r < REQUESTS; r++) begin : g_stimulus
    initial begin
      longint target;
      longint wait_ps;
      wait (running);
      while (!done) begin
        if ($urandom_range(3) == 0)
          wait_ps = GUARD_PS + $urandom_range(400);
        else
          wait_ps = $urandom_range(6 * HALF_PS);
        target = off_edge(now_ps() + wait_ps);
        #((target - now_ps()) / 1000.0);
        if (!done) begin
          request[r] = $urandom_range(1);
          if (clk)
            high_changes[r]++;
        end
      end
    end
  end

  // Check each gated clock at every edge of clk, from the enable it latched in the low phase before
  logic [GATES-1:0] expected = '0;

  always @(posedge clk) begin
    if (running && !done) begin
      expected = test_mode ? {GATES{1'b1}} : enables(request);
      #0.05;
      for (int g = 0; g < GATES; g++) begin
        if (gated[g] !== expected[g])
          fail($sformatf("%s is %b after the rising edge, expected %b (test_mode %b, requests %b)", GATE_NAME[g],
                         gated[g], expected[g], test_mode, request));
        if (expected[g])
          open_cycles[g][test_mode]++;
        else
          closed_cycles[g]++;
      end
    end
  end

  always @(negedge clk) begin
    if (running && !done) begin
      #0.05;
      for (int g = 0; g < GATES; g++)
        if (gated[g] !== 1'b0)
          fail($sformatf("%s is %b after the falling edge", GATE_NAME[g], gated[g]));
    end
  end

  // A gated clock may change only at a clk edge
  for (genvar g = 0; g < GATES; g++) begin : g_glitch
    always @(gated[g]) begin
      if (running && !done && now_ps() % HALF_PS != 0)
        fail($sformatf("%s changed to %b between clk edges", GATE_NAME[g], gated[g]));
    end
  end

  // Change test_mode in the middle of a low phase
  task automatic set_test_mode(input logic value, input string name);
    @(negedge clk);
    #2;
    test_mode = value;
    phase_name = name;
    $display("%0.3f ns: %s", now_ps() / 1000.0, name);
  endtask

  initial begin
    for (int g = 0; g < GATES; g++) begin
      open_cycles[g][0] = 0;
      open_cycles[g][1] = 0;
      closed_cycles[g] = 0;
    end
    for (int r = 0; r < REQUESTS; r++)
      high_changes[r] = 0;

    #100 rst_n = 1'b1;
    repeat (8) @(posedge clk);
    set_test_mode(1'b0, "functional mode");
    running = 1'b1;
    repeat (3000) @(posedge clk);
    set_test_mode(1'b1, "test mode");
    repeat (1000) @(posedge clk);
    set_test_mode(1'b0, "functional mode again");
    repeat (1000) @(posedge clk);
    done = 1'b1;
    #20;

    // Each gate must have been seen open and closed, and each request must have moved in the high phase
    for (int g = 0; g < GATES; g++) begin
      $display("%0.3f ns: %s open %0d cycles in functional mode and %0d in test mode, closed %0d",
               now_ps() / 1000.0, GATE_NAME[g], open_cycles[g][0], open_cycles[g][1], closed_cycles[g]);
      if (open_cycles[g][0] < MIN_CYCLES || open_cycles[g][1] < MIN_CYCLES || closed_cycles[g] < MIN_CYCLES)
        fail($sformatf("%s was not exercised enough", GATE_NAME[g]));
    end
    for (int r = 0; r < REQUESTS; r++)
      if (high_changes[r] < MIN_CYCLES)
        fail($sformatf("%s changed only %0d times while clk was high", REQUEST_NAME[r], high_changes[r]));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
