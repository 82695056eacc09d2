# Repair after detailed routing

# Repair setup and hold on extracted parasitics, in both modes, and route the
# changed nets again. Hold into the SRAMs loses up to 0.1 ns between global
# routes and extraction, which the margin of the earlier steps does not cover
# at sign-off's fast corner.
# Keep the level's slew and load margins, since sign-off extracts at maximum
# RC and reads more than the flow's extraction on long nets.
source $::env(PROJECT_DIR)/flow/common/modes.tcl
set design_args {}
foreach {variable option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($variable)]} {
    lappend design_args $option $::env($variable)
  }
}
set setup_margin [expr {[info exists ::env(ROUTED_SETUP_MARGIN)] ? $::env(ROUTED_SETUP_MARGIN) : 0}]

# Keep the weakest buffers out of this repair where a level asks. repair_design
# runs here only on limits broken at the flow's nominal extraction, so a new
# buffer on a long wire can end over its limit at sign-off's maximum RC.
if {[info exists ::env(ROUTED_DONT_USE)]} {
  set_dont_use $::env(ROUTED_DONT_USE)
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -design_args $design_args
