# Partition floorplan that breaks the targets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq_corr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1433280 918540 ) ;
COMPONENTS 5 ;
    - u_sums_i.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 3780 ) N ;
    - u_sums_q.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 795980 ) FS ;
    - chain_first sg13g2_sdfrbpq_1 + PLACED ( 900000 400000 ) N ;
    - chain_last sg13g2_sdfrbpq_1 + PLACED ( 920000 400000 ) N ;
    - near_sram sg13g2_inv_1 + PLACED ( 400000 130000 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 )
        + FIXED ( 700000 459270 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 1300000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( 0 -100 ) ( 200 100 )
        + PLACED ( 0 400000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 1350000 0 ) N ;
END PINS
NETS 4 ;
    - clk_core ( PIN clk_core ) ( chain_first CLK ) ( chain_last CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain_first SCD ) + USE SIGNAL ;
    - first_q ( chain_first Q ) ( chain_last SCD ) ( near_sram A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
