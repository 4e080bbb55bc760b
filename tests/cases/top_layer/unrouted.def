VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_layer_unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
TRACKS X 2000 DO 100 STEP 4000 LAYER TopMetal2 ;
VIAS 2 ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via6_7_2200_2200_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 650 500 500 650  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER Metal2 WIDTH 200 SPACING 560
      + LAYER TopMetal1 WIDTH 1640 SPACING 1640
    ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_pads.u_pad_s_clk sg13g2_IOPadIn + FIXED ( 100000 0 ) N ;
    - u_core.sample_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 150000 150000 ) N ;
    - u_core.hold_q$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 160000 150000 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 140000 140000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 50000 350000 ) N ;
    - clk + NET clk + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 100000 50000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 120000 100000 ) ( 120000 300000 )
      NEW TopMetal2 2200 + SHAPE STRIPE ( 100000 200000 ) ( 300000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 120000 200000 ) via6_7_2200_2200_1_1_1960_1960
      NEW Metal5 0 + SHAPE STRIPE ( 120000 150000 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 2200 + SHAPE STRIPE ( 100000 150000 ) ( 300000 150000 ) ;
    - clk ( PIN clk ) ( u_pads.u_pad_s_clk pad ) + USE CLOCK ;
END SPECIALNETS
NETS 2 ;
    - clk_core ( u_pads.u_pad_s_clk p2c ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - u_core.sample_q ( u_core.sample_q$_DFF_PP0_ Q ) ( u_core.hold_q$_DFF_PP0_ D ) + USE SIGNAL ;
END NETS
END DESIGN
