# Timing modes after the tree

# Name the functional mode, which clears the constraints that came with the
# database, and read the level's SDC again with the tree built, so that port
# budgets count from the registers' mean clock arrival
set_mode functional
set ::clock_tree_built 1
source $::env(LEVEL_SDC)

# Time the shift mode too, in scenes of its own, so that repair keeps its
# hold. Its clock reaches every domain through the test muxes, with other
# latencies than the functional clocks. The scenes come first, or the port
# budgets of the shift SDC find no register arrival to count from. Stages
# write the functional constraints alone.
set_mode scan_shift
foreach corner $::env(CORNERS) {
  define_scene ${corner}_shift -mode scan_shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_sdc -mode scan_shift $::env(SHIFT_SDC)

# Leave scan_en free in the flow's shift scenes. The timer passes no rising
# edge through a clock gate whose test enable is held at 1, which would leave
# every gated register of the shift mode untimed and its hold unrepaired.
unset_case_analysis [get_ports scan_en]
foreach mode {scan_shift functional} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
