VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN decap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11040 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 23 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 23 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - FILL_A sg13g2_fill_8 + PLACED ( 0 0 ) N ;
    - FILL_B sg13g2_fill_8 + PLACED ( 3840 0 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 7680 0 ) N ;
    - FILL_C sg13g2_fill_4 + PLACED ( 9120 0 ) N ;
    - FILL_D sg13g2_fill_8 + PLACED ( 0 3780 ) FS ;
    - FILL_E sg13g2_fill_8 + PLACED ( 3840 3780 ) FS ;
    - FILL_F sg13g2_fill_4 + PLACED ( 7680 3780 ) FS ;
END COMPONENTS
NETS 2 ;
    - over_fill ( u_inv A ) + USE SIGNAL
      + ROUTED Metal2 ( 1500 5680 ) ( 8160 * )
      NEW Metal2 ( 8160 5680 ) ( * 1900 )
      NEW Metal1 ( 8160 1900 ) Via1_YY
      NEW Metal1 ( 1500 5680 ) Via1_YY ;
    - clear ( u_inv Y ) + USE SIGNAL
      + ROUTED Metal3 ( 100 7000 ) ( 10000 * ) ;
END NETS
END DESIGN
