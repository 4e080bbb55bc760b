VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_order_lone_stage ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - u_core.u_spi.u_sync_req.stage1$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;
    - u_core.u_spi.req_seen$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 150000 ) N ;
END COMPONENTS
NETS 1 ;
    - u_core.u_spi.u_sync_req.stage1 ( u_core.u_spi.u_sync_req.stage1$_DFF_PP0_ Q ) ( u_core.u_spi.req_seen$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
