VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_order_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 10 ;
    - u_pads.u_pad_n_scan_out1 sg13g2_IOPadOut4mA + FIXED ( 200000 330000 ) FS ;
    - u_core.u_clk_rst.u_sync_rst_ph.stage1$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;
    - u_core.u_clk_rst.u_sync_rst_ph.q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 150000 ) N ;
    - u_core.u_clk_rst.u_sync_rst_ph.stage1$_DFF_PP0__2570 sg13g2_tiehi + PLACED ( 170000 150000 ) N ;
    - u_core.u_ph_rx.u_sync_rd.stage1\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 160000 ) N ;
    - u_core.u_ph_rx.u_sync_rd.q\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 160000 ) N ;
    - u_core.u_ph_rx.u_sync_rd.stage1\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 170000 ) N ;
    - u_core.u_ph_rx.u_sync_rd.q\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 170000 ) N ;
    - u_core.u_clk_rst.ph_run$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 170000 170000 ) N ;
    - scan_lockup_2 sg13g2_dllrq_1 + PLACED ( 160000 150000 ) N ;
END COMPONENTS
NETS 6 ;
    - u_core.u_clk_rst.u_sync_rst_ph.stage1 ( u_core.u_clk_rst.u_sync_rst_ph.q$_DFF_PP0_ D ) ( u_core.u_clk_rst.u_sync_rst_ph.stage1$_DFF_PP0_ Q )
      ( u_core.u_clk_rst.u_sync_rst_ph.q$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_core.u_clk_rst.u_sync_rst_ph.q ( u_core.u_clk_rst.u_sync_rst_ph.q$_DFF_PP0_ Q ) ( scan_lockup_2 D ) + USE SIGNAL ;
    - scan_lockup_out_2 ( scan_lockup_2 Q ) ( u_core.u_ph_rx.u_sync_rd.stage1\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_core.u_ph_rx.u_sync_rd.stage1\[0\] ( u_core.u_ph_rx.u_sync_rd.stage1\[0\]$_DFF_PP0_ Q ) ( u_core.u_ph_rx.u_sync_rd.q\[0\]$_DFF_PP0_ D ) ( u_core.u_ph_rx.u_sync_rd.q\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - u_core.u_ph_rx.u_sync_rd.stage1\[1\] ( u_core.u_ph_rx.u_sync_rd.stage1\[1\]$_DFF_PP0_ Q ) ( u_core.u_ph_rx.u_sync_rd.q\[1\]$_DFF_PP0_ D ) + USE SIGNAL ;
    - u_core.u_ph_rx.u_sync_rd.q\[1\] ( u_core.u_ph_rx.u_sync_rd.q\[1\]$_DFF_PP0_ Q ) ( u_pads.u_pad_n_scan_out1 c2p ) + USE SIGNAL ;
END NETS
END DESIGN
