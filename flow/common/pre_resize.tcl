# Cells after global placement

# Group the tied pins again by where they lie, then split the clock gates
set ::tie_placed 1
source $::env(PROJECT_DIR)/flow/common/tie_share.tcl
source $::env(PROJECT_DIR)/flow/common/clock_gates.tcl
