# Before global routing: padding, and the clock trunks on M6 and M7

source $::env(FLOW_DIR)/padding.tcl

# The router keeps every clock net that clocks no register on the clock layers, which is the
# trunk and H-tree above the leaf buffers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# Scan enable left free
# The functional constraints hold scan_en at 0, so that no repair would buffer its 14,000 loads or
# fix hold on the shift paths. The flow times both values from here on, and sign-off holds each
# mode's value by case analysis.
unset_case_analysis [get_ports scan_en]
