# Placement checks

# Each check adds its failures to this list; the step fails if any is left.
set failures {}
set reports $::env(CHECK_REPORTS)
file mkdir $reports

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the constraints, counting every query that matches nothing
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query original_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [original_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename original_$query $query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Time with 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Check that every endpoint is constrained. The timer lists an endpoint whose
# only start is a static port without a clock, such as scan_in in the
# functional modes, even where a set_max_delay bounds that path, so such
# endpoints count as bounded when a path to them reaches a required time.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [split [string trim [sta::redirect_string_end]] "\n"]
set unconstrained {}
set bounded {}
foreach line $listed {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $name]
  }
  set paths [expr {[llength $pins] == 1 ? [find_timing_paths -to $pins -path_delay max] : {}}]
  if {[llength $paths] > 0 && [get_property [lindex $paths 0] slack] ne "INF"} {
    lappend bounded $name
  } else {
    lappend unconstrained $name
  }
}
set handle [open $reports/unconstrained.txt w]
puts $handle "bounded by a path delay exception alone:"
puts $handle [join $bounded "\n"]
puts $handle "unconstrained:"
puts $handle [join $unconstrained "\n"]
close $handle
puts "placement checks: [llength $bounded] endpoints bounded by exceptions alone, [llength $unconstrained] unconstrained"
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, see $reports/unconstrained.txt"
}

# Check macros: placed and fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Check that every supply pin of every cell and macro is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        if {$open_supplies < 20} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
        incr open_supplies
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins are not connected"
}

# Check that the grid reaches every supply pin. Before legal placement the
# cells sit off their rows, so only the grid itself is checked then.
set grid_options {}
if {!$::env(CHECK_LEGAL)} {
  set grid_options -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# Check that scan_en reaches every scan flop, true and not inverted, through a
# tree of buffers and inverter pairs with a fanout of 8 or less
set scan_loads 0
set inverted_loads 0
set widest 0
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      if {$inverted} {
        incr inverted_loads
      } else {
        incr scan_loads
      }
    } elseif {[string match sg13g2_buf* $master]} {
      lappend pending [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv* $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  set widest [expr {max($widest, $fanout)}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr scan_flops
  }
}
# Without the placer's own repair the tree is built when the placement is
# repaired, so its fanout is judged on the legal placement alone.
if {$scan_loads != $scan_flops || $inverted_loads > 0 || ($widest > 8 && $::env(CHECK_LEGAL))} {
  lappend failures "scan_en reaches $scan_loads of $scan_flops scan flops ($inverted_loads inverted), with a fanout of up to $widest"
}

# Report timing and area
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 3 > $reports/hold_paths.txt
report_design_area > $reports/area.txt

set handle [open $::env(CHECK_RESULT).tmp w]
puts $handle "worst setup slack: [format %.3f [worst_slack -max]] ns"
puts $handle "total negative setup slack: [format %.3f [total_negative_slack -max]] ns"
puts $handle "worst hold slack: [format %.3f [worst_slack -min]] ns"
puts $handle "scan_en tree: $scan_loads scan flops, largest fanout $widest"
puts $handle "area: [string trim [exec cat $reports/area.txt]]"
foreach failure $failures {
  puts $handle "FAIL: $failure"
}
close $handle
puts [exec cat $::env(CHECK_RESULT).tmp]

if {[llength $failures] > 0} {
  puts "placement checks: [llength $failures] failed"
  exit 1
}
file rename -force $::env(CHECK_RESULT).tmp $::env(CHECK_RESULT)
puts "placement checks: all passed"
