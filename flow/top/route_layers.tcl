# Detailed routing of the top on M2 to M7 (PRE_DETAIL_ROUTE_TCL, route stage only).
# Global routing was given M8 at no capacity (fastroute.tcl), and the detailed router takes its
# layers from the database's routing layers: without this it put 1,385 um of signal wire and 1,270
# vias up to M8 in its first pass (run r24), where M8 carries only the supply grid.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
utl::info FLW 980 "Detailed routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)."
