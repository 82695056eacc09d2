# Mean power of one level over a search window

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "search energy: $name is not set"
    exit 2
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    puts "search energy: missing $path"
    exit 2
  }
  return $path
}

proc read_figures {path keys} {
  set handle [open [need_file $path]]
  set text [read $handle]
  close $handle
  foreach key $keys {
    if {![regexp -line "^$key (\\S+)$" $text -> value]} {
      puts "search energy: $path holds no $key"
      exit 2
    }
    dict set figures $key $value
  }
  return $figures
}

set level [need SEARCH_ENERGY_LEVEL]
set module [need SEARCH_ENERGY_MODULE]
set mode [need SEARCH_ENERGY_MODE]
set odb [need_file [need SEARCH_ENERGY_ODB]]
set spef [need_file [need SEARCH_ENERGY_SPEF]]
set sdc [need_file [need SEARCH_ENERGY_SDC]]
set libs [need SEARCH_ENERGY_LIBS]
set saif [need_file [need SEARCH_ENERGY_SAIF]]
set out [need SEARCH_ENERGY_OUT]
set min_annotated [env_or SEARCH_ENERGY_MIN_ANNOTATED 95]
set copy_run [env_or SEARCH_ENERGY_COPY 0]
foreach lib $libs { need_file $lib }

# Read the window
set window_file [need_file [need SEARCH_ENERGY_WINDOW]]
set handle [open $window_file]
set text [read $handle]
close $handle
if {![regexp {"mode": "([a-z_]+)"} $text -> value]} {
  puts "search energy: $window_file names no mode"
  exit 2
}
dict set window mode $value
foreach key {from_ns to_ns core_period_ns} {
  if {![regexp "\"$key\": (-?\[0-9.\]+)" $text -> value]} {
    puts "search energy: $window_file holds no $key"
    exit 2
  }
  dict set window $key $value
}
if {[dict get $window mode] ne $mode} {
  puts "search energy: the window is of [dict get $window mode], the run of $mode"
  exit 2
}
set from_ns [dict get $window from_ns]
set to_ns [dict get $window to_ns]
if {$to_ns <= $from_ns} {
  puts [format "search energy: the %s window ends at %.3f us, before it starts at %.3f us" \
    $mode [expr {$to_ns / 1e3}] [expr {$from_ns / 1e3}]]
  exit 2
}

# Load the design at the typical corner
foreach lib $libs { read_liberty $lib }
read_db $odb
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef
if {$copy_run} {
  set_load 0 [all_outputs]
}

# Check the mode of the constraints
set status PASS
set clocks [get_clocks -quiet clk_core]
if {[llength $clocks] != 1} {
  puts "search energy: no clock clk_core in $sdc"
  exit 2
}
set period [get_property $clocks period]
set bench_period [dict get $window core_period_ns]
if {abs($period - $bench_period) > 0.01 * $bench_period} {
  puts [format "search energy: clk_core is %.4f ns in %s, %.4f ns in the %s window: FAIL" \
    $period $sdc $bench_period $mode]
  set status FAIL
}

# Annotate the activity of the window
read_saif -scope $module $saif
with_output_to_variable annotation { report_activity_annotation }
set annotated 0
set unannotated 0
regexp -line {^saif\s+(\d+)} $annotation -> annotated
regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  puts "search energy: the activity annotation of $saif reports no pins"
  exit 2
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "activity of %d of %d pins (%.2f%%, at least %s%%)" $annotated $pins $share $min_annotated]
if {$share < $min_annotated} {
  puts "search energy: too few pins have activity: FAIL"
  set status FAIL
}

# Sum the level's own power by group
set scene [sta::cmd_scene]
set values [sta::design_power $scene]
lassign $values internal switching leakage total
set groups {sequential combinational clock macro}
foreach group $groups index {1 2 3 4} {
  set group_w($group) [lindex $values [expr {4 * $index + 3}]]
}

# Write a copy's figures and stop
if {$copy_run} {
  set handle [open $out w]
  puts $handle "level $level"
  puts $handle "mode $mode"
  puts $handle "saif $saif"
  puts $handle "internal_w $internal"
  puts $handle "switching_w $switching"
  puts $handle "leakage_w $leakage"
  puts $handle "total_w $total"
  foreach group $groups { puts $handle "${group}_w $group_w($group)" }
  puts $handle "annotated_pct $share"
  close $handle
  puts [format "search energy: copy %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f): %s" $saif \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $status]
  if {$status ne "PASS"} { exit 1 }
  exit 0
}

# Start the level's figures
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
say "level $level"
say "mode $mode"
say "from_ns $from_ns"
say "to_ns $to_ns"
say "annotated_pct $share"

# Each copy's own run replaces the internal and leakage power of its view.
# The switching of its outputs stays with the parent, whose wires they are.
set copy_total 0.0
set copy_outputs 0.0
set copy_count 0
set view_total 0.0
foreach group $groups { set copy_group($group) 0.0 }
foreach name [need SEARCH_ENERGY_COPIES] {
  set figures [read_figures [need_file [file join [need SEARCH_ENERGY_COPY_DIR] $name.power]] \
    [concat {mode internal_w switching_w leakage_w total_w} [lmap group $groups { string cat $group _w }]]]
  if {[dict get $figures mode] ne $mode} {
    puts "search energy: the figures of copy $name are of [dict get $figures mode], the run of $mode"
    exit 2
  }
  set instance [sta::find_instance $name]
  if {$instance eq "NULL" || $instance eq ""} {
    puts "search energy: no instance $name in $odb"
    exit 2
  }
  lassign [sta::instance_power $instance $scene] view_internal view_switching view_leakage view_power
  set internal [expr {$internal - $view_internal + [dict get $figures internal_w]}]
  set switching [expr {$switching + [dict get $figures switching_w]}]
  set leakage [expr {$leakage - $view_leakage + [dict get $figures leakage_w]}]
  set copy_total [expr {$copy_total + [dict get $figures total_w]}]
  set copy_outputs [expr {$copy_outputs + $view_switching}]
  set view_total [expr {$view_total + $view_power}]
  foreach group $groups {
    set copy_group($group) [expr {$copy_group($group) + [dict get $figures ${group}_w]}]
  }
  incr copy_count
  say "copy_w $name [dict get $figures total_w]"
}
if {$copy_count == 0} {
  puts "search energy: SEARCH_ENERGY_COPIES names no copy"
  exit 2
}

# The top's macro group holds its SRAMs and the copies' views.
foreach group {sequential combinational clock} {
  say "own_${group}_w $group_w($group)"
  say "copies_${group}_w $copy_group($group)"
}
say "own_sram_w [expr {$group_w(macro) - $view_total}]"
say "copies_sram_w $copy_group(macro)"
say "copy_outputs_w $copy_outputs"
say "own_w [expr {[lindex $values 3] - $view_total + $copy_outputs}]"
set total [expr {$internal + $switching + $leakage}]
say "internal_w $internal"
say "switching_w $switching"
say "leakage_w $leakage"
say "power_w $total"
say "status $status"
puts [format "search energy: %s %s %.3f mW (internal %.3f, switching %.3f, leakage %.4f), with %d copies of %.3f mW in all: %s" \
  $level $mode [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
  $copy_count [expr {$copy_total * 1e3}] $status]

# Write the level's figures
file mkdir [file dirname $out]
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
if {$status ne "PASS"} { exit 1 }
exit 0
