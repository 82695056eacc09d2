# Spare cell groups

# Each group is one row of 13 fixed cells. Combinational inputs are tied low
# through the shared tie nets and outputs stay open. The flop's D is tied low,
# its reset high, and its clock joins the free-running root of its area, so
# that a later metal-only change finds a register on the right tree. The scan
# stitch then takes the flop into a chain of that domain.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set level $::env(SPARE_LEVEL)
set reach [expr {int($::env(SPARE_REACH) * $dbu)}]
set min_groups $::env(SPARE_MIN_GROUPS)

set group_cells {
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
  nand2_0 sg13g2_nand2_2 nand2_1 sg13g2_nand2_2
  nor2_0 sg13g2_nor2_2 nor2_1 sg13g2_nor2_2
  a21oi_0 sg13g2_a21oi_2 a22oi_0 sg13g2_a22oi_1 o21ai_0 sg13g2_o21ai_1
  mux2_0 sg13g2_mux2_2 xnor2_0 sg13g2_xnor2_1 buf_0 sg13g2_buf_4
  flop sg13g2_sdfrbpq_1
}
set group_width 0
dict for {kind master_name} $group_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  dict set masters $kind $master
  incr group_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Collect the row segments by height
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] $row]
}

# Collect what a group must stay clear of: blockages, placed cells and every
# region but those a group may share
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set open_regions [expr {[info exists ::env(SPARE_OPEN_REGIONS)] ? $::env(SPARE_OPEN_REGIONS) : {}}]
foreach region [$block getRegions] {
  if {[$region getName] in $open_regions} {
    continue
  }
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Test a group at x on the row at y. The square of the group's length around
# it must be free rows, which keeps groups out of channels narrower than a
# group and off the core's edge.
proc group_fits {x y} {
  global rows_at obstacles group_width row_height
  set x1 [expr {$x + $group_width}]
  set yc [expr {$y + $row_height / 2}]
  set square [list $x [expr {$yc - $group_width / 2}] $x1 [expr {$yc + $group_width / 2}]]
  set first [expr {$y - ($group_width / 2 / $row_height + 1) * $row_height}]
  set last [expr {$y + ($group_width / 2 / $row_height + 1) * $row_height}]
  for {set row_y $first} {$row_y <= $last} {incr row_y $row_height} {
    if {$row_y + $row_height <= [lindex $square 1] || $row_y >= [lindex $square 3]} {
      continue
    }
    if {![dict exists $rows_at $row_y]} {
      return 0
    }
    set covered 0
    foreach segment [dict get $rows_at $row_y] {
      if {[lindex $segment 0] <= $x && [lindex $segment 1] >= $x1} {
        set covered 1
      }
    }
    if {!$covered} {
      return 0
    }
  }
  foreach obstacle $obstacles {
    if {[overlaps $square $obstacle]} {
      return 0
    }
  }
  return 1
}

# List the places a group can take, every few rows and sites. SPARE_ROW_STEP
# sets how many rows, 4 unless the level's settings give another.
set candidates {}
set row_step [expr {([info exists ::env(SPARE_ROW_STEP)] ? $::env(SPARE_ROW_STEP) : 4) * $row_height}]
set x_step [expr {int(24 * $dbu)}]
dict for {y segments} $rows_at {
  if {($y - [$core yMin]) % $row_step != 0} {
    continue
  }
  foreach segment $segments {
    lassign $segment x0 x1 row
    set site [$row getSpacing]
    set origin [lindex [$row getOrigin] 0]
    for {set x [expr {$x0 + $x_step / 2}]} {$x + $group_width <= $x1} {incr x $x_step} {
      set x [expr {$origin + (($x - $origin) / $site) * $site}]
      if {[group_fits $x $y]} {
        lappend candidates [list $x $y $row]
      }
    }
  }
}
if {[llength $candidates] == 0} {
  error "spares: no place fits a group"
}
puts "spares: [llength $candidates] places fit a group of [microns $group_width] um"

proc centre {candidate} {
  global group_width row_height
  lassign $candidate x y
  return [list [expr {$x + $group_width / 2}] [expr {$y + $row_height / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the clock root nets
proc clock_net {source} {
  set block [ord::get_db_block]
  if {[string match port:* $source]} {
    set bterm [$block findBTerm [string range $source 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "spares: no clock port $source"
    }
    return [$bterm getNet]
  }
  lassign [split $source /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
    error "spares: no clock source $source"
  }
  return [[$inst findITerm $pin] getNet]
}
set clock_nets {}
foreach {clock source} $::env(SPARE_CLOCKS) {
  dict set clock_nets $clock [clock_net $source]
}

# Find the areas of the level's units that a change would touch first, and
# the areas whose logic runs on another clock
proc box_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spares: no instance $name"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc region_box {block name} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    error "spares: no region $name"
  }
  set box [lindex [$region getBoundaries] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set targets {}
set clock_areas {}
if {$level eq "partition"} {

  # The detector and the accumulation control sit at the sum SRAMs' pin
  # edges, past each SRAM's read register strip
  foreach name {u_sums_i u_sums_q} {
    lassign [region_box $block ${name}_read] x0 y0 x1 y1
    lassign [box_of $block $name.u_macro] sx0 sy0 sx1 sy1
    set y [expr {$y0 > $sy0 ? $y1 + int(30 * $dbu) : $y0 - int(30 * $dbu)}]
    foreach share {0.25 0.5 0.75} {
      lappend targets [list [expr {$x0 + int($share * ($x1 - $x0))}] $y $name]
    }
  }
} else {

  # The decision unit takes the partitions' outputs at their pin clusters,
  # which face the die's centre
  set sum_x 0
  set sum_y 0
  set pins 0
  foreach inst [$block getInsts] {
    if {![string match u_corr* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr pins
        }
      }
    }
  }
  if {$pins == 0} {
    error "spares: no partition output pin"
  }
  set decision_x [expr {$sum_x / $pins}]
  set decision_y [expr {$sum_y / $pins}]
  foreach dx {-150 0 150} {
    lappend targets [list [expr {$decision_x + int($dx * $dbu)}] $decision_y decision]
  }

  # The packet port's stream side fills the strip east of the north-east
  # partition, below the keep-out
  lassign [box_of $block u_corr1] nx0 ny0 nx1 ny1
  set keep_y [expr {[[$block getDieArea] yMax] - int($::env(KEEP_OUT) * $dbu)}]
  set stream [list $nx1 $ny0 [$core xMax] $keep_y]
  dict set clock_areas clk_sys [list $stream]
  foreach share {0.2 0.5 0.8} {
    lappend targets [list [expr {($nx1 + [$core xMax]) / 2}] [expr {$ny0 + int($share * ($keep_y - $ny0))}] packet_port]
  }

  # The sequencer and the clock muxes lie around the clock mux group
  lassign [region_box $block clock_muxes] mx0 my0 mx1 my1
  set mux_y [expr {($my0 + $my1) / 2}]
  lappend targets [list [expr {$mx0 - int(60 * $dbu)}] $mux_y sequencer]
  lappend targets [list [expr {$mx1 + int(60 * $dbu)}] $mux_y clock_muxes]
  lappend targets [list [expr {($mx0 + $mx1) / 2}] [expr {$my1 + int(60 * $dbu)}] sequencer]

  # The sample input's clk_samp side is kept in its strip
  dict set clock_areas clk_samp [list [region_box $block sample_strip]]
}

# Place the groups over the units first, then spread the rest over the
# level, each at the place farthest from every group so far
set chosen {}
set taken {}
proc take {index purpose} {
  global candidates chosen taken obstacles group_width row_height
  set candidate [lindex $candidates $index]
  lassign $candidate x y
  lappend chosen [list {*}$candidate $purpose]
  lappend obstacles [list $x $y [expr {$x + $group_width}] [expr {$y + $row_height}]]
  dict set taken $index 1
}

foreach target $targets {
  lassign $target tx ty purpose
  set best -1
  set best_distance inf
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    if {[dict exists $taken $i]} {
      continue
    }
    set d [distance [centre [lindex $candidates $i]] [list $tx $ty]]
    if {$d < $best_distance && [group_fits {*}[lrange [lindex $candidates $i] 0 1]]} {
      set best $i
      set best_distance $d
    }
  }
  if {$best < 0} {
    error "spares: no place for the group over $purpose"
  }
  take $best $purpose
}

set nearest {}
for {set i 0} {$i < [llength $candidates]} {incr i} {
  set d inf
  foreach group $chosen {
    set d [expr {min($d, [distance [centre [lindex $candidates $i]] [centre $group]])}]
  }
  lappend nearest $d
}
while {1} {
  set worst -1
  set worst_distance -1
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    set d [lindex $nearest $i]
    if {$d > $worst_distance && ![dict exists $taken $i]} {
      if {[group_fits {*}[lrange [lindex $candidates $i] 0 1]]} {
        set worst $i
        set worst_distance $d
      } else {
        dict set taken $i 1
      }
    }
  }
  if {$worst < 0 || ([llength $chosen] >= $min_groups && $worst_distance <= $reach)} {
    break
  }
  take $worst grid
  set placed [centre [lindex $candidates $worst]]
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    set d [distance [centre [lindex $candidates $i]] $placed]
    if {$d < [lindex $nearest $i]} {
      lset nearest $i $d
    }
  }
}
if {[llength $chosen] < $min_groups} {
  error "spares: only [llength $chosen] of $min_groups groups fit"
}
puts "spares: [llength $chosen] groups, every place a group fits within [microns $worst_distance] um of one"

# Find a tie net of each constant for the ties to share out below
proc tie_net {master_name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getBTerms]] == 0 && ![$net isDoNotTouch]} {
          return $net
        }
      }
    }
  }
  error "spares: no $master_name net to share"
}
set low [tie_net sg13g2_tielo]
set high [tie_net sg13g2_tiehi]

# Choose the clock of a group by its area
proc group_clock {x y} {
  global clock_areas
  dict for {clock boxes} $clock_areas {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $clock
      }
    }
  }
  return clk_core
}

# Create, place and connect each group
set index 0
foreach group [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $group x y row purpose
  set orient [$row getOrient]
  set clock [group_clock {*}[centre $group]]
  set prefix spare_$index
  dict for {kind master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      switch [$mterm getName] {
        CLK { $iterm connect [dict get $clock_nets $clock] }
        RESET_B { $iterm connect $high }
        SCD - SCE {}
        default { $iterm connect $low }
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
  }
  lassign [centre $group] cx cy
  puts "spares: $prefix at [microns $cx] [microns $cy] um, $purpose, $clock"
  incr index
}

global_connect
source $::env(PROJECT_DIR)/flow/common/tie_share.tcl
