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
  wire \u_core.u_spi.u_sync_ack.stage1 ;
  wire \u_core.u_spi.u_sync_ack.q ;
  wire scan_lockup_out_2;
  wire scan_lockup_high_2;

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
    .SCD(scan_lockup_out_2),
    .SCE(scan_enable),
    .RESET_B(\u_core.u_clk_rst.u_sync_rst_ph.stage1 )
  );
  sg13g2_tiehi scan_lockup_tie_2 (
    .L_HI(scan_lockup_high_2)
  );
  sg13g2_dllrq_1 scan_lockup_2 (
    .Q(scan_lockup_out_2),
    .D(\u_core.u_clk_rst.u_sync_rst_ph.stage1 ),
    .GATE_N(clk_core),
    .RESET_B(scan_lockup_high_2)
  );
  sg13g2_sdfrbpq_1 \u_core.u_ph_rx.u_sync_rd.stage1[0]$_DFF_PP0_  (
    .Q(\u_core.u_ph_rx.u_sync_rd.stage1[0] ),
    .CLK(clk_core),
    .D(d_rst),
    .SCD(\u_core.u_ph_rx.u_sync_rd.q[0] ),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_ph_rx.u_sync_rd.q[0]$_DFF_PP0_  (
    .Q(\u_core.u_ph_rx.u_sync_rd.q[0] ),
    .CLK(clk_core),
    .D(\u_core.u_ph_rx.u_sync_rd.stage1[0] ),
    .SCD(si1),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_spi.u_sync_ack.stage1$_DFF_PN0_  (
    .Q(\u_core.u_spi.u_sync_ack.stage1 ),
    .CLK(clk_core),
    .D(d_rst),
    .SCD(si2),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_sdfrbpq_1 \u_core.u_spi.u_sync_ack.q$_DFF_PN0_  (
    .Q(\u_core.u_spi.u_sync_ack.q ),
    .CLK(clk_core),
    .D(\u_core.u_ph_rx.u_sync_rd.q[0] ),
    .SCD(\u_core.u_spi.u_sync_ack.stage1 ),
    .SCE(scan_enable),
    .RESET_B(d_rst)
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out0  (
    .pad(scan_out[0]),
    .c2p(\u_core.u_clk_rst.u_sync_rst_ph.q )
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out1  (
    .pad(scan_out[1]),
    .c2p(\u_core.u_ph_rx.u_sync_rd.stage1[0] )
  );
  sg13g2_IOPadOut4mA \u_pads.u_pad_n_scan_out2  (
    .pad(scan_out[2]),
    .c2p(\u_core.u_spi.u_sync_ack.q )
  );
endmodule
