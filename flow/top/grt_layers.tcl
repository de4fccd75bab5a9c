# Global routing of the top (PRE_GLOBAL_ROUTE_TCL, global route stage only).
# The south band carries the lanes' answers to the egress merge along its length, and with the
# stock quarter of every layer held back it still overflowed on the horizontal layers after 15
# rounds (526 gcell edges, run r28). M2 and M4 keep a reserve of 15% for the detailed router,
# which needs it for pin access among the bands' dense cells (run r37). M6 keeps 5%: with 15% the
# foot of the recirculation bus's crossing in the south band, at x 780 to 840 um, kept five edges
# one track over after 30 rounds (run r38), and M6 is above the pins.
foreach layer {M2 M4} {
  set_global_routing_layer_adjustment $layer 0.15
}
set_global_routing_layer_adjustment M6 0.05
utl::info FLW 981 "Global routing with 15% held back on M2 and M4 and 5% on M6."

# The stage's later incremental routes are called without -allow_congestion (the flow's
# global_route.tcl), so an overflow that the main route allowed stops the stage there. They are
# given the flag when the main route has it.
if {[info exists ::env(GLOBAL_ROUTE_ARGS)] && [lsearch -exact $::env(GLOBAL_ROUTE_ARGS) -allow_congestion] >= 0} {
  rename global_route hse_global_route
  proc global_route {args} {
    if {[lsearch -exact $args -end_incremental] >= 0 && [lsearch -exact $args -allow_congestion] < 0} {
      lappend args -allow_congestion
    }
    hse_global_route {*}$args
  }
}

# The band's centre, where the egress merge's root meets the recirculation bus's crossing, also
# overflowed vertically in the early rounds (375 gcell edges after round 5 of run r34, most at x = 780
# to 820 um in the south band). The router then moved two crossing nets of the recirculation bus
# into the last gcell column of lane 2, whose horizontal edge has no capacity, and five gcells stayed
# over after 30 rounds. M5 and M7, which carry the crossings, keep the same 15% reserve.
foreach layer {M5 M7} {
  set_global_routing_layer_adjustment $layer 0.15
}
utl::info FLW 984 "Global routing with 15% held back on M5 and M7."

# Vertical wires across the lane row. A net from one band to the other crosses the row either over a
# lane, where only M7 is free, or in a channel between two lanes, where M3 and M5 are free too, and
# the router's layer assignment took the channel's M3 for its fewer vias: on run r28 the
# recirculation bus's 309 um crossing to the FIFO ran 346 um on M3 (36 ohm/um, against 12.5 on M7)
# and took 1.4 ns after its last buffer. In the channels M3 keeps a tenth of its tracks, which leaves
# the channel cells (tree feeds, taps, repair buffers) their pin access, so that long crossings go to
# M5 and M7. M5 is left as it is: a region adjustment there, where the grid's straps have already
# taken part of a gcell's tracks, underflowed (GRT-0114, 'reducedCap: 0, 65533') and gave M5 in the
# channels 13 times its tracks (first trial of run r29).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] < 2} {
  utl::error FLW 982 "Found [llength $lanes] lanes; the channel layer settings need the lane row."
}
set channels 0
foreach left [lrange $lanes 0 end-1] right [lrange $lanes 1 end] {
  set region [list [expr {[lindex $left 2] / double($micron)}] [expr {min([lindex $left 1], [lindex $right 1]) / double($micron)}] \
    [expr {[lindex $right 0] / double($micron)}] [expr {max([lindex $left 3], [lindex $right 3]) / double($micron)}]]
  set_global_routing_region_adjustment $region -layer M3 -adjustment 0.9
  incr channels
}
utl::info FLW 983 "M3 at 10% of its tracks in the $channels channels of the lane row."
