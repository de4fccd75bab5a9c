# Every pin is pulled inside the die by half its length, which the placer reports once a pin.
suppress_message PPL 70

set block [ord::get_db_block]
set core [$block getCoreArea]

source [file join [file dirname [info script]] .. scripts pin_placement.tcl]

# The SRAM stack fills the east column, so the north and south buses stay over the logic west of
# it. Wires from pins over the stack would run above the macros, where no repeater can be placed.
set macro_width 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_width [expr {max($macro_width, [[$inst getMaster] getWidth] / 1000.0)}]
  }
}

set left [expr {[$core xMin] / 1000.0 + 1.0}]
set right [expr {[$core xMax] / 1000.0 - $macro_width - $::env(MACRO_ROWS_HALO_X)}]
set bottom [expr {[$core yMin] / 1000.0 + 1.0}]
set top [expr {[$core yMax] / 1000.0 - 1.0}]
set middle [expr {($bottom + $top) / 2.0}]

# NORTH: FRESH BROADCAST AND RECIRCULATED PASS
set north [port_names {in_*}]
spread_pins $north north $left $right {M3 M5}

# SOUTH: EGRESS AND RECIRCULATION OUTPUT
set south [port_names {out_* rc_*}]
spread_pins $south south $left $right {M3 M5}

# WEST: CLOCKS, RESETS, RING IN, TEST
# Clocks and resets sit at mid-height, where the lane's trees start.
spread_pins [port_names {clk ring_clk rst dp_rst ring_rst}] west [expr {$middle - 2.0}] [expr {$middle + 2.0}] {M4 M6}
spread_pins [port_names {ring_in_*}] west [expr {$middle + 4.0}] [expr {$middle + 16.0}] {M4 M6}
spread_pins [port_names {test_mode scan_en scan_in* bist_mode bist_start}] west [expr {$middle - 16.0}] [expr {$middle - 4.0}] {M4 M6}
spread_pins [port_names {bist_done bist_fail*}] west [expr {$middle - 40.0}] [expr {$middle - 20.0}] {M4 M6}

# EAST: RING OUT AND SCAN OUT
# The macro stack covers the east edge except about 10 um at each end, so these pins sit there.
spread_pins [port_names {ring_out_*}] east [expr {$top - 9.0}] $top {M4 M6}
spread_pins [port_names {scan_out*}] east $bottom [expr {$bottom + 9.0}] {M4 M6}
