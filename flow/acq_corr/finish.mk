# Correlator partition clock tree and routing settings

# Clock tree: IHP's fanout limit of 8 binds the leaves, and the tree is
# bounded in skew. Timing is repaired after the constraints are read again
# with the tree built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export CTS_MAX_SKEW = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SHIFT_SDC = $(PROJECT_DIR)/constraints/acq_corr_scan_shift.sdc

# Feed the SRAMs' clock buffer from one stage higher up the tree. An SRAM
# wants up to 0.41 ns of hold on its inputs at the fast corner, and the
# earlier SRAM pin lets the top's tree clock the partition later, which
# keeps the hold buffers on the partition outputs at the top within the
# goal (plan, Clock skew).
export SRAM_CLOCK_LEVELS = 1

# Loads a tree net may drive, the Liberty fanout limit
export SRAM_CLOCK_FANOUT = 8

# Repair at both corners in both modes; hold into the SRAMs needs the margin
export HOLD_SLACK_MARGIN = 0.1
export SKIP_REPORT_METRICS = 1

# Global route. Crowding Metal2, where the cell pins are, slows detailed
# routing most, so the lower layers keep more back than the placement
# estimate did.
export GRT_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl

# Hold margin of the repair on extracted parasitics after detailed routing
export ROUTED_HOLD_MARGIN = 0.05

# Fill without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/post_final_report.tcl
