set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]
if {[llength $macros] != 4} {
  utl::error FLW 901 "Expected the four skid SRAMs, found [llength $macros] macros."
}

# STACK ON THE EAST EDGE
# Flush with the core's east edge in R0, so the pins on the macro's west side face the logic.
# The pitch is a multiple of 2.16 um, which keeps every macro pin on an M4 track and every macro
# edge on the row grid, and leaves at least 2 um between macros for the macro grid.
set master [[lindex $macros 0 1] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set height [expr {[$master getHeight] / double($micron)}]
set pitch [expr {ceil(($height + 2.0) / 2.16) * 2.16}]
set stack [expr {3 * $pitch + $height}]
set x [expr {floor(([$core xMax] / double($micron) - $width) / 0.216) * 0.216}]
set centre [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set y [expr {round(($centre + $stack / 2.0 - $height) / 2.16) * 2.16}]

# Segment 0 above segment 1, even bank above odd.
foreach entry $macros {
  place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation R0 -exact
  set y [expr {$y - $pitch}]
}
