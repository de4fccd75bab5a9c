# Every pin is pulled inside the die by half its length, which the placer reports once a pin.
suppress_message PPL 70

set block [ord::get_db_block]
set die [$block getDieArea]

source [file join [file dirname [info script]] .. scripts pin_placement.tcl]

set centre [expr {([$die xMin] + [$die xMax]) / 2000.0}]

# NORTH CENTRE: INGRESS, CLOCK AND RESET
# The dispatcher sits at the centre of the north band, so the ingress bus is split around the
# clock pin there.
set ingress [port_names {ing_*}]
set half [expr {[llength $ingress] / 2}]
spread_pins [lrange $ingress 0 [expr {$half - 1}]] north [expr {$centre - 62.0}] [expr {$centre - 2.0}] {M5 M7}
spread_pins [port_names {clk rst_n}] north [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5 M7}
spread_pins [lrange $ingress $half end] north [expr {$centre + 2.0}] [expr {$centre + 62.0}] {M5 M7}

# SOUTH CENTRE: EGRESS
spread_pins [port_names {egr_*}] south [expr {$centre - 60.0}] [expr {$centre + 60.0}] {M5 M7}

# WEST: RING, TAP, SCAN
# These pins sit at the south end of the west edge, level with the west block in the south band.
set south [expr {[$die yMin] / 1000.0}]
spread_pins [port_names {ring_*}] west [expr {$south + 4.0}] [expr {$south + 24.0}] {M4 M6}
spread_pins [port_names {tck trst_n tms tdi tdo}] west [expr {$south + 26.0}] [expr {$south + 30.0}] {M4 M6}
spread_pins [port_names {scan_*}] west [expr {$south + 32.0}] [expr {$south + 52.0}] {M4 M6}
