library (tiny) {
  cell (sg13g2_buf_1) {
    pin (A) { direction : input ; }
    pin (X) { direction : output ; function : "A" ; }
  }
  cell (sg13g2_inv_1) {
    pin (A) { direction : input ; }
    pin (Y) { direction : output ; function : "!A" ; }
  }
  cell (sg13g2_nand2_1) {
    pin (A) { direction : input ; }
    pin (B) { direction : input ; }
    pin (Y) { direction : output ; function : "!(A&B)" ; }
  }
  cell (sg13g2_sdfrbpq_1) {
    ff (IQ, IQN) { clocked_on : "CLK" ; next_state : "(SCE&D)|(!SCE&D)" ; }
    test_cell () {
      ff (IQ, IQN) { clocked_on : "CLK" ; next_state : "D" ; }
    }
    pin (CLK) { direction : input ; clock : true ; }
    pin (D) { direction : input ; }
    pin (SCE) { direction : input ; }
    pin (Q) { direction : output ; function : "IQ" ; }
  }
  cell (sg13g2_tiehi) {
    pin (L_HI) { direction : output ; function : "1" ; }
  }
  cell (sg13g2_slgcp_1) {
    pin (CLK) { direction : input ; clock : true ; }
    pin (GATE) { direction : input ; }
    pin (SCE) { direction : input ; }
    pin (GCLK) { direction : output ; }
  }
  cell (sg13g2_antennanp) {
    pin (A) { direction : input ; }
  }
  cell (tinyram) {
    memory () { type : ram ; }
    pin (A) { direction : input ; }
    pin (Q) { direction : output ; }
  }
}
