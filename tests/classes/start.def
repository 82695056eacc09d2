VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 15120 ) ;
ROW ROW_0 CoreSite 960 3780 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 7560 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_ram tinyram ;
    - u_core.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_core.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_core.u_gate sg13g2_slgcp_1 ;
    - _10_ sg13g2_nand2_1 ;
    - _11_ sg13g2_inv_1 ;
    - u_core.tie_0 sg13g2_tiehi ;
    - u_core.tie_1 sg13g2_tiehi ;
    - u_core.tie_2 sg13g2_tiehi ;
END COMPONENTS
NETS 4 ;
    - t0 ( u_core.tie_0 L_HI ) ( u_core.count\[0\]$_DFF_P_ SCE ) ;
    - t1 ( u_core.tie_1 L_HI ) ( u_core.count\[1\]$_DFF_P_ SCE ) ;
    - t2 ( u_core.tie_2 L_HI ) ( u_core.u_gate SCE ) ;
    - n2 ( _10_ Y ) ( _11_ A ) ( u_core.count\[0\]$_DFF_P_ D ) ;
END NETS
END DESIGN
