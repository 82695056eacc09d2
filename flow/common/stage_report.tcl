# Stage figures

# Write setup and hold slack at each corner, the clock figures and the area of
# the loaded design to STAGE_REPORTS/<stage>.txt. The caller sets
# report_stage and the parasitics.
file mkdir $::env(STAGE_REPORTS)
set report_file $::env(STAGE_REPORTS)/$report_stage.txt
set handle [open $report_file.tmp w]
foreach scene [lmap scene [sta::scenes] {$scene name}] {
  puts $handle [format "%-10s setup WNS %8.3f ns  TNS %10.3f ns  hold WNS %8.3f ns  TNS %10.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $handle

# Append the clock arrivals. Every stage that reports comes after the tree.
source $::env(PROJECT_DIR)/flow/common/clock_report.tcl
set handle [open $report_file.tmp a]
puts $handle [report_clock_arrivals $::env(CORNERS)]
close $handle
report_design_area >> $report_file.tmp
file rename -force $report_file.tmp $report_file
puts "stage report: [exec cat $report_file]"

# Keep the worst paths of each side
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $::env(STAGE_REPORTS)/${report_stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -digits 3 > $::env(STAGE_REPORTS)/${report_stage}_hold_paths.txt
