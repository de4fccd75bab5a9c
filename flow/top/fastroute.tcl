# Global-routing layers of the top (FASTROUTE_TCL, sourced at the floorplan; the settings are kept in
# the database for the later stages).
#
# Signals use M2 to M7 (MAX_ROUTING_LAYER), with the platform's 25% reduction on each layer. The
# lanes' abstracts block M1 to M6, so every wire that crosses a lane runs on M7. The global router of
# this OpenROAD also gives no M7 resource over a hard block when M7 is the highest layer it routes:
# on run r21's database every gcell over the six lanes had no free M7 track with M2 to M7, and every
# M7 track there was free with M2 to M8 (both read with the router's own resource query). Vertical
# wires then had only the 11 um channels between the lanes, and global routing overflowed on the
# nets that the channels could not hold. The router is therefore given M8 as its highest layer with
# all of M8's capacity taken away, so that no signal is put on M8 (M8 and M9 carry only the supply
# grid) and M7 over the lanes keeps its tracks. Detailed routing stays on M2 to M7
# (MAX_ROUTING_LAYER), and the congestion report of each global route shows any use of M8 as
# overflow.
# The layers are set first: an adjustment given for a layer above the highest routing layer of the
# moment is dropped without a message (seen on r21's database: M8 kept all its capacity, and global
# routing put 617,000 gcell units of wire on it).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0
