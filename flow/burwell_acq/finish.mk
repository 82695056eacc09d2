# Burwell-ACQ top clock tree and routing settings

# Clock tree: IHP's fanout limit of 8 binds the leaves, and the tree is
# bounded in skew. The partitions' clock pins are balanced by the clock tree
# latency that their timing views give. Timing is repaired after the
# constraints are read again with the tree built.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 150
export CTS_MAX_SKEW = 0.2
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/burwell_acq/pre_cts.tcl
export CTS_CLOCK_NETS = clk_core_tree clk_samp_root clk_sys_root
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export SHIFT_SDC = $(PROJECT_DIR)/constraints/burwell_acq_scan_shift.sdc
# Scan-leg delays of the test muxes, ahead of the trees. In scan_shift on
# the first routed run of release 1.8, clk_sys's registers took scan_clk
# 0.843 ns (slow) and 0.329 ns (fast) before clk_core's mean, and clk_samp's
# 0.482 and 0.207 ns; dlygate4sd3_1 gives about 0.65 and 0.30 ns on this
# load, and dlygate4sd2_1 about 0.35 and 0.17 ns (runs/hold_buffers_1_8.rst).
export SCAN_LEG_DELAYS = u_scan_mux_sys sg13g2_dlygate4sd3_1 u_scan_mux_samp sg13g2_dlygate4sd2_1
export CTS_CHECK_TCL = $(PROJECT_DIR)/flow/burwell_acq/partition_clock.tcl
export PARTITION_CLOCK_REPORT = $(PARTITION_BUILD)/reports/final.txt
export CTS_PARTITION_OFFSET = 0.25

# Feed the SRAMs' clock buffer from one stage higher up the tree, since an
# SRAM wants up to 0.41 ns of hold on its inputs at the fast corner. This is
# the least lead that keeps the hold buffers within the goal (plan, Clock
# skew).
export SRAM_CLOCK_LEVELS = 1

# Loads a tree net may drive, the Liberty fanout limit
export SRAM_CLOCK_FANOUT = 8

# Repair at both corners in both modes; hold into the SRAMs needs the margin.
# Sign-off's extraction gives long nets about 10% more capacitance than the
# flow's, which cost a weak driver on 800 um of wire half a nanosecond, so
# setup is repaired to a margin of 0.3 ns.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3
export SKIP_REPORT_METRICS = 1

# Global route. Every south pin reaches the band through the 29.76 um
# channel between the south partitions, which holds no cells but the clock
# muxes, so the vertical layers keep little back. The partitions block
# Metal1 to TopMetal1.
export GRT_LAYER_ADJUSTMENTS = Metal2 0 Metal3 0.3 Metal4 0 Metal5 0.1 TopMetal1 0

# Repair slew and load after global routing with margins, because sign-off's
# extraction at maximum RC gives a long net more than its global route. A
# 757 um net that the global route estimate held under 90% of the slew limit
# came out at 98% in the flow's extraction and 110% in sign-off's.
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/burwell_acq/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/post_global_route.tcl

# Margins of the repair on extracted parasitics after detailed routing
export ROUTED_HOLD_MARGIN = 0.05
export ROUTED_SETUP_MARGIN = 0.3

# No sg13g2_buf_1 from the routed repair. A hold buffer of that size on the
# 1,200 um wire from the band to a south scan_out pin read 304.8 fF at
# sign-off against its 300 fF limit, under the limit at the flow's extraction.
export ROUTED_DONT_USE = sg13g2_buf_1

# Buffer, on the routed top, every net whose extracted slew comes within 20%
# of the kit's limit of 2.5074 ns (flow/burwell_acq/slew_eco.tcl)
export SLEW_ECO_LIMIT = 2.5074
export SLEW_ECO_MARGIN = 20
export SLEW_ECO_BUFFER = sg13g2_buf_4

# Fill without decap cells, which break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/common/post_final_report.tcl

# Merge the routed partition into the GDS
export ADDITIONAL_GDS += $(PARTITION_BUILD)/final.gds
