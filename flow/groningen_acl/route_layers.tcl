# Top routing layers

# Route signals on M2 to M7 and the clock on M4 to M7
# M8 and M9 carry only the bump grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# Reserve less of M6 and M7
# The link wires from the north pins turn towards the spine in the 4.3 um
# strip above the upper partitions or on M6 over them, and M6 and M7 alone
# cross the partitions; with a quarter of every layer held back, that strip
# overflowed.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
