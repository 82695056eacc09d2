# Correlator partition layout settings

export DESIGN_NAME = acq_corr
export PLATFORM = ihp-sg13g2

# Netlist and constraints
export VERILOG_FILES = $(LEVEL_NETLIST)
export SDC_FILE = $(LEVEL_SDC)

# SRAM views, the Liberty from the build's corrected copies
SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(KIT_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast

# Floorplan
export DIE_AREA = 0 0 1370.40 884.52
export CORE_AREA = 4.8 3.78 1365.60 880.74
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/common/routing_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan swap and tie sharing. A tie serves a group of nearby tied pins
# instead of one pin each, so that the start area holds no tie that the
# layout would merge later (plan, Tie cells).
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/post_floorplan.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export TIE_GROUP_SIZE = 8
export TIE_GROUP_SPAN = 80

# Macros, rows and grid
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/acq_corr/macros.tcl
export MACRO_PLACE_HALO = 10 10
export READ_REGISTER_OFFSET = 10
export READ_REGISTER_DEPTH = 15.12
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/acq_corr/pdn.tcl

# Spare groups, at least 1% of the placed cells, each logic cell within
# 200 um of one. The insertion aims at 165 um to leave room for the cells
# that placement puts beyond the last place a group fits.
export SPARE_LEVEL = partition
export SPARE_MIN_GROUPS = 24
export SPARE_REACH = 165
export SPARE_CLOCKS = clk_core port:clk_core

# Scan chains, stitched after global placement
export SCAN_CHAINS = 10
export SCAN_CHAIN_LIMIT = 500
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# Pins
export PIN_CLUSTER_LENGTH = 300
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/acq_corr/pins.tcl
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5

# Placement, with each SRAM's read registers put in the order of its pins
# before legalizing
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/sram_order.tcl
export PLACE_DENSITY = 0.62

# Timing-driven placement leaves its own repair out. Kept, it added about
# 2,500 buffers at +0.5 ns of worst slack, more than the later repairs need
# for the same slack.
export GPL_KEEP_OVERFLOW = 0

# Share the tie cells by place and split each clock gate into copies of one
# leaf cluster each, before the placement is repaired and legalized
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/common/pre_resize.tcl
export GATE_CLUSTER_SIZE = $(CTS_CLUSTER_SIZE)
export GATE_CLUSTER_SPAN = 60


# Clock tree, routing and finishing, kept apart so that a change there
# leaves the placement standing
include $(PROJECT_DIR)/flow/acq_corr/finish.mk
