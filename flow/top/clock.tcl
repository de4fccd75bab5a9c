# The flow sources this script inside a proc, and the procs below read these as globals.
global block micron master segment site_width cell_width taken lanes gap row_south row_north

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
# Repeaters every 60 um at most: at the clock wire estimate of 51 ohm/um, longer pieces cost more
# in wire delay than the extra buffer does.
set buffer BUFx12f_ASAP7_75t_R
set master [[ord::get_db] findMaster $buffer]
if {$master eq "NULL"} {
  utl::error FLW 960 "No cell $buffer for the clock trunk."
}
set segment [expr {60 * $micron}]

proc um {value} {
  return [expr {$value / double($::micron)}]
}

# GEOMETRY
# The trunk of clk is an H-tree in each band, fed from a split point in the centre channel half way
# between the two bands, so every tap sits behind the same length of wire and the same number of
# repeaters. The tree builder then only has to make the short trees from each tap to its registers.
# The channels have rows only in the band of the lanes' control fences, so each wire that runs down a
# channel is a single piece from a band to a cell in that band.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hse_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] < 2} {
  utl::error FLW 961 "Expected a row of lanes, found [llength $lanes]."
}
set row_south [[[lindex $lanes 0 1] getBBox] yMin]
set row_north [[[lindex $lanes 0 1] getBBox] yMax]
set west_side [expr {[llength $lanes] / 2}]
set centre [expr {([[[lindex $lanes [expr {$west_side - 1}] 1] getBBox] xMax] + [[[lindex $lanes $west_side 1] getBBox] xMin]) / 2}]

set north_line [expr {($row_north + [$core yMax]) / 2}]
set south_line [expr {([$core yMin] + $row_south) / 2}]
set split_line [expr {($north_line + $south_line) / 2}]
# The top's registers lie over the width of the lane row and the west block beside it, so the taps
# divide the row's width into quarters.
set row_west [[[lindex $lanes 0 1] getBBox] xMin]
set row_east [[[lindex $lanes end 1] getBBox] xMax]
set level1 [expr {($row_east - $row_west) / 4}]
set level2 [expr {($row_east - $row_west) / 8}]

# The channel west of each lane, lane 0's included, has the width of the gap between lanes. A
# lane's own pins on its west edge count as lying in that channel.
set gap [expr {[[[lindex $lanes 1 1] getBBox] xMin] - [[[lindex $lanes 0 1] getBBox] xMax]}]
proc channel_axis {x y} {
  if {$y <= $::row_south || $y >= $::row_north} {
    return {}
  }
  foreach entry $::lanes {
    set lane_west [[[lindex $entry 1] getBBox] xMin]
    if {$x >= $lane_west - $::gap && $x <= $lane_west + $::gap / 2} {
      return [expr {$lane_west - $::gap / 2}]
    }
  }
  return {}
}

set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 962 "No net clk."
}
set port [$block findBTerm clk]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# CHANNEL ROWS
# The channels and the strip west of lane 0 lost their rows before placement so that no logic would
# land there. The tree's buffers for the clock pins half way up them have to be legalized beside
# those pins, so they get rows again now, when only clock and repair buffers are still placed.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set halo [expr {round($::env(HSE_LANE_HALO) * $micron)}]
set spans [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set restored 0
for {set k 0} {$k < [llength $lanes]} {incr k} {
  set east_box [[lindex $lanes $k 1] getBBox]
  set west_edge [expr {[$east_box xMin] - $gap}]
  set left [expr {[$core xMin] + ($west_edge + $halo - [$core xMin] + $site_width - 1) / $site_width * $site_width}]
  set sites [expr {([$east_box xMin] - $halo - $left) / $site_width}]
  set right [expr {$left + $sites * $site_width}]
  for {set y [$east_box yMin]} {$y + $row_height <= [$east_box yMax] && $sites > 0} {incr y $row_height} {
    if {![dict exists $orients $y]} {
      continue
    }
    set free 1
    foreach span [dict get $spans $y] {
      if {[lindex $span 1] > $left && [lindex $span 0] < $right} {
        set free 0
      }
    }
    if {$free} {
      odb::dbRow_create $block channel_${k}_$y $site $left $y [dict get $orients $y] HORIZONTAL $sites $site_width
      incr restored
    }
  }
}
utl::info FLW 966 "Restored $restored rows in the channels for the clock trees."

# Each restored row gets a tap cell at its west end, as every other row has, so that the wells of the
# cells placed there are tied. Without them the sign-off LVS of run r26 found 93 untied n-wells.
set tap_master {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL_* [[$inst getMaster] getName]]} {
    set tap_master [$inst getMaster]
    break
  }
}
if {$tap_master eq {}} {
  utl::error FLW 969 "No tap cell in the block to copy."
}
foreach row [$block getRows] {
  if {![string match channel_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set tap [odb::dbInst_create $block $tap_master tap_[$row getName]]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
}
global_connect

# PLACEMENT OF TRUNK CELLS
# Trunk cells are fixed on the nearest free row site, so the legalizer works round them and the
# empty regions of the channels do not push them out. A site is free when no trunk cell placed
# before and no fixed cell (tap and edge cells) overlaps it; in run r22 a soft penalty let two
# pairs of trunk cells share a site and put the ring root on a tap cell, which the legality check
# after global routing rejected.
set cell_width [$master getWidth]
set taken {}
global fixed_spans
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_free {x y} {
  set right [expr {$x + $::cell_width}]
  foreach spot $::taken {
    lassign $spot taken_x taken_y
    if {$taken_y == $y && $taken_x < $right && $taken_x + $::cell_width > $x} {
      return 0
    }
  }
  if {[dict exists $::fixed_spans $y]} {
    foreach span [dict get $::fixed_spans $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free site of any row, looking up to 40 sites either side of the point in each row.
proc free_site {x y} {
  set best {}
  set best_cost {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {[$box xMax] - [$box xMin] < $::cell_width} {
      continue
    }
    if {$best_cost ne {} && abs($row_y - $y) >= $best_cost} {
      continue
    }
    set snapped [expr {[$box xMin] + (($x - [$box xMin]) / $::site_width) * $::site_width}]
    for {set step 0} {$step <= 80} {incr step} {
      set offset [expr {($step + 1) / 2 * $::site_width * ($step % 2 ? 1 : -1)}]
      set site_x [expr {$snapped + $offset}]
      if {$site_x < [$box xMin] || $site_x + $::cell_width > [$box xMax]} {
        continue
      }
      set cost [expr {abs($site_x - $x) + abs($row_y - $y)}]
      if {$best_cost ne {} && $cost >= $best_cost} {
        continue
      }
      if {[site_free $site_x $row_y]} {
        set best [list $site_x $row_y [$row getOrient]]
        set best_cost $cost
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 969 "No free site for a clock trunk cell near ([um $x], [um $y]) um."
  }
  lappend ::taken [lrange $best 0 1]
  return $best
}

proc trunk_cell {name x y input_net} {
  lassign [free_site $x $y] site_x site_y orient
  set inst [odb::dbInst_create $::block $::master $name]
  # The orientation goes first: set after the location, a mirrored (MX) row's orientation moved the
  # cell one row down, onto the site below (run r23).
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  foreach region [$::block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$site_x >= [$box xMin] && $site_x < [$box xMax] && $site_y >= [$box yMin] && $site_y < [$box yMax]} {
      set group [$::block findGroup [$region getName]]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
    }
  }
  set output_net [odb::dbNet_create $::block ${name}_out]
  $output_net setSigType CLOCK
  foreach mterm [$::master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      odb::dbITerm_connect [$inst findITerm [$mterm getName]] $input_net
    } else {
      odb::dbITerm_connect [$inst findITerm [$mterm getName]] $output_net
    }
  }
  return $output_net
}

# A connection from (x0, y0) to (x1, y1), first along one axis and then along the other, cut into a
# given number of equal pieces. The last cell drives the node at the far end.
proc trunk_path {name x0 y0 x1 y1 input_net {pieces 0} {first y}} {
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  if {$pieces == 0} {
    set pieces [expr {max(1, int(ceil(double($length) / $::segment)))}]
  }
  set leg [expr {$first eq "y" ? abs($y1 - $y0) : abs($x1 - $x0)}]
  set net $input_net
  for {set k 1} {$k <= $pieces} {incr k} {
    set along [expr {$length * $k / $pieces}]
    if {$first eq "y"} {
      if {$along <= $leg} {
        set x $x0
        set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
      } else {
        set y $y1
        set x [expr {$x0 + ($x1 > $x0 ? $along - $leg : $leg - $along)}]
      }
    } else {
      if {$along <= $leg} {
        set y $y0
        set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      } else {
        set x $x1
        set y [expr {$y0 + ($y1 > $y0 ? $along - $leg : $leg - $along)}]
      }
    }
    set net [trunk_cell ${name}_$k $x $y $net]
  }
  return $net
}

# SINKS
# Every clock pin of the net is taken off it first. Lane clock pins get paths of their own, and the
# other pins go to the tap nearest to them.
set sinks {}
set lane_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[[[$iterm getInst] getMaster] getName] eq "hse_lane"} {
    lappend lane_pins [list $iterm $x $y [[[$iterm getInst] getBBox] xMin]]
  } else {
    lappend sinks [list $iterm $x $y]
  }
}
foreach entry [concat $sinks $lane_pins] {
  odb::dbITerm_disconnect [lindex $entry 0]
}

# LANE CLOCKS
# The lane clock pins hang on a net of their own from a cell at the port, and the tree builder
# routes it. It reads each lane's insertion delay (303 to 405 ps from the pin to the lane's
# registers, the clock tree paths of the lane's slow view), so when it balances the latencies it
# takes the lane pins earlier than the top's registers. In the trial on run r12's placement it took
# them only about 130 ps earlier (lane pins at 471 to 495 ps, the top's registers at 570 to 680 ps),
# so the lanes' registers are clocked about 180 ps after the top's. A line of buffers ahead of the
# split did not change that: the balance moved the lane pins later by as much.
#
# The pins are half way up the lanes' west edges, and a net that joins them there runs across the
# lanes, where no horizontal track is free (run r15). Each pin therefore gets a feed cell in the
# north band over its channel, and only the feed's wire runs down the channel.
set lane_root [trunk_cell clock_lane_root $port_x $north_line $clock_net]
set lane_feeds 0
foreach entry $lane_pins {
  lassign $entry iterm x y
  set axis [channel_axis $x $y]
  if {$axis eq {}} {
    utl::error FLW 967 "The clock pin of [[$iterm getInst] getName] is not beside a channel."
  }
  incr lane_feeds
  set feed [trunk_cell clock_lane_feed_$lane_feeds $axis $north_line $lane_root]
  odb::dbITerm_connect $iterm $feed
}
utl::info FLW 965 "[llength $lane_pins] lane clock pins on feeds from [$lane_root getName]."

# TRUNK
set entry [trunk_path clock_trunk_entry $port_x $port_y $centre $north_line $clock_net]
set split [trunk_cell clock_trunk_split $centre $split_line $entry]
set taps {}
foreach {band line} [list north $north_line south $south_line] {
  set root [trunk_cell clock_trunk_${band} $centre $line $split]
  foreach {side sign} {west -1 east 1} {
    set branch_x [expr {$centre + $sign * $level1}]
    set branch [trunk_path clock_trunk_${band}_${side} $centre $line $branch_x $line $root]
    foreach {part offset} {outer 1 inner -1} {
      set tap_x [expr {$branch_x + $sign * $offset * $level2}]
      set tap [trunk_path clock_tap_${band}_${side}_${part} $branch_x $line $tap_x $line $branch]
      lappend taps [list $tap $tap_x [expr {$band eq "north"}]]
    }
  }
}

# Registers go to the nearest tap of their half of the strip. Those in the channels (the lanes'
# control registers) go to a feed cell over their channel in the band of their half, which hangs on
# that tap.
array set loads {}
set feeds [dict create]
foreach entry $sinks {
  lassign $entry iterm x y
  set north [expr {$y >= $split_line}]
  set axis [channel_axis $x $y]
  if {$axis ne {}} {
    set x $axis
  }
  set best {}
  foreach tap $taps {
    lassign $tap net tap_x tap_north
    if {$tap_north != $north} {
      continue
    }
    set distance [expr {abs($tap_x - $x)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$axis ne {}} {
    set key [list $axis $north]
    if {![dict exists $feeds $key]} {
      set line [expr {$north ? $north_line : $south_line}]
      dict set feeds $key [trunk_cell clock_channel_feed_[dict size $feeds] $axis $line $best]
      incr loads([$best getName])
    }
    set best [dict get $feeds $key]
  }
  odb::dbITerm_connect $iterm $best
  incr loads([$best getName])
}
utl::info FLW 968 "[dict size $feeds] feed cells for the clock pins in the channels."

set tap_names {}
foreach tap $taps {
  set name [[lindex $tap 0] getName]
  lappend tap_names $name
  set count [expr {[info exists loads($name)] ? $loads($name) : 0}]
  utl::info FLW 963 "Clock tap $name at x = [format %.1f [um [lindex $tap 1]]] um drives $count clock pins."
}
utl::info FLW 964 "Clock trunk of [llength $taken] cells from the split at ([format %.1f [um $centre]], [format %.1f [um $split_line]]) um."

# RING CLOCK
# ring_clk reaches the lanes' ring_clk pins and the ring registers among their control registers,
# all in the channels at mid-height, from its port at the south end of the west edge. They hang on
# one feed cell for each channel in the south band, on a net from a cell at the port, so no ring
# clock wire crosses a lane. The tree builder makes the rest of the ring clock tree.
set ring_net [$block findNet ring_clk]
if {$ring_net eq "NULL"} {
  utl::error FLW 969 "No net ring_clk."
}
set ring_port [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_pins [dict create]
foreach iterm [$ring_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set axis [channel_axis $x $y]
  if {$axis ne {}} {
    dict lappend ring_pins $axis $iterm
  }
}
if {[dict size $ring_pins] != [llength $lanes]} {
  utl::error FLW 970 "Found ring clock pins beside [dict size $ring_pins] of [llength $lanes] channels."
}
set ring_root [trunk_cell ring_clock_lane_root [$ring_port xMax] [$ring_port yMin] $ring_net]
set ring_count 0
set ring_feeds 0
dict for {axis iterms} $ring_pins {
  incr ring_feeds
  set feed [trunk_cell ring_clock_feed_$ring_feeds $axis $south_line $ring_root]
  foreach iterm $iterms {
    odb::dbITerm_disconnect $iterm
    odb::dbITerm_connect $iterm $feed
    incr ring_count
  }
}
utl::info FLW 971 "$ring_count ring clock pins in the channels on [dict size $ring_pins] feeds from [$ring_root getName]."
