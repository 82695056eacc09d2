# Timing repair after the clock tree

source $::env(PROJECT_DIR)/flow/common/modes.tcl

# Take the SRAM clock pins earlier where the level asks for it
if {[info exists ::env(SRAM_CLOCK_LEVELS)] && $::env(SRAM_CLOCK_LEVELS) > 0} {
  source $::env(PROJECT_DIR)/flow/common/sram_clock.tcl
}
estimate_parasitics -placement

# Repair setup and hold in both modes at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check the tree where the level asks for it
if {[info exists ::env(CTS_CHECK_TCL)]} {
  source $::env(CTS_CHECK_TCL)
}

set report_stage cts
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
