VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 5000 5000 ) ( 95000 5000 )
      NEW TopMetal1 10000 + SHAPE RING ( 5000 0 ) ( 5000 100000 )
      + SHIELDNET VSS
      NEW TopMetal1 0 + SHAPE RING ( 5000 5000 ) via6_7_10000_10000_5_5_1960_1960
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 10000 20000 ) ( 90000 20000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE RING ( 20000 20000 ) ( 80000 20000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 30000 20000 ) ( 30000 80000 ) ;
END SPECIALNETS
END DESIGN
