// Chip top level

module spc_chip #(
  parameter int LANES = 2
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       sync,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire [7:0] ph_data,
  input  wire       ph_clk,
  input  wire       ph_frame,
  output wire [7:0] po_data,
  output wire       po_clk,
  output wire       po_frame,
  input  wire       test_mode,
  input  wire       scan_en,
  input  wire [2:0] scan_in,
  output wire [2:0] scan_out
);

  wire       core_clk;
  wire       core_rst_n;
  wire       core_sync;
  wire       core_spi_sclk;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_irq;
  wire [7:0] core_ph_data;
  wire       core_ph_clk;
  wire       core_ph_frame;
  wire [7:0] core_po_data;
  wire       core_po_clk;
  wire       core_po_frame;
  wire       core_test_mode;
  wire       core_scan_en;
  wire [2:0] core_scan_in;
  wire [2:0] core_scan_out;

  spc_pads u_pads (
    .clk            (clk),
    .rst_n          (rst_n),
    .sync           (sync),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .irq            (irq),
    .ph_data        (ph_data),
    .ph_clk         (ph_clk),
    .ph_frame       (ph_frame),
    .po_data        (po_data),
    .po_clk         (po_clk),
    .po_frame       (po_frame),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .core_sync      (core_sync),
    .core_spi_sclk  (core_spi_sclk),
    .core_spi_cs_n  (core_spi_cs_n),
    .core_spi_mosi  (core_spi_mosi),
    .core_spi_miso  (core_spi_miso),
    .core_irq       (core_irq),
    .core_ph_data   (core_ph_data),
    .core_ph_clk    (core_ph_clk),
    .core_ph_frame  (core_ph_frame),
    .core_po_data   (core_po_data),
    .core_po_clk    (core_po_clk),
    .core_po_frame  (core_po_frame),
    .core_test_mode (core_test_mode),
    .core_scan_en   (core_scan_en),
    .core_scan_in   (core_scan_in),
    .core_scan_out  (core_scan_out)
  );

  spc_core #(
    .LANES (LANES)
  ) u_core (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .sync      (core_sync),
    .spi_sclk  (core_spi_sclk),
    .spi_cs_n  (core_spi_cs_n),
    .spi_mosi  (core_spi_mosi),
    .spi_miso  (core_spi_miso),
    .irq       (core_irq),
    .ph_data   (core_ph_data),
    .ph_clk    (core_ph_clk),
    .ph_frame  (core_ph_frame),
    .po_data   (core_po_data),
    .po_clk    (core_po_clk),
    .po_frame  (core_po_frame),
    .test_mode (core_test_mode),
    .scan_en   (core_scan_en),
    .scan_in   (core_scan_in),
    .scan_out  (core_scan_out)
  );

endmodule
