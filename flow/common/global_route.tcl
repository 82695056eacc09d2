# Global route capacity

# Set each layer's share kept back from global routing, as the level's
# settings give it in GRT_LAYER_ADJUSTMENTS
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Repair in both modes here too
source $::env(PROJECT_DIR)/flow/common/modes.tcl
