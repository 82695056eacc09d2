# Routed partition that breaks the floorplan targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1433280 918540 ) ;
COMPONENTS 2 ;
    - u_sums_i.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 3780 ) N ;
    - u_sums_q.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 795980 ) FS ;
END COMPONENTS
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -2500 -2500 ) ( 2500 2500 )
        + FIXED ( 700000 459270 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -2000 -2000 ) ( 2000 2000 )
        + FIXED ( 760000 459270 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -820 0 ) ( 820 1640 )
        + PLACED ( 1300000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 5000 + SHAPE STRIPE ( 4800 459270 ) ( 1428480 459270 )
      NEW Metal4 2000 + SHAPE STRIPE ( 700000 3780 ) ( 700000 914760 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 760000 3780 ) ( 760000 914760 ) ;
END SPECIALNETS
NETS 1 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL
      + ROUTED TopMetal1 ( 1300000 820 ) ( * 400000 )
      NEW Metal5 ( 1300000 400000 ) TopVia1EWNS
      NEW Metal5 ( 1300000 400000 ) ( 1200000 * ) ;
END NETS
END DESIGN
