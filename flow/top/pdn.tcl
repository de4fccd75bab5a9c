# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP ARRAY
# Bumps sit on a 50 um array centred on the die, VDD and VSS in a checkerboard, so every bump
# column and every bump row carries both nets. Each column gets a pair of M9 straps centred under
# its pads, and each row a pair of M8 straps. The pairs repeat at half the bump pitch, and the
# offset counts to the first strap's centre line. scripts/bump_sources.py finds the same array and
# puts the drop analysis's feed points on these straps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set bump_pitch 50.0
set pad 16.0
set strap 1.6
set strap_pitch [expr {$bump_pitch / 2.0}]

proc bump_strap_offset {die_low die_high core_low bump_pitch pad strap strap_pitch} {
  set length [expr {$die_high - $die_low}]
  set sites [expr {int(($length - $pad) / $bump_pitch) + 1}]
  set first [expr {$die_low + ($length - ($sites - 1) * $bump_pitch) / 2.0}]
  set offset [expr {$first - $strap - $core_low}]
  set offset [expr {$offset - floor($offset / $strap_pitch) * $strap_pitch}]
  return [format %.3f $offset]
}

set column_offset [bump_strap_offset [expr {[$die xMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] \
  [expr {[$core xMin] / double($micron)}] $bump_pitch $pad $strap $strap_pitch]
set row_offset [bump_strap_offset [expr {[$die yMin] / double($micron)}] [expr {[$die yMax] / double($micron)}] \
  [expr {[$core yMin] / double($micron)}] $bump_pitch $pad $strap $strap_pitch]

# CHANNEL RAILS
# The channels lost their rows before placement (lanes.tcl), and the clock tree gets them back
# (clock.tcl), so rows that exist only now give pdngen the rails for the cells placed there later.
# Without them every cell in the channels had no supply in run r26. The rows are removed again after
# pdngen (pdn_post.tcl).
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hse_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo [expr {round($::env(HSE_LANE_HALO) * $micron)}]
set gap [expr {[[[lindex $lanes 1 1] getBBox] xMin] - [[[lindex $lanes 0 1] getBBox] xMax]}]
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}

set rail_rows 0
for {set k 0} {$k < [llength $lanes]} {incr k} {
  set east_box [[lindex $lanes $k 1] getBBox]
  set west_edge [expr {[$east_box xMin] - $gap}]
  set left [expr {[$core xMin] + ($west_edge + $halo - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set sites [expr {([$east_box xMin] - $halo - $left) / $site_width}]
  for {set y [$east_box yMin]} {$y + $row_height <= [$east_box yMax] && $sites > 0} {incr y $row_height} {
    if {![dict exists $orients $y]} {
      continue
    }
    set free 1
    foreach span [dict get $spans $y] {
      if {[lindex $span 1] > $left && [lindex $span 0] < $left + $sites * $site_width} {
        set free 0
      }
    }
    if {$free} {
      odb::dbRow_create $block rail_channel_${k}_$y $site $left $y [dict get $orients $y] HORIZONTAL $sites $site_width
      incr rail_rows
    }
  }
}
utl::info FLW 940 "Added $rail_rows rows in the channels for their rails."

# CORE GRID
# Signals own M1 to M7. M8 and M9 carry supply only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap -spacing $strap -pitch $strap_pitch -offset $row_offset
add_pdn_stripe -grid core -layer M9 -width $strap -spacing $strap -pitch $strap_pitch -offset $column_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANE GRID
# Each lane brings its supply up to M6 straps, which the top's M7 straps cross.
# The core grid's straps stop at this halo around each lane ({left bottom right top}). With the
# placement halo of 2.16 um on all sides the M5 straps ended on the rail at the lane row's edge, which
# then got no via over the whole row: in run r28 the first row above the lanes was fed on VSS only
# from the ends of its M1 and M2 rails, and read 159 mV of drop in sign-off (ir, func) and 28.4 mV in
# the shift analysis. North and south of the lanes the straps therefore reach to half the halo, past
# the edge rows' rails; placement keeps its own halo (MACRO_ROWS_HALO_Y).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells hse_lane -halo {2.16 1.08 2.16 1.08}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}
