# 40-lane top layout settings

include $(PROJECT_DIR)/flow/burwell_acq/config.mk

# Results under the derivative's own name, with the 40-lane correlator
export DESIGN_NICKNAME = burwell_acq_l40
PARTITION_BUILD = $(BUILD_DIR)/acq_corr_l40

# Floorplan: the 32-lane plan around the larger partitions
export DIE_AREA = 0 0 3293.28 2535.04
export CORE_AREA = 40.32 41.58 3252.96 2493.46

# Pins
export PIN_ORDER = $(PROJECT_DIR)/doc/pin_order_l40.rst
