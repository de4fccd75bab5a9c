# Usage: HSE_ODB=path/5_1_grt.odb openroad -exit -no_splash scripts/bin_density.tcl
read_db $::env(HSE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin_width 50
set bin_height 25

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set key "[expr {int($x / $bin_width) * $bin_width}],[expr {int($y / $bin_height) * $bin_height}]"
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {![info exists area($key)]} {
    set area($key) 0.0
    set count($key) 0
  }
  set area($key) [expr {$area($key) + $cell_area}]
  incr count($key)
}

set rows {}
foreach key [array names area] {
  lappend rows [list $key [format %.1f [expr {100.0 * $area($key) / ($bin_width * $bin_height)}]] $count($key)]
}
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts "BIN $row"
}
