# Paths into the detector's first stage

set_thread_count $::env(MEASURE_THREADS)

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

# Time the synthesized netlist as it stands
read_rtl -top acq_corr $::env(MEASURE_NETLIST)
link_design -as_written acq_corr
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(MEASURE_SDC)

# Find the start and end registers, and stop on a pattern that fits none
set stage $::env(FIRST_STAGE)
set groups [list \
  sram "u_sums_i.read_data* u_sums_q.read_data*" \
  dump "u_dump.sums_data_*"]
set ends [get_cells u_detect.${stage}_*]
if {[llength $ends] == 0} {
  error "no register u_detect.${stage}_*"
}
puts "first stage paths: [llength $ends] registers of the stage $stage"

# Check that the netlist times as synthesis reported it
set results [open $::env(MEASURE_RESULTS)]
set reported [regexp -inline {worst slack (-?[0-9.]+)} [read $results]]
close $results
if {$reported eq ""} {
  error "no worst slack in $::env(MEASURE_RESULTS)"
}
set worst [worst_slack -max]
if {abs($worst - [lindex $reported 1]) > 0.0001} {
  error "worst slack $worst against [lindex $reported 1] in $::env(MEASURE_RESULTS)"
}
puts "first stage paths: worst slack [format %.4f $worst] ns, as synthesis reported"

# Report the worst path of each group, and of any start
set out $::env(MEASURE_OUT)
foreach {group patterns} $groups {
  set starts [get_cells $patterns]
  if {[llength $starts] == 0} {
    error "no register $patterns"
  }
  puts "first stage paths: $group, [llength $starts] registers"
  report_checks -path_count 1 -from $starts -to $ends > $out/first_stage_$group.txt
}
report_checks -path_count 1 -to $ends > $out/first_stage_any.txt
