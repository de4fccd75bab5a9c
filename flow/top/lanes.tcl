set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hse_lane" && [regexp {u_lane\D*(\d+)} [$inst getName] -> index]} {
    lappend lanes [list $index [$inst getName] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]

# ROW OF LANES
# Lane 0 sits west, next to the ring's top node. Every lane origin is a multiple of 0.432 um in x
# and 8.64 um in y, where the tracks of M3 to M6 and the rows of both levels repeat, so each lane
# pin lands on a top-level track. The pitch is the first such multiple that leaves 11 um between
# lanes, so channels stay under 12 um.
set master [[lindex $lanes 0 2] getMaster]
set width [expr {[$master getWidth] / double($micron)}]
set pitch [expr {ceil($width / 0.432) * 0.432}]
while {$pitch - $width < 11.0} {
  set pitch [expr {$pitch + 0.432}]
}
set count [llength $lanes]
set east [expr {[$core xMax] / double($micron) - $::env(MACRO_ROWS_HALO_X) - $width}]
set x [expr {floor(($east - ($count - 1) * $pitch) / 0.432) * 0.432}]
set y [expr {round(([$core yMin] / double($micron) + 32.0) / 8.64) * 8.64}]

foreach entry $lanes {
  place_macro -macro_name [lindex $entry 1] -location [list $x $y] -orientation R0 -exact
  set x [expr {$x + $pitch}]
}
