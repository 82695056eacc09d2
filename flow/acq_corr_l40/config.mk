# 40-lane correlator partition layout settings

include $(PROJECT_DIR)/flow/acq_corr/config.mk

# Results under the derivative's own name
export DESIGN_NICKNAME = acq_corr_l40

# Floorplan, derived from the 40-lane start area (plan, Release 1.9)
export DIE_AREA = 0 0 1441.44 926.10
export CORE_AREA = 4.8 3.78 1436.64 922.32

# Scan chains, 11 to keep each near the 450 flop target
export SCAN_CHAINS = 11
