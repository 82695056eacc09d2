# Scan shift power and IR drop of one level

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan power: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "scan power: missing $path"
    exit 2
  }
  return $path
}

set level [need SCAN_POWER_LEVEL]
set module [need SCAN_POWER_MODULE]
set odb [need_file [need SCAN_POWER_ODB]]
set spef [need_file [need SCAN_POWER_SPEF]]
set sdc [need_file [need SCAN_POWER_SDC]]
set libs [need SCAN_POWER_LIBS]
set saif [need_file [need SCAN_POWER_SAIF]]
set window_file [need_file [need SCAN_POWER_WINDOW]]
set clock_name [env_or SCAN_POWER_CLOCK scan_clk]
set out [need SCAN_POWER_OUT]
set min_annotated [env_or SCAN_POWER_MIN_ANNOTATED 95]
set copy_run [env_or SCAN_POWER_COPY 0]
foreach lib $libs { need_file $lib }

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}

# Supply of the corner, from the cells' Liberty
set handle [open [lindex $libs 0]]
set text [read $handle 20000]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> supply]} {
  puts "scan power: no nom_voltage in [lindex $libs 0]"
  exit 2
}
set corner [file rootname [file tail [lindex $libs 0]]]

# The shift's window
set handle [open $window_file]
set text [read $handle]
close $handle
foreach key {period_ns cycles window_cycles from_ns to_ns longest_chain} {
  if {![regexp "\"$key\": (\[0-9.\]+)" $text -> value]} {
    puts "scan power: $window_file holds no $key"
    exit 2
  }
  set window($key) $value
}

# Design at the typical corner
foreach lib $libs { read_liberty $lib }
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {$copy_run} {
  set_load 0 [all_outputs]
}

set status PASS
set clocks [get_clocks -quiet $clock_name]
if {[llength $clocks] != 1} {
  puts "scan power: no clock $clock_name in $sdc"
  exit 2
}
set period [get_property $clocks period]
if {abs($period - $window(period_ns)) > 0.01 * $period} {
  say "the shift ran at $window(period_ns) ns, the constraints' $clock_name at $period ns: FAIL"
  set status FAIL
}

# Activity of the shift
read_saif -scope $module $saif
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set pins [expr {$annotated + $unannotated}]
set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]

say "scan shift power of $level"
say [format "corner %s, supply %.2f V, %s period %.1f ns (%.1f MHz)" $corner $supply $clock_name $period \
  [expr {1000.0 / $period}]]
say [format "activity: the shift's %d cycles after the longest chain (%d) filled, %.0f to %.0f ns" \
  $window(window_cycles) $window(longest_chain) $window(from_ns) $window(to_ns)]
say [format "activity of %d of %d pins (%.2f%%, at least %s%%)" $annotated $pins $share $min_annotated]
if {$share < $min_annotated} {
  say "too few pins have activity: FAIL"
  set status FAIL
}

# Power of the level's own cells and wires
set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total

if {$copy_run} {
  set handle [open $out w]
  puts $handle "level $level"
  puts $handle "saif $saif"
  puts $handle "internal_w $internal"
  puts $handle "switching_w $switching"
  puts $handle "leakage_w $leakage"
  puts $handle "total_w $total"
  puts $handle "annotated_pct $share"
  close $handle
  puts [format "scan power: copy %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" $saif \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
  if {$status ne "PASS"} { exit 1 }
  exit 0
}

set copies [env_or SCAN_POWER_COPIES ""]
set copy_names {}
set copy_total 0.0
if {[llength $copies]} {
  say [format "own cells and wires: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
}
foreach entry $copies {
  lassign [split $entry =] name figures
  need_file $figures
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    puts "scan power: no instance $name in $odb"
    exit 2
  }
  set handle [open $figures]
  set text [read $handle]
  close $handle
  foreach key {internal_w switching_w leakage_w total_w} {
    if {![regexp -line "^$key (\\S+)" $text -> value]} {
      puts "scan power: $figures holds no $key"
      exit 2
    }
    set copy($key) $value
  }
  # The copy's view may carry internal and leakage power of its own: the copy's
  # run replaces them. The switching of its outputs is the parent's wires.
  lassign [sta::instance_power $instance $scene] view_internal view_switching view_leakage view_total
  set internal [expr {$internal - $view_internal + $copy(internal_w)}]
  set switching [expr {$switching + $copy(switching_w)}]
  set leakage [expr {$leakage - $view_leakage + $copy(leakage_w)}]
  set copy_power($name) [expr {$copy(total_w) + $view_switching}]
  set copy_total [expr {$copy_total + $copy(total_w)}]
  lappend copy_names $name
  say [format "copy %s: %.3f mW on its own activity of the shift, in place of its view's %.4f mW" \
    $name [expr {$copy(total_w) * 1e3}] [expr {($view_internal + $view_leakage) * 1e3}]]
}
set total [expr {$internal + $switching + $leakage}]
say [format "power: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)%s" [expr {$total * 1e3}] \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  [expr {[llength $copy_names] ? [format ", with %d copies of %.3f mW in all" [llength $copy_names] [expr {$copy_total * 1e3}]] : ""}]]

# Static drop at that power
set limits [need_file [need SCAN_POWER_LIMITS]]
set handle [open $limits]
set text [read $handle]
close $handle
if {![regexp {\[limits\][^\[]*ir_drop_pct\s*=\s*([0-9.]+)} $text -> limit]} {
  puts "scan power: no \[limits\] ir_drop_pct in $limits"
  exit 2
}
set work [need SCAN_POWER_WORK]
file mkdir $work
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Highest layer of a supply net's own wires, and the boxes on it
proc net_top_boxes {net} {
  set best -1
  set boxes {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      set number [$layer getRoutingLevel]
      if {$number > $best} {
        set best $number
        set boxes {}
        set name [$layer getName]
      }
      if {$number == $best} {
        lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if {$best < 0} { return {} }
  return [list $name $boxes]
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    puts "scan power: no net $net_name in $odb"
    exit 2
  }
  set volts [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  set vsrc [file join $work $level.$net_name.vsrc]
  set handle [open $vsrc w]
  set count 0
  if {[env_or SCAN_POWER_SOURCES ""] ne ""} {
    # Feed points of the parent, each on the net's highest layer
    set sources [need_file $::env(SCAN_POWER_SOURCES)]
    set file [open $sources]
    set text [read $file]
    close $file
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> list]} {
      puts "scan power: $sources has no sources.$net_name"
      exit 2
    }
    lassign [net_top_boxes $net] top_layer boxes
    foreach {- layer x y} [regexp -all -inline {\["([^"]+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $list] {
      if {$layer ne $top_layer} {
        puts "scan power: feed point ($x, $y) of $net_name is on $layer, the net's highest layer is $top_layer"
        exit 2
      }
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set size 0
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
          set size [expr {max($size, min($x1 - $x0, $y1 - $y0))}]
        }
      }
      if {$size == 0} {
        puts "scan power: feed point ($x, $y) of $net_name lies on none of its $top_layer wires"
        exit 2
      }
      puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y [expr {double($size) / $dbu}] $volts]
      incr count
    }
    set feed "$count feed points of [file tail $sources] on $top_layer"
  } else {
    # Block pins on their highest layer, one source a pin width along each
    set pin_boxes {}
    set best -1
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || $layer eq ""} continue
          set number [$layer getRoutingLevel]
          if {$number > $best} {
            set best $number
            set pin_boxes {}
            set top_layer [$layer getName]
          }
          if {$number == $best} {
            lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {![llength $pin_boxes]} {
      puts "scan power: $net_name has neither block pins nor feed points"
      exit 2
    }
    foreach box $pin_boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      set along [expr {$x1 - $x0 > $y1 - $y0}]
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      for {set at [expr {$width / 2}]} {$at < $length} {incr at $width} {
        if {$along} {
          set x [expr {$x0 + $at}]
          set y [expr {($y0 + $y1) / 2.0}]
        } else {
          set x [expr {($x0 + $x1) / 2.0}]
          set y [expr {$y0 + $at}]
        }
        puts $handle [format "%.3f, %.3f, %.3f, %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
          [expr {double($width) / $dbu}] $volts]
        incr count
      }
    }
    set feed "[llength $pin_boxes] block pins on $top_layer, $count sources a pin width apart"
  }
  close $handle

  foreach name $copy_names {
    set_pdnsim_inst_power -inst $name -power $copy_power($name)
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  set voltages [file join $work $level.$net_name.voltage.csv]
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $vsrc -voltage_file $voltages
  if {![file exists $voltages]} {
    puts "scan power: the drop of $net_name wrote no voltages"
    exit 2
  }

  # Worst drop at an instance pin of the net
  set file [open $voltages]
  gets $file
  set worst 0.0
  set where ""
  set read 0
  while {[gets $file row] >= 0} {
    set fields [split $row ,]
    if {[llength $fields] < 6} continue
    set volt [lindex $fields 5]
    set drop [expr {$volts > 0 ? $volts - $volt : $volt - $volts}]
    incr read
    if {$drop > $worst} {
      set worst $drop
      set where "[lindex $fields 0] at ([lindex $fields 3], [lindex $fields 4])"
    }
  }
  close $file
  if {$read == 0} {
    puts "scan power: $voltages holds no pin voltages"
    exit 2
  }
  set pct [expr {100.0 * $worst / $supply}]
  set drop_pct($net_name) $pct
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict ne "PASS"} { set status FAIL }
  say [format "IR %s: worst %.3f mV (%.3f%% of %.2f V, at most %s%%) at %s, fed at %s, %d pins: %s" \
    $net_name [expr {$worst * 1e3}] $pct $supply $limit $where $feed $read $verdict]
}

set summary [format "scan power: %s %.3f mW, IR VDD %.3f%% VSS %.3f%% (at most %s%%): %s" $level \
  [expr {$total * 1e3}] $drop_pct(VDD) $drop_pct(VSS) $limit $status]
say $summary
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
if {$status ne "PASS"} { exit 1 }
exit 0
