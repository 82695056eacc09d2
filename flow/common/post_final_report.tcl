# Final figures

set report_stage final
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
