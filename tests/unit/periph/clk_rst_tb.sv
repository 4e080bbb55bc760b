// Clock and reset unit testbench

`timescale 1ns/1ps

module clk_rst_tb;

  localparam real CLK_HALF = 4.348;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ph_clk = 1'b0;
  bit   ph_run = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic test_mode = 1'b0;
  logic rx_soft_rst = 1'b0;
  logic solver_soft_rst = 1'b0;
  logic po_soft_rst = 1'b0;
  logic seq_clk_req = 1'b0;
  logic map_load_req = 1'b0;
  logic cal_access_pending = 1'b0;
  logic map_clk_req = 1'b0;
  logic prof_access_pending = 1'b0;
  wire  clk_aon;
  wire  clk_solver;
  wire  clk_map;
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

  int    errors = 0;
  string test_name = "reset";
  int    solver_edges = 0;
  int    map_edges = 0;

  always #(CLK_HALF) clk = ~clk;

  always begin
    #10;
    if (ph_run)
      ph_clk = ~ph_clk;
  end

  always @(posedge clk_solver)
    solver_edges++;

  always @(posedge clk_map)
    map_edges++;

  clk_rst u_dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ph_clk              (ph_clk),
    .spi_sclk            (spi_sclk),
    .spi_cs_n            (spi_cs_n),
    .test_mode           (test_mode),
    .rx_soft_rst         (rx_soft_rst),
    .solver_soft_rst     (solver_soft_rst),
    .po_soft_rst         (po_soft_rst),
    .seq_clk_req         (seq_clk_req),
    .map_load_req        (map_load_req),
    .cal_access_pending  (cal_access_pending),
    .map_clk_req         (map_clk_req),
    .prof_access_pending (prof_access_pending),
    .clk_aon             (clk_aon),
    .clk_solver          (clk_solver),
    .clk_map             (clk_map),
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

  task automatic fail(input string message);
    errors++;
    $display("FAIL %t %s: %s", $time, test_name, message);
  endtask

  // Count the clk edges until a condition holds, up to limit
  task automatic edges_until_rx_ready(input int limit, output int count);
    for (count = 0; count < limit && !rst_rx_n; count++)
      @(posedge clk);
  endtask

  // Release of the chip reset and the soft resets
  task automatic test_resets();
    int count;
    test_name = "reset release";
    rst_n = 1'b0;
    #1;
    if (rst_clk_n || rst_solver_n || rst_po_n || rst_rx_n || rst_ph_n)
      fail("K2 a reset did not assert at once with rst_n");
    #100;
    @(negedge clk);
    rst_n = 1'b1;
    count = 0;
    while (!rst_clk_n && count < 10) begin
      @(posedge clk);
      #0.1;
      count++;
    end
    if (count != 2)
      fail($sformatf("K2 rst_clk_n released after %0d edges, expected 2", count));
    @(posedge clk);
    #0.1;
    if (!rst_solver_n || !rst_po_n || solver_in_reset)
      fail("K3 solver or position link reset not released one edge after rst_clk_n");
    edges_until_rx_ready(20, count);
    if (!rst_rx_n || !rst_ph_n || rx_in_reset)
      fail("K4 receiver not out of reset with ph_clk running");

    // Soft resets act on the next edge and release on the next edge
    test_name = "soft resets";
    @(posedge clk);
    #1 solver_soft_rst = 1'b1;
    po_soft_rst = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_solver_n || rst_po_n || !solver_in_reset)
      fail("K3 soft resets not asserted one edge after their bits");
    if (!rst_rx_n)
      fail("K3 receiver reset by another soft reset");
    #1 solver_soft_rst = 1'b0;
    po_soft_rst = 1'b0;
    @(posedge clk);
    #0.1;
    if (!rst_solver_n || !rst_po_n || solver_in_reset)
      fail("K3 soft resets not released one edge after their bits cleared");

    // The receiver reset holds the clk side while ph_clk is stopped
    test_name = "receiver reset";
    ph_run = 1'b0;
    @(posedge clk);
    #1 rx_soft_rst = 1'b1;
    @(posedge clk);
    #0.1;
    if (rst_ph_n || rst_rx_n || !rx_in_reset)
      fail("K4 receiver not reset on both sides with ph_clk stopped");
    #1 rx_soft_rst = 1'b0;
    repeat (200) begin
      @(posedge clk);
      if (rst_ph_n || rst_rx_n || !rx_in_reset)
        fail("K4 receiver left reset with ph_clk stopped");
    end
    ph_run = 1'b1;
    edges_until_rx_ready(20, count);
    if (!rst_rx_n || !rst_ph_n)
      fail("K4 receiver still in reset after ph_clk restarted");
    $display("%t: resets done, receiver ready %0d edges after ph_clk restarted", $time, count);
  endtask

  // Each request opens its own gate and no other
  task automatic test_gates();
    int solver_before;
    int map_before;
    test_name = "gates";
    for (int k = 0; k < 6; k++) begin
      @(posedge clk);
      #1;
      seq_clk_req         = (k == 1);
      map_load_req        = (k == 2);
      cal_access_pending  = (k == 3);
      map_clk_req         = (k == 4);
      prof_access_pending = (k == 5);
      @(posedge clk);
      #1;
      solver_before = solver_edges;
      map_before = map_edges;
      repeat (20) @(posedge clk);
      #1;
      if ((solver_edges - solver_before != 0) != (k >= 1 && k <= 3))
        fail($sformatf("K5 request %0d gave %0d solver edges", k, solver_edges - solver_before));
      if ((map_edges - map_before != 0) != (k >= 4))
        fail($sformatf("K5 request %0d gave %0d map edges", k, map_edges - map_before));
      if (k != 0 && solver_edges - solver_before != 20 && map_edges - map_before != 20)
        fail($sformatf("K5 request %0d: an open gate gave %0d and %0d edges in 20 cycles", k,
                       solver_edges - solver_before, map_edges - map_before));
    end
    @(posedge clk);
    #1 prof_access_pending = 1'b0;
    $display("%t: gates done", $time);
  endtask

  // po_tick is high one cycle in three
  task automatic test_tick();
    int high = 0;
    int last = -1;
    test_name = "tick";
    for (int c = 0; c < 60; c++) begin
      @(posedge clk);
      #0.1;
      if (po_tick) begin
        if (last >= 0 && c - last != 3)
          fail($sformatf("K6 po_tick %0d cycles after the previous one", c - last));
        last = c;
        high++;
      end
    end
    if (high != 20)
      fail($sformatf("K6 po_tick high %0d times in 60 cycles", high));
  endtask

  // SPI resets follow spi_cs_n and rst_n
  task automatic test_spi_resets();
    test_name = "SPI resets";
    for (int k = 0; k < 4; k++) begin
      spi_cs_n = k[0];
      rst_n = k[1];
      #1;
      if (rst_spi_n !== (rst_n & ~spi_cs_n) || rst_spi_cs_n !== ~spi_cs_n || rst_spi_hold_n !== rst_n)
        fail($sformatf("K7 SPI resets wrong with spi_cs_n %b and rst_n %b", spi_cs_n, rst_n));
    end
    spi_cs_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // In test mode the link clocks are clk and every reset is rst_n
  task automatic test_test_mode();
    test_name = "test mode";
    test_mode = 1'b1;
    ph_run = 1'b0;
    rx_soft_rst = 1'b1;
    solver_soft_rst = 1'b1;
    po_soft_rst = 1'b1;
    repeat (2) @(posedge clk);
    for (int n = 0; n < 40; n++) begin
      #($urandom_range(1, 9) * 0.97);
      if (ph_clk_int !== clk || spi_clk_int !== clk || clk_solver !== clk || clk_map !== clk)
        fail("K1 a clock is not clk in test mode");
      if (rst_clk_n !== rst_n || rst_ph_n !== rst_n || rst_rx_n !== rst_n || rst_solver_n !== rst_n ||
          rst_po_n !== rst_n || rst_spi_n !== rst_n || rst_spi_cs_n !== rst_n || rst_spi_hold_n !== rst_n)
        fail("K1 a reset does not follow rst_n in test mode");
      if (n == 20)
        rst_n = 1'b0;
      if (n == 30)
        rst_n = 1'b1;
    end
    test_mode = 1'b0;
    rx_soft_rst = 1'b0;
    solver_soft_rst = 1'b0;
    po_soft_rst = 1'b0;
    ph_run = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    test_resets();
    test_gates();
    test_tick();
    test_spi_resets();
    test_test_mode();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
