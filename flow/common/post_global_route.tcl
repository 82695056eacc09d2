# Global route figures

set report_stage grt
source $::env(PROJECT_DIR)/flow/common/stage_report.tcl
