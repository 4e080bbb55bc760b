// Clocks and resets

module clk_rst (
  input  logic clk,
  input  logic rst_n,
  input  logic ph_clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic rx_soft_rst,
  input  logic solver_soft_rst,
  input  logic po_soft_rst,
  input  logic seq_clk_req,
  input  logic map_load_req,
  input  logic cal_access_pending,
  input  logic map_clk_req,
  input  logic prof_access_pending,
  input  logic rx_clk_req,
  input  logic csr_clk_req,
  input  logic po_clk_req,
  output logic clk_aon,
  output logic clk_solver,
  output logic clk_map,
  output logic clk_rx,
  output logic clk_csr,
  output logic clk_po,
  output logic ph_clk_int,
  output logic spi_clk_int,
  output logic rst_clk_n,
  output logic rst_ph_n,
  output logic rst_rx_n,
  output logic rst_solver_n,
  output logic rst_po_n,
  output logic rst_spi_n,
  output logic rst_spi_cs_n,
  output logic rst_spi_hold_n,
  output logic rx_in_reset,
  output logic solver_in_reset,
  output logic po_tick
);

  logic       rst_sync_n;
  logic       rx_run;
  logic       ph_run;
  logic       solver_run;
  logic       po_run;
  logic       ph_ready;
  logic       rx_ready;
  logic [1:0] po_phase;

  // Pass clk through. The root buffer and tree are built in layout.
  assign clk_aon = clk;

  // Gate the solver and map branches at the root
  icg u_icg_solver (
    .clk     (clk),
    .en      (seq_clk_req | map_load_req | cal_access_pending),
    .test_en (test_mode),
    .gclk    (clk_solver)
  );

  icg u_icg_map (
    .clk     (clk),
    .en      (map_clk_req | prof_access_pending),
    .test_en (test_mode),
    .gclk    (clk_map)
  );

  // Gate the idle groups of the always-on branch at the root
  icg u_icg_rx (
    .clk     (clk),
    .en      (rx_clk_req),
    .test_en (test_mode),
    .gclk    (clk_rx)
  );

  icg u_icg_csr (
    .clk     (clk),
    .en      (csr_clk_req),
    .test_en (test_mode),
    .gclk    (clk_csr)
  );

  icg u_icg_po (
    .clk     (clk),
    .en      (po_clk_req),
    .test_en (test_mode),
    .gclk    (clk_po)
  );

  // Replace the link clocks by clk in test mode
  clk_mux u_mux_ph (
    .a   (ph_clk),
    .b   (clk),
    .sel (test_mode),
    .y   (ph_clk_int)
  );

  clk_mux u_mux_spi (
    .a   (spi_sclk),
    .b   (clk),
    .sel (test_mode),
    .y   (spi_clk_int)
  );

  // Release the chip reset on clk
  sync2 u_sync_rst (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

  assign rst_clk_n = test_mode ? rst_n : rst_sync_n;

  // Register the soft resets, so that each reset tree starts at a flop.
  // The receiver's ph_clk side gets a flop of its own, because its path
  // into ph_clk is a crossing and the clk side must not share it.
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      rx_run     <= 1'b0;
      ph_run     <= 1'b0;
      solver_run <= 1'b0;
      po_run     <= 1'b0;
    end else begin
      rx_run     <= ~rx_soft_rst;
      ph_run     <= ~rx_soft_rst;
      solver_run <= ~solver_soft_rst;
      po_run     <= ~po_soft_rst;
    end
  end

  assign rst_solver_n    = test_mode ? rst_n : solver_run;
  assign rst_po_n        = test_mode ? rst_n : po_run;
  assign solver_in_reset = ~solver_run;

  // Reset the receiver's ph_clk side at once and release it on ph_clk
  sync2 u_sync_rst_ph (
    .clk   (ph_clk_int),
    .rst_n (test_mode ? rst_n : ph_run),
    .d     (1'b1),
    .q     (ph_ready)
  );

  assign rst_ph_n = test_mode ? rst_n : ph_ready;

  // Hold the receiver's clk side until its ph_clk side is seen out of
  // reset. A stopped ph_clk keeps both sides in reset, so no stale FIFO
  // word can be read.
  sync2 u_sync_ph_ready (
    .clk   (clk),
    .rst_n (test_mode ? rst_n : rx_run),
    .d     (ph_ready),
    .q     (rx_ready)
  );

  assign rst_rx_n    = test_mode ? rst_n : rx_ready;
  assign rx_in_reset = ~rx_ready;

  // Reset the SPI transaction, its select flags and the held request
  assign rst_spi_n      = test_mode ? rst_n : (rst_n & ~spi_cs_n);
  assign rst_spi_cs_n   = test_mode ? rst_n : ~spi_cs_n;
  assign rst_spi_hold_n = rst_n;

  // Count the one-in-three phase of the position link
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n)
      po_phase <= 2'd0;
    else if (po_phase == 2'd2)
      po_phase <= 2'd0;
    else
      po_phase <= po_phase + 2'd1;
  end

  assign po_tick = po_phase == 2'd2;

endmodule
