# Detector first stage paths

# Read the stage with the slow corner alone
read_db $::env(STAGE_ODB)
foreach file $::env(STAGE_LIBS) {
  read_liberty $file
}
read_sdc $::env(STAGE_SDC)
if {[info exists ::env(STAGE_SPEF)] && $::env(STAGE_SPEF) ne ""} {
  read_spef $::env(STAGE_SPEF)
}
if {$::env(STAGE_PROPAGATED) == 1} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Start at the SRAM wrappers' read registers and the dump's data registers
set starts [get_cells -quiet {u_sums_i.read_data* u_sums_q.read_data* u_dump.sums_data_i* u_dump.sums_data_q*}]
set ends [get_cells -quiet {u_detect.square_i* u_detect.square_q*}]
if {[llength $starts] == 0 || [llength $ends] == 0} {
  puts "stage paths: no start or end registers found ([llength $starts] starts, [llength $ends] ends)"
  exit 1
}
puts "stage paths: [llength $starts] start registers, [llength $ends] end registers"

# Report the worst path and the slack of the stage
report_checks -from $starts -to $ends -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
set paths [find_timing_paths -from $starts -to $ends -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "stage paths: no timed path from the read registers to the first stage"
  exit 1
}
puts [format "stage paths: worst first-stage slack %.3f ns" [get_property [lindex $paths 0] slack]]
