# Cells after the floorplan

# Swap in the scan flops, then share the tie cells
source $::env(PROJECT_DIR)/flow/common/scan_swap.tcl
source $::env(PROJECT_DIR)/flow/common/tie_share.tcl
