# Repair after detailed routing

# Repair setup and hold on extracted parasitics, in both modes, and route the
# changed nets again. Hold into the SRAMs loses up to 0.1 ns between global
# routes and extraction, which the margin of the earlier steps does not cover
# at sign-off's fast corner.
source $::env(PROJECT_DIR)/flow/common/modes.tcl
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
