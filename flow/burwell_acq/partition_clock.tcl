# Partition clock check

# The tree builder balances each partition's clock pin by the clock tree
# latency in the partition's timing view, which is its earliest clock path,
# an SRAM pin with the early derate. Its registers are clocked, on average,
# later. Compare the partitions' mean register arrival, from their pins'
# arrival here and the mean in the partition's final report, with the top's
# mean at each corner, and stop if the two levels drift apart by more than
# CTS_PARTITION_OFFSET.
source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
set block [ord::get_db_block]

# Find the partition's abstract
# It is the one LEF of the flow that lies in the build folder, and the
# partition's report must lie beside it, so that the copies, their views and
# the report all come from the same partition level.
set build $::env(BUILD_DIR)
set abstracts {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {[string first $build/ $lef] == 0} {
    lappend abstracts $lef
  }
}
if {[llength $abstracts] != 1} {
  error "partition clock: [llength $abstracts] partition abstracts in $build among ADDITIONAL_LEFS"
}
set abstract [lindex $abstracts 0]
set report_folder [file dirname [file dirname $::env(PARTITION_CLOCK_REPORT)]]
if {$report_folder ne [file dirname $abstract]} {
  error "partition clock: the report $::env(PARTITION_CLOCK_REPORT) is not of the partition $abstract"
}
set stream [open $abstract]
set partition_cells [lmap {line name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $stream]] { set name }]
close $stream
if {[llength $partition_cells] != 1} {
  error "partition clock: $abstract defines [llength $partition_cells] macros"
}
set partition_cell [lindex $partition_cells 0]

# Find its copies
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_cell} {
    lappend copies $inst
  }
}
if {[llength $copies] == 0} {
  error "partition clock: no copy of $partition_cell in [$block getName]"
}
puts "partition clock: [llength $copies] copies of $partition_cell from $abstract"

foreach corner $::env(CORNERS) {
  # Read the partition's mean register arrival at this corner
  set partition_mean {}
  set in_corner 0
  foreach line [split [exec cat $::env(PARTITION_CLOCK_REPORT)] "\n"] {
    if {[regexp {^clk_core at (\S+), clock pin arrival} $line -> at]} {
      set in_corner [expr {$at eq $corner}]
    } elseif {$in_corner && [regexp {^\s+registers\s+\d+\s+min\s+\S+\s+mean\s+(\S+)} $line -> mean]} {
      set partition_mean $mean
    }
  }
  if {$partition_mean eq ""} {
    error "partition clock: no $corner register mean in $::env(PARTITION_CLOCK_REPORT)"
  }

  # Take the top's mean register arrival and each partition pin's arrival
  set top_times {}
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set time [clock_pin_arrival $pin $corner clk_core]
    if {$time eq ""} {
      continue
    }
    if {![[[$block findInst [get_name [$pin instance]]] getMaster] isBlock]} {
      lappend top_times $time
    }
  }
  if {[llength $top_times] == 0} {
    error "partition clock: no top register has a clk_core arrival at $corner"
  }
  set pin_times {}
  foreach inst $copies {
    set pin [get_pins -quiet [$inst getName]/clk_core]
    set time {}
    if {[llength $pin] == 1} {
      set time [clock_pin_arrival $pin $corner clk_core]
    }
    if {$time eq ""} {
      error "partition clock: [$inst getName]/clk_core has no clk_core arrival at $corner"
    }
    lappend pin_times $time
  }
  set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  foreach time $pin_times {
    set offset [expr {$time + $partition_mean - $top_mean}]
    puts [format "partition clock: %s pin at %.3f ns, registers at %.3f ns on average, top registers at %.3f ns, %+.3f ns" \
      $corner $time [expr {$time + $partition_mean}] $top_mean $offset]
    if {abs($offset) > $::env(CTS_PARTITION_OFFSET)} {
      error "partition clock: the partition's registers are $offset ns from the top's at $corner"
    }
  }
}
