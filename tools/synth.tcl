# Synthesis of one level

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

# Read libraries, slow corner, SRAM last
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# Read LEF for the wire estimate
read_lef -tech $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Bar cells
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the RTL under its own name and polarity, so that the
# sign-off register check and the equivalence proof can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read RTL
set rtl_args [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_args -blackbox $module
}
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend rtl_args -parameter $parameter
}
foreach define $::env(SYNTH_DEFINES) {
  lappend rtl_args -define $define
}
read_rtl {*}$rtl_args {*}$::env(SYNTH_FILES)

# Read constraints
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Synthesize at high effort, which maps the logic that has slack into
# smaller cells than the default effort does
synthesize -effort high -stages $out_dir/stages

# Write netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
