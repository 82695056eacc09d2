# SRAM read register order

# Give each SRAM's read registers the places that global placement found for
# them, in the order of their data pins along the SRAM's edge, so that every
# read data wire is short. The registers are alike, so the set of places
# stays the same and legalizing moves them little.
set block [ord::get_db_block]
foreach sram [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [$net getITerms] {
      if {[$load getInst] ne $sram && [$load isInputSignal]} {
        lappend registers [list $pin_x [$load getInst]]
      }
    }
  }
  set places {}
  foreach register $registers {
    lappend places [[lindex $register 1] getLocation]
  }
  set places [lsort -integer -index 0 $places]
  set moved 0
  foreach register [lsort -integer -index 0 $registers] place $places {
    set inst [lindex $register 1]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr moved
    }
  }
  puts "SRAM order: [$sram getName], [llength $registers] read registers, $moved moved"
}
