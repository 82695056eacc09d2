VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - u_ram tinyram ;
    - u_core.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_core.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_core.u_gate sg13g2_slgcp_1 ;
    - _10_ sg13g2_nand2_1 ;
    - _11_ sg13g2_inv_1 ;
END COMPONENTS
END DESIGN
