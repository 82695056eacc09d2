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

# Buffer clk_core_root beside the mux
# The core mux's nand2_1 cannot drive the wire to the tree's root buffer at
# the centre of the sinks without stretching its rise against its fall past
# the duty budget. One buffer beside the gate takes that wire, and the tree
# is built from its output net.
set core_gate [$block findInst u_scan_mux_core.u_gate_out]
set dbu [$block getDbUnitsPerMicron]
lassign [$core_gate getLocation] gate_x gate_y
set root_buffer [insert_buffer -buffer_cell [get_lib_cells sg13g2_buf_4] -net [get_nets clk_core_root] \
  -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
  -buffer_name clk_core_root_buffer -net_name clk_core_tree]

# Give the buffer and both its nets fixed names, which the tool suffixes
set buffer_inst [$block findInst [get_full_name $root_buffer]]
$buffer_inst rename clk_core_root_buffer
[[$buffer_inst findITerm X] getNet] rename clk_core_tree
[[$buffer_inst findITerm A] getNet] rename clk_core_root

# Put the buffer one row above the gate, its A pin over the gate's Y pin,
# so that the last stage wire is as short as the others in the column
lassign [[$core_gate findITerm Y] getAvgXY] found pin_x pin_y
set input_box [[[$buffer_inst getMaster] findMTerm A] getBBox]
set row_height [[$core_gate getMaster] getHeight]
$buffer_inst setLocation [expr {$pin_x - ([$input_box xMin] + [$input_box xMax]) / 2}] [expr {$gate_y + $row_height}]

# Put the lockup latch ahead of the clock mux's enable flops in the fast test
# mux's row. The tree builder gives each of the flops and this latch its own
# copy of their clock inverter, placed at its sink, and each copy loads
# u_scan_mux_fast.u_gate_out.
set flop_pattern [lindex $::env(SCAN_GROUP) 0]
set latch NULL
foreach inst [$block getInsts] {
  if {[string match $flop_pattern [$inst getName]]} {
    foreach iterm [[[$inst findITerm SCD] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set latch [$iterm getInst]
      }
    }
  }
}
if {$latch eq "NULL" || [[$latch getMaster] getName] ne $::env(SCAN_LOCKUP_CELL)} {
  error "clock roots: no lockup latch drives the scan input of $flop_pattern"
}
set beside [[$block findInst u_scan_mux_fast.u_gate_scan] getBBox]
$latch setLocation [$beside xMax] [$beside yMin]
puts "clock roots: [$latch getName] beside u_scan_mux_fast.u_gate_scan"

# Give the fast gate's enable pin a net of its own
# The SDC holds that pin by case analysis in each mode. On the net that also
# feeds the safe side's synchronizer, the crossing search takes the constant
# for the whole net and finds none of the handshake's crossings.
set fast_gate [$block findInst u_clock_mux.u_gate_fast]
lassign [$fast_gate getLocation] enable_x enable_y
set enable_buffer [insert_buffer -buffer_cell [get_lib_cells sg13g2_buf_1] \
  -load_pins [get_pins u_clock_mux.u_gate_fast/B] \
  -location [list [expr {double($enable_x) / $dbu}] [expr {double($enable_y) / $dbu}]] \
  -buffer_name u_clock_mux.fast_enable_buffer -net_name u_clock_mux.fast_enable_gate]
set enable_inst [$block findInst [get_full_name $enable_buffer]]
$enable_inst rename u_clock_mux.fast_enable_buffer
puts "clock roots: u_clock_mux.u_gate_fast/B behind [$enable_inst getName]"

# Keep the buffers with the muxes and out of repair
[$block findGroup clock_muxes] addInst $buffer_inst
[$block findGroup clock_muxes] addInst $enable_inst
$buffer_inst setDoNotTouch 1
$enable_inst setDoNotTouch 1

# Delay scan_clk on the scan legs of the test muxes whose trees are short
# In scan_shift every root takes scan_clk, and nothing balances the roots'
# trees against each other. clk_sys's and clk_samp's trees are shallower than
# clk_core's, so their registers take scan_clk earlier, and every scan
# capture path from them into clk_core, and every scan output from clk_sys,
# needs hold buffers. A delay cell ahead of the mux's scan gate moves the
# whole tree in scan mode alone: functional clocks do not pass that gate.
# Each cell is sized from the measured offsets at the fast and the slow
# corner, where a delay cell slows about as much as the trees do.
foreach {mux cell} $::env(SCAN_LEG_DELAYS) {
  set gate [$block findInst $mux.u_gate_scan]
  if {$gate eq "NULL"} {
    error "scan leg delay: no gate $mux.u_gate_scan"
  }
  lassign [$gate getLocation] leg_x leg_y
  set delay [insert_buffer -buffer_cell [get_lib_cells $cell] -load_pins [get_pins $mux.u_gate_scan/A] \
    -location [list [expr {double($leg_x) / $dbu}] [expr {double($leg_y) / $dbu}]] \
    -buffer_name $mux.scan_delay -net_name $mux.scan_clk_delayed]
  set delay_inst [$block findInst [get_full_name $delay]]
  $delay_inst rename $mux.scan_delay
  [[$delay_inst findITerm X] getNet] rename $mux.scan_clk_delayed
  set region "no region"
  if {[$gate getGroup] ne "NULL"} {
    set region [[$gate getGroup] getName]
    [$gate getGroup] addInst $delay_inst
  }
  $delay_inst setDoNotTouch 1
  puts "scan leg delay: $cell ahead of $mux.u_gate_scan/A, in $region"
}
detailed_placement

# Report where the buffer landed
lassign [$buffer_inst getLocation] buffer_x buffer_y
puts [format "clock roots: clk_core_tree from %s at %.2f %.2f um, %.2f um from u_gate_out" \
  [$buffer_inst getName] [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}] \
  [expr {(abs($buffer_x - $gate_x) + abs($buffer_y - $gate_y)) / double($dbu)}]]

# Split the gate copies whose registers the legalizer pulled apart, such as
# the capture groups moved into the sample input strip, and repair the
# enables' fanout that the new copies add. The tree builder's own legalizing
# places the new copies.
set ::gate_recluster 1
source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl
estimate_parasitics -placement
repair_design
