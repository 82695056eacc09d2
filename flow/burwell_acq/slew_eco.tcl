# Slew ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# Find the pins whose extracted slew comes within the margin of the limit
# Sign-off extracts at maximum RC, 1.12 times the nominal capacitance, and
# the global route's estimate read the longest two-pin nets at less than half
# their extracted capacitance, so such a net passes every repair of the flow
# and breaks its limit at sign-off. Every pin of the kit has the same limit.
# The extraction reaches the timer only through a SPEF.
set bound [expr {$::env(SLEW_ECO_LIMIT) * (1.0 - $::env(SLEW_ECO_MARGIN) / 100.0)}]
proc over_bound {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/$stage.spef
  read_spef $::env(ECO_DIR)/$stage.spef
  set_max_transition $::bound [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew]} {
      lappend found $name $slew
    }
  }
  return $found
}

# Collect their nets
set nets {}
foreach {name slew} [over_bound before] {
  set net [$block findNet [get_full_name [get_nets -of_objects [get_pins $name]]]]
  if {[$net getSigType] ne "SIGNAL"} {
    error "slew ECO: $name is on [$net getName], a [$net getSigType] net"
  }
  if {[lsearch -exact $nets $net] < 0} {
    lappend nets $net
  }
  puts $report [format "before: %-30s %.3f ns, over %.3f ns" $name $slew $bound]
}
puts $report "nets to buffer: [llength $nets]"

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Find free sites nearest a point, outside every region, over fill alone
set regions {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend regions [box_of $boundary]
  }
}
set master [[ord::get_db] findMaster $::env(SLEW_ECO_BUFFER)]
set width [$master getWidth]
set taken {}
proc free_place {x y} {
  global block dbu width regions taken
  set reach [expr {60 * $dbu}]
  set area [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set cells $taken
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER" && [overlaps [box_of [$inst getBBox]] $area]} {
      lappend cells [box_of [$inst getBBox]]
    }
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] > $y + $reach || [$row_box yMax] < $y - $reach} {
      continue
    }
    set site [$row getSpacing]
    set start [expr {max([$row_box xMin], $x - $reach)}]
    set start [expr {[$row_box xMin] + ($start - [$row_box xMin] + $site - 1) / $site * $site}]
    for {set left $start} {$left + $width <= min([$row_box xMax], $x + $reach)} {incr left $site} {
      set box [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
      set distance [expr {abs($left + $width / 2 - $x) + abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach other [concat $cells $regions] {
        if {[overlaps $box $other]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $left [$row_box yMin] [$row getOrient] $box]
      }
    }
  }
  if {![llength $best]} {
    error "slew ECO: no free site within 60 um of [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  return [lrange $best 1 end]
}

# Keep every other cell where it is
set places {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set places [$inst getName] [$inst getLocation]
  }
}

# Take the fill out, and route only the changed nets again
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/common/global_route.tcl
global_route -start_incremental

# Put a buffer halfway between each driver and its loads' centre
set index 0
foreach net $nets {
  set sum_x 0
  set sum_y 0
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[$iterm isOutputSignal]} {
      set driver [list $pin_x $pin_y]
    } else {
      incr sum_x $pin_x
      incr sum_y $pin_y
      incr loads
    }
  }
  if {$driver eq "" || $loads == 0} {
    error "slew ECO: [$net getName] has no instance driver or no load"
  }
  set target_x [expr {([lindex $driver 0] + $sum_x / $loads) / 2}]
  set target_y [expr {([lindex $driver 1] + $sum_y / $loads) / 2}]
  lassign [free_place $target_x $target_y] x y orient box
  lappend taken $box
  set name_net [$net getName]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set name load_slew[expr {900000 + $index}]
  set buffer [insert_buffer -buffer_cell [get_lib_cells $::env(SLEW_ECO_BUFFER)] -net [get_nets $name_net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net]

  # Give the buffer and its output net fixed names, which the tool suffixes
  set inst [$block findInst [get_full_name $buffer]]
  $inst rename $name
  [[$inst findITerm X] getNet] rename ${name}_net
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $report [format "buffer %s (%s) on %s at %.2f, %.2f um" $name $::env(SLEW_ECO_BUFFER) $name_net \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  incr index
}

# Check that nothing else moved
set moved 0
dict for {name location} $places {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location} {
    incr moved
  }
}
if {$moved > 0} {
  error "slew ECO: $moved cells moved or went"
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Check the slews again
set left [over_bound after]
foreach {name slew} $left {
  puts $report [format "after: %-30s %.3f ns, over %.3f ns" $name $slew $bound]
}
puts $report "pins over the bound after the ECO: [expr {[llength $left] / 2}]"
close $report
if {[llength $left] > 0} {
  error "slew ECO: [expr {[llength $left] / 2}] pins still over $bound ns"
}
write_db $::env(ECO_ODB)
