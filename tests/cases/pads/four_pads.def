VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN four_pads ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 9 ;
    - IO_BOND_u_pad_e_b_out bondpad_70x70 + FIXED ( 860000 405000 ) W ;
    - IO_BOND_u_pad_n_iovss0 bondpad_70x70 + FIXED ( 405000 860000 ) FS ;
    - IO_BOND_u_pad_s_vdd0 bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_u_pad_w_a_in bondpad_70x70 + FIXED ( 70000 405000 ) FW ;
    - IO_CORNER_SOUTH_WEST_INST sg13g2_Corner + FIXED ( 140000 140000 ) N ;
    - u_pad_e_b_out sg13g2_IOPadOut16mA + FIXED ( 680000 400000 ) W ;
    - u_pad_n_iovss0 sg13g2_IOPadIOVss + FIXED ( 400000 680000 ) FS ;
    - u_pad_s_vdd0 sg13g2_IOPadVdd + FIXED ( 400000 140000 ) N ;
    - u_pad_w_a_in sg13g2_IOPadIn
      + FIXED ( 140000 400000 ) FW ;
END COMPONENTS
PINS 4 ;
    - IOVSS + NET IOVSS + SPECIAL + DIRECTION INPUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 440000 895000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 440000 105000 ) N ;
    - a_in + NET a_in + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 105000 440000 ) N ;
    - b_out + NET b_out + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 895000 440000 ) N ;
END PINS
SPECIALNETS 4 ;
    - IOVSS ( PIN IOVSS ) ( * iovss ) ( IO_BOND_u_pad_n_iovss0 pad ) + USE GROUND ;
    - VDD ( PIN VDD ) ( * vdd ) ( IO_BOND_u_pad_s_vdd0 pad ) + USE POWER ;
    - a_in ( PIN a_in ) ( u_pad_w_a_in pad ) ( IO_BOND_u_pad_w_a_in pad ) + USE SIGNAL ;
    - b_out ( PIN b_out ) ( u_pad_e_b_out pad ) ( IO_BOND_u_pad_e_b_out pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 2 ;
    - core_a ( u_pad_w_a_in p2c ) ( u_buf A )
      + ROUTED Metal2 ( 150000 420000 ) ( 300000 * ) ;
    - core_b ( u_pad_e_b_out c2p ) ( u_buf X ) + USE SIGNAL
      + ROUTED Metal2 ( 670000 420000 ) ( 300000 * ) ;
END NETS
END DESIGN
