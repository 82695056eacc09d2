library (tiny) {
  time_unit : "1ns" ;
  cell (sg13g2_buf_1) {
    area : 7 ;
    pin (A) { direction : input ; }
    pin (X) { direction : output ; function : "A" ; }
  }
  cell (sg13g2_inv_1) {
    area : 5 ;
    pin (A) { direction : input ; }
    pin (Y) { direction : output ; function : "!A" ; }
  }
  cell (sg13g2_nand2_1) {
    area : 7.5 ;
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) { direction : output ; function : "!(A&B)" ; }
  }
  cell (sg13g2_dfrbpq_1) {
    area : 49 ;
    ff (IQ, IQN) { clocked_on : "CLK" ; next_state : "D" ; clear : "!RESET_B" ; }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (RESET_B) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
  cell (sg13g2_slgcp_1) {
    area : 31 ;
    clock_gating_integrated_cell : "latch_posedge_precontrol" ;
    pin (CLK) { direction : input ; clock : true ; }
    pin (GATE) { direction : input ; }
    pin (SCE) { direction : input ; }
    pin (GCLK) { direction : output ; }
  }
  cell (sg13g2_tielo) {
    area : 5.25 ;
    pin (L_LO) { direction : output ; function : "0" ; }
  }
  cell (sg13g2_decap_4) {
    area : 7 ;
  }
}
