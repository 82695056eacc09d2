# Timing views against the routed block

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Split an SDC into whole statements, joining the continued lines
proc sdc_statements {path} {
  set statements {}
  set current ""
  foreach line [read_lines $path] {
    if {$current eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      continue
    }
    if {[string index $line end] eq "\\"} {
      append current [string range $line 0 end-1] " "
      continue
    }
    lappend statements "$current$line"
    set current ""
  }
  return $statements
}

# Compare the results of both sides of one view
proc compare {name out_dir tolerance} {
  set sides {}
  foreach side {block view} {
    set found [dict create]
    foreach line [read_lines $out_dir/${name}_$side.txt] {
      switch [lindex $line 0] {
        slack { dict set found slack [lindex $line 1] [lindex $line 2] [lrange $line 3 4] }
        period { dict set found period [lindex $line 1] [lindex $line 2] }
        note { if {$side eq "view"} { puts "  [lindex $line 1]" } }
      }
    }
    lappend sides $found
  }
  lassign $sides block view

  set worst 0.0
  set worst_at "none"
  set faults {}
  set differences {}
  set compared 0
  foreach {kind key} {slack port period clock} {
    if {![dict exists $block $kind]} {
      lappend faults "no $kind in the routed block"
      continue
    }
    dict for {item entry} [dict get $block $kind] {
      set checks [expr {$kind eq "slack" ? $entry : [dict create period $entry]}]
      dict for {check value} $checks {
        set path [expr {$kind eq "slack" ? [list slack $item $check] : [list period $item]}]
        if {![dict exists $view {*}$path]} {
          lappend faults "$item $check missing from the view"
          continue
        }
        set other [dict get $view {*}$path]
        lassign $value slack clock
        lassign $other other_slack other_clock
        if {$kind eq "slack" && $clock ne $other_clock} {
          lappend faults "$item $check timed against $other_clock in the view and $clock in the block"
          continue
        }
        if {$slack eq "none" || $other_slack eq "none"} {
          if {$slack ne $other_slack} {
            lappend faults "$item $check timed on one side only"
          }
          continue
        }
        incr compared
        set difference [expr {abs($other_slack - $slack)}]
        lappend differences [list $difference $item $check $slack $other_slack]
        if {$difference > $worst} {
          set worst $difference
          set worst_at [format "%s %s (block %+.3f, view %+.3f)" $item $check $slack $other_slack]
        }
      }
    }
  }
  write_lines $out_dir/${name}_differences.txt [lmap item [lsort -real -decreasing -index 0 $differences] {
    format "%-16s %-7s block %+9.4f view %+9.4f difference %.4f" {*}[lrange $item 1 end] [lindex $item 0]
  }]
  set status [expr {[llength $faults] == 0 && $compared > 0 && $worst <= $tolerance ? "PASS" : "FAIL"}]
  set text [format "worst difference %.4f ns at %s, %d values compared" $worst $worst_at $compared]
  if {[llength $faults] > 0} {
    append text "; [llength $faults] faults, first: [lindex $faults 0]"
  }
  return [list $status $text]
}

set out_dir [file normalize [setting CHECK_OUT]]
file mkdir $out_dir
set top [setting CHECK_TOP]
set partition [setting CHECK_PARTITION]

# Start every side in a session of its own
# One session reads one corner. The routed block's session comes first,
# because the view's session takes the clock arrival of the SDC's reference
# pins from it.
if {![info exists ::env(CHECK_SESSION)]} {
  set tolerance [setting CHECK_TOLERANCE]
  set passed 0
  set failed 0
  foreach view [setting CHECK_VIEWS] {
    lassign $view name lib mode corner sdc
    set block_sdc [setting CHECK_SDC_DIR]/${top}_$mode.sdc
    puts "views: $name, $mode at the $corner corner, [file tail $lib] with [file tail $sdc]"
    flush stdout
    set start [clock milliseconds]
    set missing ""
    foreach side {block view} {
      set stem $out_dir/${name}_$side
      file delete -force $stem.txt
      set ::env(CHECK_SESSION) [list $side $name $lib $mode $corner $sdc $block_sdc]
      catch {exec [info nameofexecutable] -no_init -no_splash -threads [setting CHECK_THREADS 2] -exit [info script] >& $stem.log}
      unset ::env(CHECK_SESSION)
      if {![file exists $stem.txt]} {
        set missing "the $side session ended without results, see $stem.log"
        break
      }
    }
    if {$missing ne ""} {
      lassign [list FAIL $missing] status text
    } else {
      lassign [compare $name $out_dir $tolerance] status text
    }
    puts [format "  %-20s %s  %s, %.1f s" $name $status $text [expr {([clock milliseconds] - $start) / 1000.0}]]
    if {$status eq "PASS"} { incr passed } else { incr failed }
  }
  puts "views: $top with $partition from [setting CHECK_PARTITION_DIR], tolerance $tolerance ns"
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

lassign $::env(CHECK_SESSION) side name lib mode corner sdc block_sdc
set results {}
set statements [sdc_statements [expr {$side eq "block" ? $block_sdc : $sdc}]]

# Read the cells of this corner
foreach file [setting CHECK_LIBS_[string toupper $corner]] {
  read_liberty $file
}
if {$side eq "block"} {
  read_liberty [setting CHECK_PARTITION_DIR]/${partition}_${mode}_$corner.lib
  read_verilog [setting CHECK_NETLIST]
  link_design $top
  read_spef [setting CHECK_SPEF]

  # Refuse a block without its partition copies
  set copies [llength [get_cells -quiet -hierarchical -filter "ref_name == $partition"]]
  if {$copies != [setting CHECK_COPIES]} {
    error "$top places $copies copies of $partition, not [setting CHECK_COPIES]"
  }
} else {
  read_liberty $lib

  # Wrap the view in a design of the same ports
  set ports {}
  set lines {}
  set netlist [open [setting CHECK_NETLIST]]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range port]} {
      lappend ports $port
      lappend lines " $direction $range$port;"
    } elseif {[regexp {^\s*(wire|assign|endmodule)} $line]} {
      break
    }
  }
  close $netlist
  set wrapper $out_dir/${name}_wrapper.v
  set connections [join [lmap port $ports { format ".%s(%s)" $port $port }] ", "]
  if {[llength $ports] == 0} {
    error "no ports of $top in [setting CHECK_NETLIST]"
  }
  write_lines $wrapper [list "module ${top}_view ([join $ports ", "]);" {*}$lines \
    " $top u_view ($connections);" "endmodule"]
  read_verilog $wrapper
  link_design ${top}_view
}

# Load the SDC less the port delays counted from a register
# The view has no inner pins, so there a statement that names one is left
# out, and so is every statement that names a clock created on one. A port
# bound with -ignore_clock_latency is timed with the latency on both sides,
# because the view's arcs hold the clock tree.
set inner_clocks {}
set masters [dict create]
set dropped 0
set bounds 0
set counted_from_register {}
foreach statement $statements {
  regexp {^(\S+)} $statement -> command
  if {$command eq "current_design"} {
    continue
  }
  if {$command in {set_input_delay set_output_delay} && [string match "*-reference_pin*" $statement]} {
    lappend counted_from_register $statement
    continue
  }
  if {$command eq "create_generated_clock"} {
    regexp { -name (\S+)} $statement -> clock
    regexp {\-master_clock \[get_clocks \{(\S+)\}\]} $statement -> master
    dict set masters $clock $master
    if {$side eq "view" && [string match "*get_pins*" $statement]} {
      lappend inner_clocks $clock
      incr dropped
      continue
    }
  }
  if {$command eq "set_max_delay" && [string match "*get_ports*" $statement]} {
    set statement [regsub { -ignore_clock_latency} $statement ""]
    incr bounds
  }
  if {$side eq "view"} {
    set names_inner [regexp {get_(pins|cells|nets)} $statement]
    foreach clock $inner_clocks {
      if {[regexp "(^|\[\\s\{\])${clock}(\$|\[\\s\}\])" $statement]} {
        set names_inner 1
      }
    }
    if {$names_inner} {
      incr dropped
      continue
    }
  }
  eval $statement
}

# Check every driver is annotated, but the open outputs of spare cells
if {$side eq "block"} {
  source [file join [file dirname [info script]] unannotated.tcl]
  lassign [unannotated_drivers] missing spare_outputs
  if {$missing < 0 || $missing != $spare_outputs} {
    error "[expr {$missing - $spare_outputs}] unannotated drivers in the routed block"
  }
  puts "views: every driver of the routed block annotated but $spare_outputs open spare or unloaded tie outputs"
}

# Measure the clock arrival at every reference pin of either SDC
# The clocks are complete without the port delays, so the block gives the
# arrivals now, and the view's session reads them from the block's results.
set arrival [dict create]
if {$side eq "block"} {
  foreach statement [concat $statements [sdc_statements $sdc]] {
    if {[regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $statement -> pin] && ![dict exists $arrival $pin]} {
      with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin: $text"
      }
      dict set arrival $pin [list $early $late]
      lappend results [list reference $pin $early $late]
    }
  }
} else {
  foreach line [read_lines $out_dir/${name}_block.txt] {
    if {[lindex $line 0] eq "reference"} {
      dict set arrival [lindex $line 1] [lrange $line 2 3]
    }
  }
}

# Count those port delays from the clock port on both sides
# A view cannot name the register, and its arcs hold the clock tree, so the
# delay moves by the register's clock arrival in the routed block. Both sides
# take the same moved delays, and the comparison then measures the view alone.
foreach statement $counted_from_register {
  if {![regexp {^(\S+) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\](.*)$} $statement -> command value head pin tail]} {
    error "cannot read the port delay: $statement"
  }
  if {![dict exists $arrival $pin]} {
    error "no clock arrival for the reference pin $pin"
  }
  lassign [dict get $arrival $pin] early late
  set sign [expr {$command eq "set_input_delay" ? 1.0 : -1.0}]
  set arguments "$head$tail"
  set bound_of both
  regexp { -(max|min)( |$)} $arguments -> bound_of

  # Launch with the late arrival for setup and the early for hold, capture
  # the other way round
  set latencies [expr {$sign > 0 ? [list $late $early] : [list $early $late]}]
  foreach bound {max min} latency $latencies {
    if {$bound_of ne "both" && $bound_of ne $bound} {
      continue
    }
    set moved "$command [expr {$value + $sign * $latency}] $arguments"
    if {$bound_of eq "both"} {
      append moved " -$bound"
    }
    eval $moved
  }
}
lappend results [list note "[llength $counted_from_register] port delays counted from the clock port,\
  $bounds port bounds timed with the clock latency, $dropped statements on inner pins or clocks left out of the view"]

# Name each clock by its source port
proc source_clock {clock} {
  if {$clock in {"" NULL}} {
    return "none"
  }
  set name [get_name $clock]
  while {[dict exists $::masters $name]} {
    set name [dict get $::masters $name]
  }
  return $name
}

# Take the worst setup and hold slack through every data port, with the
# clock of the block's side of the path
# A path that ends inside the block at a point without a clock (an internal
# path endpoint of a set_max_delay) has no arc in a view, so only paths with a
# clock at the block's side count on either side.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports || $port_name in {VDD VSS}} {
    continue
  }
  set inside [expr {[get_property $port direction] eq "input" ? "endpoint_clock" : "startpoint_clock"}]
  foreach {check delay} {setup max hold min} {
    set slack none
    set clock none
    foreach path [find_timing_paths -through $port -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set value [get_property $path slack]
      set path_clock [source_clock [get_property $path $inside]]
      if {$path_clock ne "none" && ($slack eq "none" || $value < $slack)} {
        set slack $value
        set clock $path_clock
      }
    }
    lappend results [list slack $port_name $check $slack $clock]
  }
}

# Take the shortest period of every port clock
# The view gives it as a minimum_period check on the clock pin. The block
# gives it as the period less the worst setup slack from the clock's
# registers to its own registers and to the enables of its clock gates,
# whose gating checks the view's period counts too, among paths to other
# clocks too.
if {$side eq "block"} {
  set gate_enables {}
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
    lappend gate_enables [get_pins [get_full_name $gate]/GATE]
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    if {[get_property $clock is_generated]} {
      continue
    }
    set shortest none
    set registers [all_registers -clock $clock_name]
    if {[llength $registers] > 0} {
      set ends [concat $registers $gate_enables]
      foreach path [find_timing_paths -from $registers -to $ends -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
        set ends [lmap end {startpoint_clock endpoint_clock} {
          set end_clock [get_property $path $end]
          expr {$end_clock in {"" NULL} ? "none" : [get_name $end_clock]}
        }]
        if {$ends eq [list $clock_name $clock_name]} {
          set value [expr {[get_property $clock period] - [get_property $path slack]}]
          if {$shortest eq "none" || $value > $shortest} {
            set shortest $value
          }
        }
      }
    }
    lappend results [list period $clock_name $shortest]
  }
} else {
  # Shrink every period so that each clock pin's check is reported
  set clock_pins {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    lappend clock_pins [get_name $clock] [get_full_name [lindex $sources 0]]
    create_clock -name [get_name $clock] -period 0.001 $sources
  }
  with_output_to_variable text {report_check_types -min_period -violators -verbose -digits 6}
  set found [dict create]
  foreach {match pin value} [regexp -all -inline {Pin: u_view/(\S+)\s+\S+\s+period\s+(-?[0-9.]+)\s+min period} $text] {
    dict set found $pin [expr {abs($value)}]
  }
  foreach {clock_name pin} $clock_pins {
    lappend results [list period $clock_name [expr {[dict exists $found $pin] ? [dict get $found $pin] : "none"}]]
  }
}

# Keep the paths of the ports asked for
foreach port [setting CHECK_REPORT_PORTS none] {
  if {$port eq "none"} {
    continue
  }
  with_output_to_variable report [list report_checks -through [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 4]
  write_lines $out_dir/${name}_${side}_[regsub -all {[^A-Za-z0-9_]} $port _].rpt [list $report]
}

# Write the results for the first session
write_lines $out_dir/${name}_$side.txt $results
