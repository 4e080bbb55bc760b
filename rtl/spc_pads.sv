// Pad ring

module spc_pads (
  // Chip pins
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
  output wire [2:0] scan_out,
  // Core side
  output wire       core_clk,
  output wire       core_rst_n,
  output wire       core_sync,
  output wire       core_spi_sclk,
  output wire       core_spi_cs_n,
  output wire       core_spi_mosi,
  input  wire       core_spi_miso,
  input  wire       core_irq,
  output wire [7:0] core_ph_data,
  output wire       core_ph_clk,
  output wire       core_ph_frame,
  input  wire [7:0] core_po_data,
  input  wire       core_po_clk,
  input  wire       core_po_frame,
  output wire       core_test_mode,
  output wire       core_scan_en,
  output wire [2:0] core_scan_in,
  input  wire [2:0] core_scan_out
);

  // West: phase link inputs
  sg13g2_IOPadIn u_pad_w_ph_data0 (.pad(ph_data[0]), .p2c(core_ph_data[0]));
  sg13g2_IOPadIn u_pad_w_ph_data1 (.pad(ph_data[1]), .p2c(core_ph_data[1]));
  sg13g2_IOPadIn u_pad_w_ph_data2 (.pad(ph_data[2]), .p2c(core_ph_data[2]));
  sg13g2_IOPadIn u_pad_w_ph_data3 (.pad(ph_data[3]), .p2c(core_ph_data[3]));
  sg13g2_IOPadIn u_pad_w_ph_data4 (.pad(ph_data[4]), .p2c(core_ph_data[4]));
  sg13g2_IOPadIn u_pad_w_ph_data5 (.pad(ph_data[5]), .p2c(core_ph_data[5]));
  sg13g2_IOPadIn u_pad_w_ph_data6 (.pad(ph_data[6]), .p2c(core_ph_data[6]));
  sg13g2_IOPadIn u_pad_w_ph_data7 (.pad(ph_data[7]), .p2c(core_ph_data[7]));
  sg13g2_IOPadIn u_pad_w_ph_clk (.pad(ph_clk), .p2c(core_ph_clk));
  sg13g2_IOPadIn u_pad_w_ph_frame (.pad(ph_frame), .p2c(core_ph_frame));

  // East: position link outputs on the stronger driver
  sg13g2_IOPadOut30mA u_pad_e_po_data0 (.pad(po_data[0]), .c2p(core_po_data[0]));
  sg13g2_IOPadOut30mA u_pad_e_po_data1 (.pad(po_data[1]), .c2p(core_po_data[1]));
  sg13g2_IOPadOut30mA u_pad_e_po_data2 (.pad(po_data[2]), .c2p(core_po_data[2]));
  sg13g2_IOPadOut30mA u_pad_e_po_data3 (.pad(po_data[3]), .c2p(core_po_data[3]));
  sg13g2_IOPadOut30mA u_pad_e_po_data4 (.pad(po_data[4]), .c2p(core_po_data[4]));
  sg13g2_IOPadOut30mA u_pad_e_po_data5 (.pad(po_data[5]), .c2p(core_po_data[5]));
  sg13g2_IOPadOut30mA u_pad_e_po_data6 (.pad(po_data[6]), .c2p(core_po_data[6]));
  sg13g2_IOPadOut30mA u_pad_e_po_data7 (.pad(po_data[7]), .c2p(core_po_data[7]));
  sg13g2_IOPadOut30mA u_pad_e_po_clk (.pad(po_clk), .c2p(core_po_clk));
  sg13g2_IOPadOut30mA u_pad_e_po_frame (.pad(po_frame), .c2p(core_po_frame));

  // South: clock, reset, sync, interrupt and SPI
  sg13g2_IOPadIn u_pad_s_clk (.pad(clk), .p2c(core_clk));
  sg13g2_IOPadIn u_pad_s_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_s_sync (.pad(sync), .p2c(core_sync));
  sg13g2_IOPadIn u_pad_s_spi_sclk (.pad(spi_sclk), .p2c(core_spi_sclk));
  sg13g2_IOPadIn u_pad_s_spi_cs_n (.pad(spi_cs_n), .p2c(core_spi_cs_n));
  sg13g2_IOPadIn u_pad_s_spi_mosi (.pad(spi_mosi), .p2c(core_spi_mosi));
  sg13g2_IOPadOut16mA u_pad_s_spi_miso (.pad(spi_miso), .c2p(core_spi_miso));
  sg13g2_IOPadOut16mA u_pad_s_irq (.pad(irq), .c2p(core_irq));

  // North: test and scan
  sg13g2_IOPadIn u_pad_n_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_n_scan_en (.pad(scan_en), .p2c(core_scan_en));
  sg13g2_IOPadIn u_pad_n_scan_in0 (.pad(scan_in[0]), .p2c(core_scan_in[0]));
  sg13g2_IOPadIn u_pad_n_scan_in1 (.pad(scan_in[1]), .p2c(core_scan_in[1]));
  sg13g2_IOPadIn u_pad_n_scan_in2 (.pad(scan_in[2]), .p2c(core_scan_in[2]));
  sg13g2_IOPadOut16mA u_pad_n_scan_out0 (.pad(scan_out[0]), .c2p(core_scan_out[0]));
  sg13g2_IOPadOut16mA u_pad_n_scan_out1 (.pad(scan_out[1]), .c2p(core_scan_out[1]));
  sg13g2_IOPadOut16mA u_pad_n_scan_out2 (.pad(scan_out[2]), .c2p(core_scan_out[2]));

  // Supplies, four or more a side
  (* keep *) sg13g2_IOPadVdd u_pad_w_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_w_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_w_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_w_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_e_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_e_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_e_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_e_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_s_vdd1 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss0 ();
  (* keep *) sg13g2_IOPadVss u_pad_s_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_s_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_s_iovss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_n_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_n_vss0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_n_iovdd1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_n_iovss1 ();

endmodule
