# Clock mux duty-cycle ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]

# Keep the routed start for the frozen-layout comparison
write_def $::env(ECO_START_DEF)

# Stages of each source's path, from its pin to the core root buffer
set paths {
  clk_fast {u_scan_mux_fast.u_gate_func u_scan_mux_fast.u_gate_out u_clock_mux.u_gate_fast
            u_clock_mux.u_gate_out u_scan_mux_core.u_gate_func u_scan_mux_core.u_gate_out}
  clk_safe {u_scan_mux_safe.u_gate_func u_scan_mux_safe.u_gate_out u_clock_mux.u_gate_safe
            u_clock_mux.u_gate_out u_scan_mux_core.u_gate_func u_scan_mux_core.u_gate_out}
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

# Read the late arrivals at a pin after each edge of a clock: the output's
# rise and fall, and what the clock's rising and falling edges give
proc arrivals {pin clock scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 5 $pin
  set text [sta::redirect_string_end]
  set result {}
  foreach {edge key} {^ from_rise v from_fall} {
    set pattern [format {\(%s %s\) r (\S+) f (\S+)} $clock [string map {^ \\^} $edge]]
    if {![regexp -line -- $pattern $text -> rise fall]} {
      error "no arrival of $clock $edge at [get_full_name $pin]: $text"
    }
    foreach {side value} [list rise [lindex [split $rise :] 1] fall [lindex [split $fall :] 1]] {
      if {$value ne "---"} {
        dict set result $side $value
        dict set result $key $value
      }
    }
  }
  if {[dict size $result] != 4} {
    error "arrivals of $clock at [get_full_name $pin] are not unate: $text"
  }
  return $result
}

# Write the rise and fall delay of each stage, input wire included, at the
# slow corner without derating
proc stage_table {title} {
  global block dbu report paths
  puts $report $title
  puts $report [format "%-8s %-28s %-15s %8s %8s %8s %8s  %s" source stage cell "wire um" "rise ps" "fall ps" "diff ps" "x, y um"]
  foreach {source stages} $paths {
    lassign [dict get {clk_fast {functional slow} clk_safe {reduced_power slow_reduced}} $source] mode scene
    set_mode $mode
    unset_timing_derate
    set half [expr {[get_property [get_clocks $source] period] / 2.0}]
    set previous [dict create rise 0.0 fall $half]
    set pin_wire [[[$block findNet $source] getWire] getLength]
    puts $report [format "%-8s pin wire %.1f um, in the first stage's delay with the SDC's driving cell" $source [expr {$pin_wire / double($dbu)}]]
    foreach name [concat $stages clk_core_root_buffer] {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set output [output_iterm $inst]
      set clock [expr {$name in {u_scan_mux_core.u_gate_out clk_core_root_buffer} ? "clk_core" : $source}]
      set now [arrivals [get_pins $name/[[$output getMTerm] getName]] $clock $scene]
      if {[string match *buf* $master]} {
        set rise_delay [expr {[dict get $now rise] - [dict get $previous rise]}]
        set fall_delay [expr {[dict get $now fall] - [dict get $previous fall]}]
      } else {
        set rise_delay [expr {[dict get $now rise] - [dict get $previous fall]}]
        set fall_delay [expr {[dict get $now fall] - [dict get $previous rise]}]
      }
      set wire [expr {[[[$output getNet] getWire] getLength] / double($dbu)}]
      set location [$inst getLocation]
      puts $report [format "%-8s %-28s %-15s %8.1f %8.1f %8.1f %8.1f  %.2f, %.2f" $source $name $master $wire \
        [expr {1000 * $rise_delay}] [expr {1000 * $fall_delay}] [expr {1000 * ($fall_delay - $rise_delay)}] \
        [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
      set previous $now
    }
    set distortion [expr {[dict get $previous from_fall] - $half - [dict get $previous from_rise]}]
    puts $report [format "%-8s duty distortion at clk_core_root_buffer/X %.1f ps" $source [expr {1000 * $distortion}]]
  }
  puts $report ""
  flush $report
}

# Time clk_fast in full_rate and clk_safe in reduced_power, at both corners
source $::env(PROJECT_DIR)/flow/common/modes.tcl
set_mode reduced_power
foreach corner $::env(CORNERS) {
  define_scene ${corner}_reduced -mode reduced_power -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode reduced_power $::env(ECO_SAFE_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_DIR)/$name.spef
  read_spef $::env(ECO_DIR)/$name.spef
}

# Read the path before the change
extract before
stage_table "before"

# Start an incremental global route, so that only the changed nets get new
# guides
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/common/global_route.tcl
global_route -start_incremental

# Move clk_fast's test mux next to the cells that its output drives. Its
# output net had grown to 83 um after the scan chains were stitched again,
# and that load alone slowed the output's fall by 55 ps against its rise.
# clk_safe's test mux stays, since moving it took its path from -10 to -35 ps
# of distortion at the root buffer.
set group u_scan_mux_fast
set output [$block findInst $group.u_gate_out]
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [[[output_iterm $output] getNet] getITerms] {
  if {[$iterm getInst] ne $output} {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr loads
  }
}
set target_x [expr {$sum_x / $loads}]
set target_y [expr {$sum_y / $loads}]
puts $report [format "target of %s: %.2f, %.2f um, the mean of its %d loads" $group \
  [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $loads]

# Take the wires off every net of the moved cells
set moved [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $group.*]
set moved [lmap name $moved {$block findInst $name}]
set rerouted {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $rerouted $net] >= 0} {
      continue
    }
    lappend rerouted $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Collect the wires of every other net on Metal1 and Metal2 around the
# target. The moved cells go only where none of them lies, because the
# other nets keep their wires and would shut the new pins in.
set reach [expr {40 * $dbu}]
set region [list [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
  [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
set blocked {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || ![overlaps [box_of [$wire getBBox]] $region]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layers [list [[[$shape getTechVia] getBottomLayer] getName] [[[$shape getTechVia] getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    if {[lsearch -regexp $layers {^Metal[12]$}] >= 0} {
      lappend blocked [box_of $shape]
    }
  }
}

foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && [lsearch -exact $moved $inst] < 0
      && [overlaps [box_of $inst_box] $region]} {
    lappend blocked [box_of $inst_box]
  }
}

# Find a free place for one cell: on a row near the target, inside the
# cell's region, over fill alone, clear of the collected wires and of the
# places already taken
proc free_place {inst x y taken} {
  global block blocked dbu
  set width [[$inst getMaster] getWidth]
  set fences {}
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
    set fences [lmap fence [[[$inst getGroup] getRegion] getBoundaries] {box_of $fence}]
  }
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {abs([$row_box yMin] - $y) > 8 * $dbu || [$row_box xMax] < $x - 40 * $dbu || [$row_box xMin] > $x + 40 * $dbu} {
      continue
    }
    set site [$row getSpacing]
    set height [expr {[$row_box yMax] - [$row_box yMin]}]
    set first [expr {max([$row_box xMin], ($x - 30 * $dbu - [$row_box xMin]) / $site * $site + [$row_box xMin])}]
    for {set left $first} {$left + $width <= min([$row_box xMax], $x + 30 * $dbu)} {incr left $site} {
      set distance [expr {abs($left + $width / 2 - $x) + abs([$row_box yMin] + $height / 2 - $y)}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set box [list $left [$row_box yMin] [expr {$left + $width}] [$row_box yMax]]
      if {[inside_fences $box $fences] && [place_is_free $box $taken]} {
        set best [list $distance $left [$row_box yMin] [$row getOrient] $box]
      }
    }
  }
  if {![llength $best]} {
    error "no free place for [$inst getName]"
  }
  return [lrange $best 1 end]
}

proc inside_fences {box fences} {
  if {![llength $fences]} {
    return 1
  }
  lassign $box x0 y0 x1 y1
  foreach fence $fences {
    lassign $fence fx0 fy0 fx1 fy1
    if {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 && $y1 <= $fy1} {
      return 1
    }
  }
  return 0
}

proc place_is_free {box taken} {
  global blocked
  foreach other [concat $blocked $taken] {
    if {[overlaps $box $other]} {
      return 0
    }
  }
  return 1
}

# Place the output gate nearest the target, and the input gates beside it
set taken {}
set order [concat [list $output] [lsearch -all -inline -not -exact $moved $output]]
foreach inst $order {
  if {$inst eq $output} {
    lassign [free_place $inst $target_x $target_y $taken] x y orient box
  } else {
    lassign [$output getLocation] out_x out_y
    lassign [free_place $inst $out_x $out_y $taken] x y orient box
  }
  lappend taken $box
  foreach fill [$block getInsts] {
    if {[[$fill getMaster] getType] eq "CORE_SPACER" && [overlaps $box [box_of [$fill getBBox]]]} {
      odb::dbInst_destroy $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  puts $report [format "moved %s to %.2f, %.2f um" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Hold every other net's wires where they are, and route the changed nets
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" && [lsearch -exact $rerouted $net] < 0} {
    lappend held [list $net [$net getWireType]]
    $net setDoNotTouch 1
    $net setWireType FIXED
  }
}
puts $report "rerouted [llength $rerouted] nets: [lsort [lmap net $rerouted {$net getName}]]"
puts $report "held the wires of [llength $held] nets"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
foreach item $held {
  lassign $item net type
  $net setWireType $type
  $net setDoNotTouch 0
}
check_antennas

# Read the path after the change
extract after
stage_table "after"

write_db $::env(ECO_ODB)
close $report
