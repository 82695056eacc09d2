# Tie cell sharing

# Synthesis leaves one tie cell a constant, driving every tied pin (the
# reset pins of flops without a reset, mostly). The flow's own repair would
# give each pin a tie of its own, which only inflates the start area, so the
# ties are shared here instead: one tie for a group of nearby loads. Before
# placement the groups follow the instance names, which keep a register's
# bits together. After global placement (::tie_placed set) all loads of one
# constant are grouped again by location. The group size is Liberty's
# fanout limit, which the tie's output has like any other, and the span
# keeps the tie nets short for routing.
set block [ord::get_db_block]
set tie_limit $::env(TIE_GROUP_SIZE)
set tie_span [expr {int($::env(TIE_GROUP_SPAN) * [$block getDbUnitsPerMicron])}]
set tie_placed [expr {[info exists ::tie_placed] && $::tie_placed}]

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "tie cells: [$inst getName] has no output"
}

proc tie_load_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Cut a list of loads in two along its longer side until each part fits in
# count and in span (half the perimeter of its box, in database units)
proc tie_groups {loads limit span} {
  set count [llength $loads]
  if {$count <= 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [tie_load_location $load] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach load $loads {
    lappend keyed [list [lindex [tie_load_location $load] $axis] $load]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {(($parts + 1) / 2) * $count / $parts}]
  return [concat [tie_groups [lrange $ordered 0 [expr {$first - 1}]] $limit $span] \
    [tie_groups [lrange $ordered $first end] $limit $span]]
}

# Collect the ties of each constant. A tie that drives a port of the block
# stays as it is.
set pools {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
    continue
  }
  set net [[tie_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  dict lappend pools [$master getName] $inst
}
if {[dict size $pools] == 0} {
  error "tie cells: no tie cell to share"
}

set created 0
set removed 0
set held_nets {}
dict for {master_name ties} $pools {
  set master [[ord::get_db] findMaster $master_name]

  # Gather every tied pin of this constant
  set loads {}
  foreach tie $ties {
    set net [[tie_output $tie] getNet]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads $iterm
      }
    }
  }

  # Group them by name before placement, by location after it
  if {$tie_placed} {
    set groups [tie_groups $loads $tie_limit $tie_span]
  } else {
    set keyed {}
    foreach load $loads {
      lappend keyed [list "[[$load getInst] getName]/[[$load getMTerm] getName]" $load]
    }
    set groups {}
    set group {}
    foreach entry [lsort -dictionary -index 0 $keyed] {
      lappend group [lindex $entry 1]
      if {[llength $group] == $tie_limit} {
        lappend groups $group
        set group {}
      }
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }

  # Drive each group from a tie of its own, reusing the ties there are
  set index 0
  foreach group $groups {
    if {[llength $ties] > 0} {
      set tie [lindex $ties 0]
      set ties [lrange $ties 1 end]
      set net [[tie_output $tie] getNet]
    } else {
      # Name the net apart from the cell, since a netlist cannot give a wire
      # and an instance one name
      while {[$block findInst "${master_name}_shared_$index"] ne "NULL" ||
             [$block findNet "${master_name}_shared_net_$index"] ne "NULL"} {
        incr index
      }
      set tie [odb::dbInst_create $block $master "${master_name}_shared_$index"]
      set net [odb::dbNet_create $block "${master_name}_shared_net_$index"]
      [tie_output $tie] connect $net
      incr created
    }
    set block_pins 0
    foreach load $group {
      if {[$load getNet] ne $net} {
        # Spare cells are held from repair, which also bars a new connection
        set held [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $net
        [$load getInst] setDoNotTouch $held
      }
      if {[[[$load getInst] getMaster] isBlock]} {
        incr block_pins
      }
    }

    if {$block_pins > 0} {
      lappend held_nets $net
    }
    if {$tie_placed} {
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign [tie_load_location $load] x y
        incr sum_x $x
        incr sum_y $y
      }
      $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $tie setPlacementStatus PLACED
    }
  }

  # Remove the ties left without loads
  foreach tie $ties {
    set net [[tie_output $tie] getNet]
    odb::dbInst_destroy $tie
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set loads_a_tie [expr {double([llength $loads]) / [llength $groups]}]
  puts [format "tie cells: %s drives %d pins from %d ties, %.1f loads a tie" \
    $master_name [llength $loads] [llength $groups] $loads_a_tie]
}

# Repair would give every SRAM pin a tie of its own again, though the pins
# of a group sit side by side on the macro's edge
foreach net $held_nets {
  $net setDoNotTouch 1
}

global_connect
puts "tie cells: $created ties added, $removed removed, [llength $held_nets] nets into SRAMs held"
