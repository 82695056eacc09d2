# Functional ECO on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(ECO_REPORT) w]
source $::env(ECO_PATCH)

# Keep the routed start for the frozen-layout comparison
write_def $::env(ECO_START_DEF)

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

proc microns {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

# Index instances by the register name without the synthesis suffix. The
# database escapes the brackets of flattened names, and the patch does not.
set by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  dict set by_name $name $inst
  set base [lindex [split $name \$] 0]
  if {$base ne $name} {
    if {[dict exists $by_name $base]} {
      error "two instances named $base"
    }
    dict set by_name $base $inst
  }
}

proc instance {name} {
  global by_name
  if {![dict exists $by_name $name]} {
    error "no instance $name in the routed database"
  }
  return [dict get $by_name $name]
}

proc iterm {inst pin} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  return $term
}

# Track the changed nets from here, so that only they get new guides
source $::env(FASTROUTE_TCL)
source $::env(PROJECT_DIR)/flow/common/global_route.tcl
set_mode functional
global_route -start_incremental
set changed_nets {}

proc touch {net} {
  global changed_nets
  if {[lsearch -exact $changed_nets $net] < 0} {
    lappend changed_nets $net
  }
}

# Find the nets that the new logic reads
set nets [dict create]
foreach source $eco_sources {
  lassign $source name kind object pin
  switch $kind {
    pin {
      set net [[iterm [instance $object] $pin] getNet]
    }
    port {
      set bterm [$block findBTerm $object]
      if {$bterm eq "NULL"} {
        error "no port $object"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet $object]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $object]]
      }
    }
  }
  if {$net eq "NULL"} {
    error "no net for $source"
  }
  dict set nets $name $net
  touch $net
}
note "nets read by the new logic: [dict size $nets]"

# Create the new cells and their own nets
set db [ord::get_db]
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $nets $net_name]
    [iterm $inst $pin] connect $net
    touch $net
  }
}
note "cells added: [llength $added] (synthesized difference $eco_synthesized_cells)"

# Keep each read net within the library's fanout limit of 8. Where the new
# loads would pass it, a buffer takes them, and old loads too if the net is
# still over.
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set fanout_buffers {}
dict for {name net} $nets {
  if {[string match "$eco_prefix*" [$net getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap term [$net getITerms] {
    expr {[$term isInputSignal] ? $term : ""}}] ""]
  if {[llength $loads] + [llength [$net getBTerms]] <= $fanout_limit} {
    continue
  }
  set new_loads {}
  set old_loads {}
  foreach term $loads {
    if {[lsearch -exact $added [$term getInst]] >= 0} {
      lappend new_loads $term
    } else {
      lappend old_loads $term
    }
  }
  set index [llength $fanout_buffers]
  set buffer [odb::dbInst_create $block $buffer_master ${eco_prefix}fanout_$index]
  set buffer_net [odb::dbNet_create $block ${eco_prefix}fanout_net_$index]
  [iterm $buffer A] connect $net
  [iterm $buffer X] connect $buffer_net
  set moved $new_loads
  set excess [expr {[llength $old_loads] + 1 + [llength [$net getBTerms]] - $fanout_limit}]
  if {$excess > 0} {
    lappend moved {*}[lrange $old_loads 0 [expr {$excess - 1}]]
  }
  foreach term $moved {
    $term disconnect
    $term connect $buffer_net
  }
  lappend added $buffer
  lappend fanout_buffers $buffer
  touch $buffer_net
  note "  buffered [llength $moved] loads of [$net getName] behind [$buffer getName]"
}
note "cells added for the fanout limit: [llength $fanout_buffers]"

# Move each changed register input to the new logic, and keep its old net
set released_nets {}
foreach target $eco_targets {
  lassign $target inst_name pin net_name
  set term [iterm [instance $inst_name] $pin]
  set old_net [$term getNet]
  $term disconnect
  $term connect [dict get $nets $net_name]
  lappend released_nets $old_net
  touch $old_net
  note "moved [[$term getInst] getName] $pin from [$old_net getName] to $net_name"
}

# Remove the logic that only the old inputs read, back from their nets
proc output_terms {inst} {
  return [lsearch -all -inline -not -exact [lmap term [$inst getITerms] {
    expr {[$term isOutputSignal] ? $term : ""}}] ""]
}

set removed {}
set queue $released_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set loads [lsearch -all -inline -not -exact [lmap term [$net getITerms] {
    expr {[$term isInputSignal] ? $term : ""}}] ""]
  if {[llength $loads]} {
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {![$term isOutputSignal] || [$master isBlock] || [$master isSequential] || [lsearch -exact $added $inst] >= 0} {
      continue
    }
    set live 0
    foreach output [output_terms $inst] {
      set output_net [$output getNet]
      if {$output_net ne "NULL" && $output_net ne $net} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    lappend removed [list [$inst getName] [$master getName] [microns [lindex [$inst getLocation] 0]] \
      [microns [lindex [$inst getLocation] 1]]]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      touch $input
      lappend queue $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $net]
    odb::dbNet_destroy $net
  }
}
note "cells removed: [llength $removed] (released estimate $eco_released_cells)"
foreach item $removed {
  note "  removed [lindex $item 0] [lindex $item 1] at [lindex $item 2], [lindex $item 3] um"
}

# Place each new cell at the mean of the pins it connects, repeated so that
# cells which read other new cells settle between them
set fixed_points [dict create]
foreach inst $added {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $added $other_inst] < 0} {
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  dict set fixed_points $inst [list $xs $ys]
}
set places [dict create]
foreach inst $added {
  lassign [dict get $fixed_points $inst] xs ys
  if {[llength $xs]} {
    dict set places $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
  }
}
for {set round 0} {$round < 20} {incr round} {
  set next [dict create]
  foreach inst $added {
    lassign [dict get $fixed_points $inst] xs ys
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $places $other_inst]} {
          lassign [dict get $places $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set next $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
  set places $next
}

# Collect what a new cell must not cover near the targets: other cells,
# regions, blockages, and the Metal1 wires and Via1 cuts of nets that keep
# their wires. A cell over such a wire would force the router to move that
# net too.
set xs {}
set ys {}
foreach inst $added {
  lassign [dict get $places $inst] x y
  lappend xs $x
  lappend ys $y
}
set margin [expr {150 * $dbu}]
set region [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
  [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
  [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  if {[overlaps $box $region]} {
    lappend rows [list $row $box]
  }
}

# Store each blocked span under the rows it crosses
set spans [dict create]
proc block_box {box} {
  global rows spans
  lassign $box x0 y0 x1 y1
  foreach item $rows {
    lassign [lindex $item 1] rx0 ry0 rx1 ry1
    if {$y0 < $ry1 && $ry0 < $y1 && $x0 < $rx1 && $rx0 < $x1} {
      dict lappend spans $ry0 [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst isPlaced]} {
    set box [box_of [$inst getBBox]]
    if {[overlaps $box $region]} {
      block_box $box
    }
  }
}
foreach group_region [$block getRegions] {
  foreach boundary [$group_region getBoundaries] {
    block_box [box_of $boundary]
  }
}
foreach blockage [$block getBlockages] {
  block_box [box_of [$blockage getBBox]]
}
set wire_spans 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $changed_nets $net] >= 0 || ![overlaps [box_of [$wire getBBox]] $region]} {
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer eq "Metal1"} {
      block_box [box_of $shape]
      incr wire_spans
    }
  }
}
note "Metal1 shapes of other nets near the new cells: $wire_spans"

# Put each new cell on the nearest free sites to its target
proc free_place {inst x y} {
  global rows spans dbu
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach item $rows {
    lassign $item row box
    lassign $box rx0 ry0 rx1 ry1
    set dy [expr {abs(($ry0 + $ry1) / 2 - $y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} {
      continue
    }
    set site [$row getSpacing]
    set taken [expr {[dict exists $spans $ry0] ? [dict get $spans $ry0] : {}}]
    set first [expr {max($rx0, $rx0 + (($x - $width / 2 - 60 * $dbu - $rx0) / $site) * $site)}]
    set last [expr {min($rx1 - $width, $x + 60 * $dbu)}]
    for {set left $first} {$left <= $last} {incr left $site} {
      set distance [expr {abs($left + $width / 2 - $x) + $dy}]
      if {[llength $best] && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach span $taken {
        lassign $span sx0 sx1
        if {$left < $sx1 && $sx0 < $left + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $left $ry0 [$row getOrient]]
      }
    }
  }
  if {![llength $best]} {
    error "no free place for [$inst getName]"
  }
  return [lrange $best 1 end]
}

foreach inst $added {
  lassign [dict get $places $inst] x y
  lassign [free_place $inst $x $y] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  dict lappend spans $bottom [list $left [expr {$left + [[$inst getMaster] getWidth]}]]
  note [format "  added %s %s at %s, %s um, %s um from its target" [$inst getName] [[$inst getMaster] getName] \
    [microns $left] [microns $bottom] [microns [expr {abs($left - $x) + abs($bottom - $y)}]]]
}
check_placement -verbose

# Repair the new paths alone. Every other cell and net is held, so that
# repair can only resize the new cells and buffer their own nets, to the
# flow's setup margin after routing.
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells $eco_prefix*]
unset_dont_touch [get_nets $eco_prefix*]
set masters_before [dict create]
foreach inst $added {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ROUTED_SETUP_MARGIN) -skip_pin_swap
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# List what repair changed
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    lappend repaired $inst
  }
}
note "cells added by repair: [llength $repaired]"
foreach inst $repaired {
  note "  repair added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $added {
  set before [dict get $masters_before [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    note "  repair resized [$inst getName] from $before to $after"
  }
}

# Legalize the new and repaired cells with every other cell locked
set movable [concat $added $repaired]
set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $movable $inst] < 0} {
    lappend statuses [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach item $statuses {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $repaired {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] ni {POWER GROUND}} {
      touch [$term getNet]
    }
  }
}

# Connect the new cells' supplies
global_connect

# Route the changed nets again, and only them
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "nets routed again: [llength $changed_nets]"
foreach net [lsort [lmap net $changed_nets {$net getName}]] {
  note "  $net"
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Report the new paths
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/eco.spef
read_spef $::env(ECO_DIR)/eco.spef
set new_pins [get_pins -of_objects [get_cells $eco_prefix*]]
report_checks -through $new_pins -path_delay max -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $::env(ECO_DIR)/paths_setup.txt
report_checks -through $new_pins -path_delay min -format full_clock_expanded \
  -digits 3 > $::env(ECO_DIR)/paths_hold.txt

# Fill the free sites again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(ECO_ODB)
close $report
