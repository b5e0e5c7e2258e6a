# M2 and M3 keep most of their tracks for pin access, so long nets climb to M4 to M7; the first
# detailed-routing pass of r04 left 26,472 violations, almost all on M2 and M3
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5-M7 0.1

# clock nets on M6 and M7, whose wires have about 60% of M4's resistance. The tree stage sizes its
# drivers with M6's resistance, and r19's post-route ECO, which reroutes every net, drew the trunk
# net clknet_5_22_0 on M4 and M5 with 1.24 kohm to its farthest leaf, 62.9 ps of slew there at TT.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-$::env(MAX_ROUTING_LAYER)
