# Before global routing: padding, and the clock trunks on M6 and M7

source $::env(FLOW_DIR)/padding.tcl

# The router keeps every clock net that clocks no register on the clock layers, which is the
# trunk and H-tree above the leaf buffers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
