VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 12 ;
    - u_ram tinyram + FIXED ( 960 3780 ) N ;
    - u_core.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 21000 3780 ) N ;
    - u_core.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 21000 7560 ) FS ;
    - u_core.u_gate sg13g2_slgcp_1 + PLACED ( 36000 3780 ) N ;
    - u_core.u_gate_1 sg13g2_slgcp_1 + PLACED ( 36000 7560 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 41000 3780 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 43000 3780 ) N ;
    - u_core.tie_0 sg13g2_tiehi + PLACED ( 45000 3780 ) N ;
    - u_core.tie_2 sg13g2_tiehi + PLACED ( 45000 7560 ) FS ;
    - rebuffer5 sg13g2_buf_1 + PLACED ( 41000 7560 ) FS ;
    - input1 sg13g2_buf_1 + PLACED ( 43000 7560 ) FS ;
    - fanout7 sg13g2_buf_1 + PLACED ( 47000 3780 ) N ;
END COMPONENTS
END DESIGN
