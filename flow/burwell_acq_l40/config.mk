# 40-lane top layout settings

include $(PROJECT_DIR)/flow/burwell_acq/config.mk

# Results under the derivative's own name, with the 40-lane correlator
export DESIGN_NICKNAME = burwell_acq_l40
PARTITION_BUILD = $(BUILD_DIR)/acq_corr_l40

# Floorplan: the 32-lane plan around the larger partitions
export DIE_AREA = 0 0 3293.28 2525.04
export CORE_AREA = 40.32 41.58 3252.96 2483.46

# Pins. The first routed run put 116 south pins through the channel between
# the south copies, which global routing left at 124% of its capacity at
# the band, so the top's own chain ports go below the sample input strip.
export PIN_ORDER = $(PROJECT_DIR)/doc/pin_order_l40.rst
export STRIP_SOUTH_PINS = scan_in?[0-9]? scan_out?[0-9]?

# Spare groups. On the 4-row grid of places no group fitted between the read
# register regions of the band's SRAM channels, which left their registers
# up to 561 um from a group, so every row is a place.
export SPARE_ROW_STEP = 1

# Clock tree built without the data paths. Built with them, the tree
# builder starts every clk_core branch of this top with a chain of about 20
# inverters, which puts the registers near 3.7 ns at the slow corner and
# costs about 300 more hold buffers (runs/stream_resets.rst).
export CTS_TIMING_DRIVEN = 0

# Scan-leg delays sized from this top's trees. With these cells, in
# scan_shift at the slow corner, clk_samp's registers take scan_clk 0.18 ns
# and clk_sys's 0.09 ns before clk_core's mean.
export SCAN_LEG_DELAYS = u_scan_mux_sys sg13g2_dlygate4sd2_1 u_scan_mux_samp sg13g2_dlygate4sd3_1
