# Flat timing across the levels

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
    puts [format "  %-28s FAIL  %s" partition $problem]
    puts "0 passed, 1 failed"
    exit 1
  }
  puts "flat timing: [llength [setting CHECK_COPIES]] copies of [setting CHECK_PARTITION_CELL] in [setting CHECK_TOP_NETLIST]"

  set threads [setting CHECK_THREADS 4]
  set passed 0
  set failed 0
  foreach corner [setting CHECK_CORNERS "slow fast"] {
    foreach mode [setting CHECK_MODES "full_rate reduced_power scan_shift"] {
      set stem $out_dir/${mode}_$corner
      file delete -force $stem.txt
      puts "flat timing: $mode at the $corner corner"
      flush stdout
      set start [clock milliseconds]
      set ::env(CHECK_SESSION) "$mode $corner"
      catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >& $stem.log}
      unset ::env(CHECK_SESSION)
      set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
      if {![file exists $stem.txt]} {
        puts [format "  %-28s FAIL  the session ended without results, see %s" "$mode/$corner" $stem.log]
        incr failed
        continue
      }
      set results [open $stem.txt]
      foreach line [split [string trim [read $results]] "\n"] {
        lassign $line item status text
        puts [format "  %-28s %-4s  %s" $item $status $text]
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

# Cut the periods when asked
# CHECK_PERIOD_SCALE multiplies every period that the SDC creates, which
# gives a bad input that setup must fail on.
set scale [setting CHECK_PERIOD_SCALE 1.0]
if {$scale != 1.0} {
  rename ::create_clock ::create_clock_as_written
  proc ::create_clock {args} {
    set at [lsearch -exact $args -period]
    lset args $at+1 [expr {[lindex $args $at+1] * $::scale}]
    ::create_clock_as_written {*}$args
  }
}

# Read the top's constraints with the tree built
# The port budgets then count from the mean clock arrival. The SPEFs are read
# again because set_load in the SDC is timed wrongly until they are.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_parasitics
foreach clock [all_clocks] {
  puts [format "clock %-10s period %8.4f ns" [get_name $clock] [get_property $clock period]]
}

# Check every driver is annotated
# A spare cell's output is left open, so it drives no wire and has nothing
# to annotate. Such drivers are counted apart; any other one fails.
source [file join [file dirname [info script]] unannotated.tcl]
lassign [unannotated_drivers] missing spare_outputs
if {$missing >= 0 && $missing == $spare_outputs} {
  lappend results [list $mode/$corner/parasitics PASS "every driver annotated but $spare_outputs open spare or unloaded tie outputs"]
} else {
  lappend results [list $mode/$corner/parasitics FAIL "[expr {$missing - $spare_outputs}] unannotated drivers in the flat design"]
}

# Find the worst setup and hold paths
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    lappend results [list $mode/$corner/$check FAIL "no timed path"]
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set from [get_full_name [get_property $worst startpoint]]
  set to [get_full_name [get_property $worst endpoint]]
  set clocks {}
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $worst $end]
    lappend clocks [expr {$clock eq "" ? "no clock" : [get_name $clock]}]
  }
  set clocks [join $clocks " to "]
  set text [format "%+.3f ns  %s -> %s (%s)" $slack $from $to $clocks]
  set status PASS
  if {$slack < 0} {
    set status FAIL

    # Count the endpoints that miss, and the ports among them
    set misses [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set ports 0
    foreach path $misses {
      if {[get_property [get_property $path endpoint] is_port]} {
        incr ports
      }
    }
    set text "$text; [llength $misses] endpoints miss, $ports of them ports"
  }
  lappend results [list $mode/$corner/$check $status $text]

  # Keep the worst paths for reading
  with_output_to_variable report {
    report_checks -path_delay $delay -group_path_count 5 -fields {slew cap fanout} -digits 3
  }
  set file [open $out_dir/${mode}_${corner}_$check.rpt w]
  puts $file $report
  close $file
}

# Time the endpoints that CHECK_ENDPOINTS names, such as an ECO's new
# register inputs
if {[info exists ::env(CHECK_ENDPOINTS)]} {
  set file [open $out_dir/${mode}_${corner}_endpoints.rpt w]
  foreach name $::env(CHECK_ENDPOINTS) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend results [list $mode/$corner/endpoint/$name FAIL "no such pin"]
      continue
    }
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -to $pin -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend results [list $mode/$corner/$check/$name FAIL "no timed path"]
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      set from [get_full_name [get_property [lindex $paths 0] startpoint]]
      lappend results [list $mode/$corner/$check/$name [expr {$slack < 0 ? "FAIL" : "PASS"}] \
        [format "%+.3f ns from %s" $slack $from]]
      with_output_to_variable report {
        report_checks -to $pin -path_delay $delay -fields {slew cap fanout} -digits 3
      }
      puts $file $report
    }
  }
  close $file
}

# Write the results for the first session
set file [open $out_dir/${mode}_$corner.txt w]
foreach result $results {
  puts $file $result
}
close $file
