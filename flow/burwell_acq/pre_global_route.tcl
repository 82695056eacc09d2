# Global route preparation

source $::env(PROJECT_DIR)/flow/common/global_route.tcl

# Protect the nets across the partitions' edges. The partition's abstract has
# no antenna values, so such a net can break the rule in the GDS while the
# check here passes. A diode goes beside each partition input and beside each
# top gate that a partition drives, and placement then makes room for it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::partition_diodes 0

proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "partition_diode_$::partition_diodes"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::partition_diodes
}

# Take the partition from its abstract, the one LEF of the flow that lies in
# the build folder
set build $::env(BUILD_DIR)
set abstracts {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[string first $build/ $lef] == 0} {
    lappend abstracts $lef
  }
}
if {[llength $abstracts] != 1} {
  error "partition diodes: [llength $abstracts] partition abstracts in $build among ADDITIONAL_LEFS"
}
set stream [open [lindex $abstracts 0]]
set partition_cells [lmap {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $stream]] { set name }]
close $stream
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partition_cells} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "partition diodes: no copy of $partition_cells from [lindex $abstracts 0] in [$block getName]"
}

foreach partition $partitions {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Put an input's diode just outside the partition edge that holds the pin
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {abs($y - [$box yMin]) < abs($y - [$box yMax])} {
        set y [expr {[$box yMin] - 8 * $dbu}]
      } else {
        set y [expr {[$box yMax] + 4 * $dbu}]
      }
      add_diode $block $diode_master $net $x $y
      continue
    }

    # Put one beside each top gate that an output drives
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {$gate ne $partition && [$load isInputSignal] && ![[$gate getMaster] isBlock]} {
        lassign [$gate getLocation] x y
        add_diode $block $diode_master $net $x $y
      }
    }
  }
}
puts "partition diodes: $::partition_diodes placed at [llength $partitions] copies of $partition_cells"

# Split each south pin's net that has loads both in the band and south of it,
# in the channel's mouth or the sample strip. A Steiner point of such a net
# falls inside a south partition, which blocks every layer, and the global
# router cannot leave it. A buffer at the top of the channel takes the band's
# loads, so the pin's net keeps to the margin and the channel.
set band_bottom [expr {[[[$block findInst u_corr2] getBBox] yMax]}]
set channel_x [expr {([[[$block findInst u_corr2] getBBox] xMax] + [[[$block findInst u_corr3] getBBox] xMin]) / 2}]
set buffer_master [get_lib_cells sg13g2_buf_4]
set split_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [[$bterm getBBox] yMin] > [[$block getDieArea] yMin]} {
    continue
  }
  set band_loads {}
  set south_loads 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$y >= $band_bottom} {
      lappend band_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    } else {
      incr south_loads
    }
  }
  if {[llength $band_loads] == 0 || $south_loads == 0} {
    continue
  }
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $buffer_master -load_pins $band_loads \
    -location [list [expr {double($channel_x) / $dbu}] [expr {double($band_bottom) / $dbu + 5}]] \
    -buffer_name "band_split_[$bterm getName]" -net_name "band_split_[$bterm getName]"
  incr split_nets
}
puts "band split: $split_nets south pin nets split at the channel top"

global_connect
detailed_placement
