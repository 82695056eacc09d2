# Layers of the nets that the ECO changes

set_net_routing -layers $::env(ECO_NET_LAYERS) $eco_changed_nets
