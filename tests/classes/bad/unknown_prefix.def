VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 15120 ) ;
COMPONENTS 19 ;
    - u_ram tinyram + FIXED ( 960 3780 ) N ;
    - u_core.count\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 21000 3780 ) N ;
    - u_core.count\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 21000 7560 ) FS ;
    - u_core.u_gate sg13g2_slgcp_1 + PLACED ( 36000 3780 ) N ;
    - u_core.u_gate_1 sg13g2_slgcp_1 + PLACED ( 36000 7560 ) FS ;
    - u_core.u_gate_1_1 sg13g2_slgcp_1 + PLACED ( 31000 7560 ) FS ;
    - _10_ sg13g2_nand2_1 + PLACED ( 41000 3780 ) N ;
    - _11_ sg13g2_inv_1 + PLACED ( 43000 3780 ) N ;
    - u_core.tie_0 sg13g2_tiehi + PLACED ( 45000 3780 ) N ;
    - u_core.tie_2 sg13g2_tiehi + PLACED ( 45000 7560 ) FS ;
    - rebuffer5 sg13g2_buf_1 + PLACED ( 41000 7560 ) FS ;
    - input1 sg13g2_buf_1 + PLACED ( 43000 7560 ) FS ;
    - fanout7 sg13g2_buf_1 + PLACED ( 47000 3780 ) N ;
    - hold9 sg13g2_buf_1 + PLACED ( 47000 7560 ) FS ;
    - clkbuf_0_clk sg13g2_buf_1 + PLACED ( 31000 3780 ) N ;
    - remap3 sg13g2_nand2_1 + PLACED ( 33000 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 49000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_1 + PLACED ( 49000 7560 ) FS ;
    - resize12 sg13g2_buf_1 + PLACED ( 31000 7560 ) FS ;
END COMPONENTS
NETS 17 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) ;
    - clk_buf ( clkbuf_0_clk X ) ( u_core.u_gate CLK ) ( u_core.u_gate_1 CLK ) ( u_core.u_gate_1_1 CLK ) ;
    - gclk0 ( u_core.u_gate GCLK ) ( u_core.count\[0\]$_DFF_P_ CLK ) ;
    - gclk1 ( u_core.u_gate_1 GCLK ) ( u_core.count\[1\]$_DFF_P_ CLK ) ;
    - t0 ( u_core.tie_0 L_HI ) ( u_core.count\[0\]$_DFF_P_ SCE ) ( u_core.count\[1\]$_DFF_P_ SCE ) ;
    - t2 ( u_core.tie_2 L_HI ) ( u_core.u_gate SCE ) ( u_core.u_gate_1 SCE ) ( u_core.u_gate_1_1 SCE ) ;
    - in_a ( PIN in_a ) ( input1 A ) ;
    - n1 ( input1 X ) ( _10_ A ) ;
    - n2 ( _10_ Y ) ( rebuffer5 A ) ;
    - n3 ( rebuffer5 X ) ( _11_ A ) ( u_core.count\[0\]$_DFF_P_ D ) ;
    - n4 ( _11_ Y ) ( hold9 A ) ;
    - n5 ( hold9 X ) ( u_core.count\[1\]$_DFF_P_ D ) ;
    - n6 ( u_core.count\[0\]$_DFF_P_ Q ) ( fanout7 A ) ;
    - n7 ( fanout7 X ) ( _10_ B ) ( remap3 A ) ( ANTENNA_1 A ) ;
    - n8 ( remap3 Y ) ( u_core.u_gate GATE ) ( u_core.u_gate_1 GATE ) ( u_core.u_gate_1_1 GATE ) ;
    - n9 ( u_core.count\[1\]$_DFF_P_ Q ) ( remap3 B ) ( u_ram A ) ;
    - dout ( u_ram Q ) ( PIN dout ) ;
END NETS
END DESIGN
