# SRAM placement

# The I sums SRAM lies along the north (outer) edge in R0, so its pins on the
# macro's bottom edge face the core. The Q sums SRAM lies along the south
# (inner) edge mirrored (MX), pins facing north, west of the pin cluster. Both
# are flush with the west edge of the core, so no sliver of rows is left
# beside them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc find_macro {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  $inst setPlacementStatus FIRM
  puts "macro placement: [$inst getName] at [$inst getLocation] $orient"
}

set sums_i [find_macro $block "u_sums_i.*"]
set sums_q [find_macro $block "u_sums_q.*"]
set height [[$sums_i getMaster] getHeight]

# Place the I SRAM at the north-west corner, the Q SRAM at the south-west
place_fixed $sums_i [$core xMin] [expr {[$core yMax] - $height}] R0
place_fixed $sums_q [$core xMin] [$core yMin] MX

source $::env(PROJECT_DIR)/flow/common/sram_channels.tcl
