# Clock insertion and skew across the levels

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set out_dir [setting CHECK_OUT]
file mkdir $out_dir

# Run each mode and corner in a session of its own
# Generated clocks take a mix of corners where several are loaded, so every
# session reads one corner and one mode, and this first session only starts
# them and adds up their results.
if {![info exists ::env(CHECK_SESSION)]} {
  # Check the top places the named copies of the partition, and no other
  source [file join [file dirname [info script]] partition_copies.tcl]
  set problem [partition_copies_problem [setting CHECK_TOP_NETLIST] [setting CHECK_PARTITION_NETLIST] \
    [setting CHECK_PARTITION_CELL] [setting CHECK_COPIES]]
  if {$problem ne ""} {
    puts [format "  %-34s FAIL  %s" partition $problem]
    puts "0 passed, 1 failed"
    exit 1
  }
  puts "clock check: [llength [setting CHECK_COPIES]] copies of [setting CHECK_PARTITION_CELL] in [setting CHECK_TOP_NETLIST]"

  set threads [setting CHECK_THREADS 4]
  set passed 0
  set failed 0
  foreach corner [setting CHECK_CORNERS "slow fast"] {
    foreach mode [setting CHECK_MODES "full_rate reduced_power"] {
      set stem $out_dir/${mode}_$corner
      file delete -force $stem.txt
      puts "clock check: $mode at the $corner corner"
      flush stdout
      set start [clock milliseconds]
      set ::env(CHECK_SESSION) "$mode $corner"
      catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >& $stem.log}
      unset ::env(CHECK_SESSION)
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
      if {![file exists $stem.txt]} {
        puts [format "  %-34s FAIL  the session ended without results, see %s" "$mode/$corner" $stem.log]
        incr failed
        continue
      }
      set results [open $stem.txt]
      foreach line [split [string trim [read $results]] "\n"] {
        lassign $line item status text
        puts [format "  %-34s %-4s  %s" $item $status $text]
        if {$status eq "PASS"} { incr passed } else { incr failed }
      }
      close $results
      puts [format "  %.1f s" $seconds]
    }
  }
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

lassign $::env(CHECK_SESSION) mode corner
set top [setting CHECK_TOP]
set copies [setting CHECK_COPIES]
set results {}

# Limits in ns, insertion then skew
set limits {
  clk_core {5.1 0.6}
  clk_samp {2.7 0.5}
  clk_sys {2.7 0.5}
}

# Check the inputs
set top_netlist [setting CHECK_TOP_NETLIST]
set top_spef [setting CHECK_TOP_SPEF]
set partition_netlist [setting CHECK_PARTITION_NETLIST]
set partition_spef [setting CHECK_PARTITION_SPEF]
set sdc constraints/${top}_$mode.sdc
foreach file [list $top_netlist $top_spef $partition_netlist $partition_spef $sdc] {
  if {![file exists $file]} {
    error "$file does not exist; route both levels first"
  }
}

# Check the top was routed after the partition
# A partition routed again leaves the top's tree balanced on its old views.
if {[file mtime $partition_netlist] > [file mtime $top_netlist]} {
  lappend results [list $mode/$corner/levels FAIL "the partition's final netlist is newer than the top's; route the top again"]
} else {
  lappend results [list $mode/$corner/levels PASS "the top was routed after the partition"]
}

# Read cells and macros at this corner
foreach lef [setting CHECK_LEFS] {
  read_lef $lef
}
foreach lib [setting CHECK_LIBS_[string toupper $corner]] {
  read_liberty $lib
}

# Link the top over the partition netlist
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -hier $top

# Annotate every level
# Each copy of the partition takes the partition's SPEF unless
# CHECK_SPEF_<copy> names another. The final netlists leave out the antenna
# diodes, so their SPEF nodes are dropped with a warning each, and their pin
# load (about 1 fF) is not counted.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach copy $::copies {
    read_spef -path $copy [setting CHECK_SPEF_$copy $::partition_spef]
  }
}
read_parasitics

# Read the top's constraints with the tree built
# clk_core is generated at the test mux output from the selected source
# port, so its propagated arrival counts from that port through both muxes.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics

# Arrival of a clock edge at one pin, early and late
proc arrival {pin pattern} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp "$pattern (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

# Level of a sink, the top or a partition copy
proc level {name} {
  set first [lindex [split $name /] 0]
  if {$first in $::copies && [string first / $name] > 0} {
    return $first
  }
  return top
}

set srams [get_cells -hier -filter "ref_name =~ RM_IHPSG13*"]

foreach {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  if {[llength [get_clocks -quiet $clock]] == 0} {
    lappend results [list $mode/$corner/$clock FAIL "no such clock in the SDC"]
    continue
  }

  # Collect the sinks, registers at their active edge and SRAM clock pins
  set sinks {}
  set missing 0
  foreach {edge pattern} [list rise "\\($clock \\^\\) r" fall "\\($clock v\\) f"] {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set times [arrival $pin $pattern]
      if {[llength $times] == 0} {
        incr missing
        continue
      }
      dict set sinks [get_full_name $pin] [list register {*}$times]
    }
  }
  foreach sram $srams {
    set pin [get_pins [get_full_name $sram]/A_CLK]
    set times [arrival $pin "\\($clock \\^\\) r"]
    if {[llength $times] > 0} {
      dict set sinks [get_full_name $pin] [list sram {*}$times]
    }
  }

  # Count sinks by level
  set counts {}
  dict for {name sink} $sinks {
    dict incr counts "[level $name] [lindex $sink 0]"
  }
  set summary {}
  foreach where [concat top $copies] {
    set registers [expr {[dict exists $counts "$where register"] ? [dict get $counts "$where register"] : 0}]
    set macros [expr {[dict exists $counts "$where sram"] ? [dict get $counts "$where sram"] : 0}]
    if {$registers + $macros > 0} {
      lappend summary "$where $registers+$macros"
    }
  }
  set summary "[join $summary {, }] (registers+SRAMs)"
  puts "$clock sinks: $summary"

  # Check the sinks of clk_core reach into every copy and every SRAM
  set ok [expr {[dict size $sinks] > 0 && $missing == 0}]
  if {$clock eq "clk_core"} {
    set sram_pins 0
    foreach copy $copies {
      if {![dict exists $counts "$copy register"]} {
        set ok 0
      }
    }
    dict for {key count} $counts {
      if {[lindex $key 1] eq "sram"} {
        incr sram_pins $count
      }
    }
    if {$sram_pins != [llength $srams]} {
      set ok 0
    }
    set summary "$summary, $sram_pins of [llength $srams] SRAMs"
  }
  if {$missing > 0} {
    set summary "$summary, $missing registers without an arrival"
  }
  lappend results [list "$mode/$corner/$clock sinks" [expr {$ok ? "PASS" : "FAIL"}] $summary]
  if {[dict size $sinks] == 0} {
    continue
  }

  # Measure insertion at the latest sink and skew between midpoints
  # Insertion takes the late arrival. Skew takes the midpoint of early and
  # late at each sink, so that the derates alone add no skew.
  set latest ""
  set first ""
  set last ""
  dict for {name sink} $sinks {
    lassign $sink kind early late
    set middle [expr {($early + $late) / 2.0}]
    if {$latest eq "" || $late > [lindex $latest 1]} {
      set latest [list $name $late]
    }
    if {$first eq "" || $middle < [lindex $first 1]} {
      set first [list $name $middle]
    }
    if {$last eq "" || $middle > [lindex $last 1]} {
      set last [list $name $middle]
    }
  }
  set insertion [lindex $latest 1]
  set skew [expr {[lindex $last 1] - [lindex $first 1]}]
  set status [expr {$insertion <= $insertion_limit ? "PASS" : "FAIL"}]
  lappend results [list "$mode/$corner/$clock insertion" $status \
    [format "%.3f ns, limit %.1f, at %s" $insertion $insertion_limit [lindex $latest 0]]]
  set status [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
  lappend results [list "$mode/$corner/$clock skew" $status \
    [format "%.3f ns, limit %.1f, %.3f at %s to %.3f at %s" $skew $skew_limit \
      [lindex $first 1] [lindex $first 0] [lindex $last 1] [lindex $last 0]]]

  # Keep every sink's arrival for reading
  set file [open $out_dir/${mode}_${corner}_$clock.txt w]
  puts $file "# sink kind early late (ns)"
  dict for {name sink} $sinks {
    puts $file "$name $sink"
  }
  close $file
}

# Write the results for the first session
set file [open $out_dir/${mode}_$corner.txt w]
foreach result $results {
  puts $file $result
}
close $file
