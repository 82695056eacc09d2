# Clock roots

# Give the nets after the test muxes their RTL names, so that the tree is
# built from these roots alone. The clock mux's enable stages then stay
# clocked straight from clk_fast_root and clk_safe_root. A tree balanced with
# clk_core would delay them by most of the low phase, in which each enable
# must change for the mux to switch without a glitch.
set block [ord::get_db_block]
foreach {mux root} {u_scan_mux_core clk_core_root u_scan_mux_samp clk_samp_root u_scan_mux_sys clk_sys_root} {
  set gate [$block findInst $mux.u_gate_out]
  if {$gate eq "NULL"} {
    error "clock roots: no gate $mux.u_gate_out"
  }
  set net [[$gate findITerm Y] getNet]
  if {[$net getName] ne $root} {
    $net rename $root
  }
  puts "clock roots: $root from $mux.u_gate_out"
}
