# Routed top that breaks the floorplan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN burwell_acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3276960 2000000 ) ;
COMPONENTS 5 ;
    - u_corr0 acq_corr + FIXED ( 40320 1041460 ) N ;
    - u_corr1 acq_corr + FIXED ( 1518600 1041460 ) FN ;
    - u_corr2 acq_corr + FIXED ( 340320 40000 ) FS ;
    - u_corr3 acq_corr + FIXED ( 1803360 40000 ) N ;
    - stray_buffer sg13g2_buf_1 + PLACED ( 3100000 1800000 ) N ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 1000000 1000000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 1060000 1000000 ) N ;
    - cfg_valid + NET cfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( 0 -100 ) ( 200 100 )
        + PLACED ( 3276760 1800000 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1000000 40000 ) ( 1000000 1960000 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 1060000 40000 ) ( 1060000 1960000 ) ;
END SPECIALNETS
NETS 2 ;
    - cfg_valid ( PIN cfg_valid ) ( stray_buffer A ) + USE SIGNAL
      + ROUTED Metal3 ( 3276760 1800000 ) ( 3000000 * )
      NEW Metal3 ( 3000000 1800000 ) Via3_YX
      NEW Metal4 ( 3000000 1800000 ) ( * 1600000 ) ;
    - long_hop ( stray_buffer X ) + USE SIGNAL
      + ROUTED TopMetal2 ( 1000000 1500000 ) ( 2000000 * ) ;
END NETS
END DESIGN
