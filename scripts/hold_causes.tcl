# Hold buffers of a routed level by cause
#
# Every hold buffer that the repair added (instances named hold<N> at the
# level's own top) is grouped into chains of connected hold buffers. For each
# chain and each load it drives, the worst hold path through the chain is
# found in each mode and corner, with its slack, the delay the chain adds on
# that path, its launch and capture clocks and the clock branches of its
# launch and capture registers. scripts/hold_causes.py turns the tables into
# counts by mode, corner, endpoint group and branch pair.
#
# The level is read as the repair read it: a top links the partition as its
# timing view, so chains into the partition end at its pins.
#
# The modes are the ones the repair timed: the functional mode of the level's
# main SDC, and scan_shift with scan_en left free, as the flow's shift scenes
# leave it. In the shift session the script also writes the scan_clk arrival
# at every register clock pin, and the registers of the clk_samp crossings,
# for the table of clock offsets.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set out_dir [setting HOLD_OUT]
file mkdir $out_dir

# Run each mode and corner in a session of its own, the functional mode
# first, since the shift session reads the functional clock of each register
if {![info exists ::env(HOLD_SESSION)]} {
  set threads [setting HOLD_THREADS 4]
  set failed 0
  foreach corner [setting HOLD_CORNERS "slow fast"] {
    foreach mode [list [setting HOLD_FUNCTIONAL full_rate] scan_shift] {
      set stem $out_dir/${mode}_$corner
      file delete -force $stem.done
      puts "hold causes: $mode at the $corner corner"
      flush stdout
      set ::env(HOLD_SESSION) "$mode $corner"
      catch {exec [info nameofexecutable] -no_init -no_splash -threads $threads -exit [info script] >& $stem.log}
      unset ::env(HOLD_SESSION)
      if {![file exists $stem.done]} {
        puts "  the session ended without results, see $stem.log"
        incr failed
      }
    }
  }
  exit [expr {$failed > 0}]
}

lassign $::env(HOLD_SESSION) mode corner
set top [setting HOLD_TOP]
set copies [setting HOLD_COPIES none]
if {$copies eq "none"} {
  set copies {}
}
set stem $out_dir/${mode}_$corner

# Read the cells, the netlists and the parasitics at this corner
foreach lef [setting HOLD_LEFS] {
  read_lef $lef
}
foreach lib [setting HOLD_LIBS_[string toupper $corner]] {
  read_liberty $lib
}
foreach netlist [setting HOLD_NETLISTS] {
  read_verilog $netlist
}
link_design -hier $top
proc read_parasitics {} {
  read_spef [setting HOLD_SPEF]
  foreach copy $::copies {
    read_spef -path $copy [setting HOLD_PARTITION_SPEF]
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc
if {$mode eq "scan_shift"} {
  unset_case_analysis [get_ports scan_en]
}
set_propagated_clock [all_clocks]
read_parasitics

# A port, or a pin of the level's top that stands for one
proc is_port {object} {
  if {[catch {get_property $object is_port} port]} {
    return 1
  }
  return $port
}

# Driver of a pin's net
proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach candidate [get_pins -quiet -of_objects $net] {
    if {[get_property $candidate direction] eq "output"} {
      return $candidate
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    return $port
  }
  return ""
}

# Clock branch of a register clock pin: the clock gate and the root test mux
# that its clock passes, walked back through buffers and inverters. A gate
# copy is named after the RTL gate it copies.
proc branch_of {clock_pin} {
  set parts {}
  set pin $clock_pin
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      lappend parts "no driver"
      break
    }
    if {[is_port $driver] || [catch {get_cells -of_objects $driver} cell]} {
      lappend parts "port [get_full_name $driver]"
      break
    }
    set ref [get_property $cell ref_name]
    set name [get_full_name $cell]
    if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|dlyb)} $ref]} {
      set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      continue
    }
    if {$ref eq "sg13g2_slgcp_1"} {
      regsub {[./]u_cell(_[0-9]+)?$} $name "" gate
      lappend parts $gate
      set pin [get_pins $name/CLK]
      continue
    }
    if {[regexp {^(.*u_scan_mux_[a-z]+)[./]u_gate_out$} $name -> mux]} {
      lappend parts $mux
      break
    }
    lappend parts "$name ($ref)"
    break
  }
  return [join [lreverse $parts] " > "]
}

# Clock pin of the register that owns a data pin, or the port itself
proc clock_pin_of {pin} {
  if {[is_port $pin]} {
    return ""
  }
  set cell [get_cells -of_objects $pin]
  foreach name {CLK A_CLK clk_core} {
    set clock [get_pins -quiet [get_full_name $cell]/$name]
    if {$clock ne ""} {
      return $clock
    }
  }
  return ""
}

set branches {}
proc branch_name {pin} {
  if {[is_port $pin]} {
    return "port"
  }
  set clock [clock_pin_of $pin]
  if {$clock eq ""} {
    return "[get_property [get_cells -of_objects $pin] ref_name] pin"
  }
  set key [get_full_name $clock]
  if {![dict exists $::branches $key]} {
    dict set ::branches $key [branch_of $clock]
  }
  return [dict get $::branches $key]
}

# Hold buffers of the level's own top and their chains
set hold_cells [get_cells -quiet hold*]
set member {}
foreach cell $hold_cells {
  dict set member [get_full_name $cell] 1
}
set chains {}
set roots {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  set driver [driver_of $input]
  if {$driver ne "" && ![is_port $driver]
      && [dict exists $member [get_full_name [get_cells -of_objects $driver]]]} {
    continue
  }
  lappend roots $cell
}

set table [open $stem.tsv w]
puts $table [join {chain cells endpoint start start_clock end_clock slack chain_delay start_branch end_branch} "\t"]
set chained 0
foreach root $roots {
  # Walk the chain forward, collecting its cells and the loads outside it
  set cells {}
  set loads {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set cell [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend cells [get_full_name $cell]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set net [get_nets -of_objects $output]
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] ne "input"} {
        continue
      }
      set owner [get_cells -of_objects $load]
      if {[dict exists $member [get_full_name $owner]]} {
        lappend queue $owner
      } else {
        lappend loads $load
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      lappend loads $port
    }
  }
  incr chained [llength $cells]
  set root_input [lindex [get_pins -of_objects $root -filter "direction == input"] 0]
  set chain_set {}
  foreach name $cells {
    dict set chain_set $name 1
  }
  # Every timing endpoint that a path through the chain reaches, with its
  # worst hold path
  set paths [find_timing_paths -path_delay min -through $root_input -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    puts $table [join [list [get_full_name $root] [llength $cells] [get_full_name [lindex $loads 0]] - - - - - - -] "\t"]
  }
  foreach path $paths {
    set load [get_property $path endpoint]
    set first ""
    set last ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[is_port $pin]} {
        continue
      }
      set owner [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $chain_set $owner]} {
        if {$first eq "" && [get_property $pin direction] eq "input"} {
          set first [get_property $point arrival]
        }
        if {[get_property $pin direction] eq "output"} {
          set last [get_property $point arrival]
        }
      }
    }
    set delay [expr {$first ne "" && $last ne "" ? $last - $first : "-"}]
    set start [get_property $path startpoint]
    set clocks {}
    foreach end {startpoint_clock endpoint_clock} {
      set clock [get_property $path $end]
      lappend clocks [expr {$clock eq "" ? "none" : [get_name $clock]}]
    }
    puts $table [join [list [get_full_name $root] [llength $cells] [get_full_name $load] [get_full_name $start] {*}$clocks \
      [format %.4f [get_property $path slack]] [expr {$delay eq "-" ? "-" : [format %.4f $delay]}] \
      [branch_name $start] [branch_name $load]] "\t"]
  }
}
close $table
puts "hold causes: [llength $hold_cells] hold buffers, $chained in [llength $roots] chains"
if {$chained != [llength $hold_cells]} {
  error "[llength $hold_cells] hold buffers but $chained in chains"
}

# Arrival of a clock edge at one pin, early and late. The report runs at the
# global level, so it takes the pin's name.
proc arrival {pin pattern} {
  with_output_to_variable text [list report_arrival -digits 4 [get_full_name $pin]]
  if {[regexp "$pattern (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

if {$mode ne "scan_shift"} {
  # Functional clock of every register clock pin
  set file [open $out_dir/domains_$corner.tsv w]
  foreach clock [all_clocks] {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      puts $file "[get_full_name $pin]\t[get_name $clock]"
    }
  }
  close $file
} else {
  # scan_clk at every register clock pin
  set file [open $out_dir/arrivals_$corner.tsv w]
  set missing 0
  foreach pin [all_registers -rise_clock scan_clk -edge_triggered -clock_pins] {
    set times [arrival $pin "\\(scan_clk \\^\\) r"]
    if {[llength $times] == 0} {
      incr missing
      continue
    }
    puts $file "[get_full_name $pin]\t[join $times \t]"
  }
  close $file
  if {$missing > 0} {
    error "$missing register clock pins have no scan_clk arrival"
  }

  # Registers at the clk_samp crossings and ports, from the functional clock
  # of each register
  set domain {}
  set file [open $out_dir/domains_$corner.tsv]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign [split $line "\t"] pin clock
    dict set domain [get_full_name [get_cells -of_objects [get_pins $pin]]] $clock
  }
  close $file
  set samp {}
  set other {}
  dict for {cell clock} $domain {
    if {$clock eq "clk_samp"} {
      lappend samp [get_cells $cell]
    } else {
      lappend other [get_cells $cell]
    }
  }
  set file [open $out_dir/crossings_$corner.tsv w]
  foreach {kind from to} [list launch $samp $other capture $other $samp port_in [all_inputs] $samp port_out $samp [all_outputs]] {
    if {[llength $from] == 0 || [llength $to] == 0} {
      continue
    }
    set paths [find_timing_paths -path_delay min -from $from -to $to -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      puts $file [join [list $kind [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [format %.4f [get_property $path slack]]] "\t"]
    }
  }
  close $file
}

close [open $stem.done w]
