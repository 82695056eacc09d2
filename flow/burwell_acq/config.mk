# Burwell-ACQ top layout settings

export DESIGN_NAME = burwell_acq
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export VERILOG_FILES = $(LEVEL_NETLIST)
export SDC_FILE = $(LEVEL_SDC)

# Band SRAMs and the hardened correlator, the Liberty from the build
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
PARTITION_BUILD = $(BUILD_DIR)/acq_corr
CORR = $(PARTITION_BUILD)/acq_corr
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef $(CORR).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib $(CORR)_slow.lib
export ADDITIONAL_FAST_LIBS = $(KIT_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib $(CORR)_fast.lib
export ADDITIONAL_TYP_LIBS = $(KIT_VIEWS)/$(SRAM)_typ_1p20V_25C.lib $(CORR)_typ.lib
export CORNERS = slow fast

# Floorplan: two rows of partitions with the band between, a 40 um margin
export DIE_AREA = 0 0 3151.20 2441.88
export CORE_AREA = 40.32 41.58 3110.88 2400.30
export PARTITION_CHANNEL = 29.76
export SOUTH_ROW_SHIFT = 300
export KEEP_OUT = 300
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/common/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Scan swap and tie sharing. A tie serves a group of nearby tied pins
# instead of one pin each, so that the start area holds no tie that the
# layout would merge later (plan, Tie cells).
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_GROUP_SIZE = 8
export TIE_GROUP_SPAN = 80

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/burwell_acq/macros.tcl
export MACRO_PLACE_HALO = 10 10
export READ_REGISTER_OFFSET = 10
export READ_REGISTER_DEPTH = 15.12
export CLOCK_MUX_DEPTH = 75.6
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/burwell_acq/pdn.tcl

# Spare groups, at least 2% of the placed cells, each logic cell within
# 300 um of one. Groups in the sample strip take clk_samp, those in the
# stream strip clk_sys, the rest clk_core.
export SPARE_LEVEL = top
export SPARE_MIN_GROUPS = 40
export SPARE_REACH = 260
export SPARE_OPEN_REGIONS = sample_strip
export SPARE_CLOCKS = clk_core u_scan_mux_core.u_gate_out/Y clk_samp u_scan_mux_samp.u_gate_out/Y \
  clk_sys u_scan_mux_sys.u_gate_out/Y

# Scan chains, stitched after global placement. The clock mux's falling-edge
# flops and then the sequencer's safe enable synchronizer form one run inside
# a core chain, behind a core flop and a lockup latch; the functional SDC
# names their scan inputs
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 500
export SCAN_GROUP = u_clock_mux.fast_stage1* u_clock_mux.fast_stage2* u_clock_mux.safe_stage1* u_clock_mux.safe_stage2* u_sequencer.u_safe_sync.stages*
export SCAN_LOCKUP_CELL = sg13g2_dlhq_1
export SCAN_GROUP_AFTER = u_sequencer.u_fast_sync.stages*1*
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/burwell_acq/pins.tcl
export PIN_ORDER = $(PROJECT_DIR)/doc/pin_order.rst
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5

# Placement, with each SRAM's read registers put in the order of its pins
# before legalizing
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/sram_order.tcl
export PLACE_DENSITY = 0.60

# Share the tie cells by place and split each clock gate into copies of one
# leaf cluster each, before the placement is repaired and legalized
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/pre_resize.tcl
# The top's copies take fewer and nearer registers than the tree's leaves:
# at eight within 60 um the weak gate still slewed 155 ps at typical
export GATE_CLUSTER_SIZE = 6
export GATE_CLUSTER_SPAN = 45

# Clock tree, routing and finishing, kept apart so that a change there
# leaves the placement standing
include $(PROJECT_DIR)/flow/burwell_acq/finish.mk
