proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -dictionary -unique $names]
}

# Spread the pins evenly over a span of one die edge, alternating between the two layers and
# snapped to each layer's own tracks.
proc spread_pins {names edge start end layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($end - $start) / double($count)}]
  set index 0
  foreach name $names {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [$tech findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set width [expr {[$layer getWidth] / 1000.0}]
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$edge in {north south}} {
      set origin [expr {[lindex [$grid getGridX] 0] / 1000.0}]
      set pitch [expr {([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]) / 1000.0}]
      set x [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
      set y [expr {$edge eq "north" ? [$die yMax] / 1000.0 : [$die yMin] / 1000.0}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
        -pin_size [list $width 0.4] -force_to_die_boundary
    } else {
      set origin [expr {[lindex [$grid getGridY] 0] / 1000.0}]
      set pitch [expr {([lindex [$grid getGridY] 1] - [lindex [$grid getGridY] 0]) / 1000.0}]
      set y [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
      set x [expr {$edge eq "east" ? [$die xMax] / 1000.0 : [$die xMin] / 1000.0}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] \
        -pin_size [list 0.4 $width] -force_to_die_boundary
    }
    incr index
  }
}
