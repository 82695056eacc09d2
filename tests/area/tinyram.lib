library (tinyram) {
  cell ("tinyram") {
    area : 1000 ;
    memory () { type : ram ; address_width : 1 ; word_width : 2 ; }
    pin (A_CLK) { direction : input ; clock : true ; }
    pin (A_ADDR) { direction : input ; }
    pin (A_BIST_EN) { direction : input ; }
    bus (A_DIN) { bus_type : word ; direction : input ; }
    bus (A_DOUT) { bus_type : word ; direction : output ; }
  }
}
