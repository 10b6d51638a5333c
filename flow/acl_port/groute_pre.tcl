# acl_port global route setup

# Route signals on M2 to M5 and the clock on M4 and M5
# The macros block M1 to M4, so east-west wires keep to the channels.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

# Repair hold on the estimate's margin
# The repair on extracted wires after routing repairs the rest.
set ::env(HOLD_SLACK_MARGIN) $::env(ESTIMATE_HOLD_MARGIN)
