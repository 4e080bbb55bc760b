VERSION 5.8 ;
DESIGN decap_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 11040 7560 ) ;
COMPONENTS 6 ;
    - eco2_decap_0 sg13g2_decap_8 + FIRM ( 0 0 ) N ;
    - eco2_decap_1 sg13g2_decap_8 + FIRM ( 1920 3780 ) FS ;
    - eco2_decap_2 sg13g2_decap_8
      + FIRM ( 5280 3780 ) FS ;
    - eco2_decap_3 sg13g2_decap_16 + FIRM ( 9120 0 ) N ;
    - u_inv sg13g2_inv_1 + PLACED ( 7680 0 ) N ;
    - FILL_B sg13g2_fill_8 + PLACED ( 3840 0 ) N ;
END COMPONENTS
END DESIGN
