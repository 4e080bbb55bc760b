module spc_chip(scan_en, scan_in, scan_out, d_rst);
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d_rst;
  wire scan_enable;
  wire clk_core;
  wire si0;
  wire si1;
  wire si2;
  wire \u_core.u_clk_rst.u_sync_rst_ph.stage1 ;
  wire \u_core.u_clk_rst.u_sync_rst_ph.q ;
  wire \u_core.u_ph_rx.u_sync_rd.stage1[0] ;
  wire \u_core.u_ph_rx.u_sync_rd.q[0] ;
  wire ph_run_q;
  wire req_seen_q;

  sg13g2_IOPadIn \u_pads.u_pad_n_scan_en  (
    .pad(scan_en),
    .p2c(scan_enable)
  );
  sg13g2_IOPadIn \u_pads.u_pad_n_scan_in0  (
    .pad(scan_in[0]),
    .p2c(si0)
  );
  sg13g2_IOPadIn \u_pads.u_pad_n_scan_in1  (
    .pad(scan_in[1]),
    .p2c(si1)
  );
  sg13g2_IOPadIn \u_pads.u_pad_n_scan_in2  (
    .pad(scan_in[2]),
    .p2c(si2)
  );
  sg13g2_sdfrbpq_1 \u_core.u_clk_rst.u_sync_rst_ph.stage1$_DFF_PP0_  (
    .Q(\u_core.u_clk_rst.u_sync_rst_ph.stage1 ),
    .CLK(clk_core),
    .D(d_rst),
    .SCD(si0),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_clk_rst.u_sync_rst_ph.q$_DFF_PP0_  (
    .Q(\u_core.u_clk_rst.u_sync_rst_ph.q ),
    .CLK(clk_core),
    .D(\u_core.u_clk_rst.u_sync_rst_ph.stage1 ),
    .SCD(\u_core.u_clk_rst.u_sync_rst_ph.stage1 ),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_ph_rx.u_sync_rd.stage1[0]$_DFF_PP0_  (
    .Q(\u_core.u_ph_rx.u_sync_rd.stage1[0] ),
    .CLK(clk_core),
    .D(d_rst),
    .SCD(si1),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_ph_rx.u_sync_rd.q[0]$_DFF_PP0_  (
    .Q(\u_core.u_ph_rx.u_sync_rd.q[0] ),
    .CLK(clk_core),
    .D(\u_core.u_ph_rx.u_sync_rd.stage1[0] ),
    .SCD(\u_core.u_ph_rx.u_sync_rd.stage1[0] ),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_clk_rst.ph_run$_DFF_PP0_  (
    .Q(ph_run_q),
    .CLK(clk_core),
    .D(\u_core.u_clk_rst.u_sync_rst_ph.q ),
    .SCD(si2),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_spi.req_seen$_DFF_PP0_  (
    .Q(req_seen_q),
    .CLK(clk_core),
    .D(\u_core.u_ph_rx.u_sync_rd.q[0] ),
    .SCD(ph_run_q),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out0  (
    .pad(scan_out[0]),
    .c2p(\u_core.u_clk_rst.u_sync_rst_ph.q )
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out1  (
    .pad(scan_out[1]),
    .c2p(\u_core.u_ph_rx.u_sync_rd.q[0] )
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out2  (
    .pad(scan_out[2]),
    .c2p(req_seen_q)
  );
endmodule
