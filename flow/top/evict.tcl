# CELLS OVER THE LANE ROW
# The global placer leaves some cells inside a lane's outline, where the wires to the lane's pins pull
# them, and repair_design puts buffers there. The legalizer searches only about 27 um around a cell
# and spends hours on each that it cannot place there, so such cells are moved out first.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set halo_x [expr {round($::env(HSE_LANE_HALO) * $micron)}]
set halo_y $halo_x

# Across the height of the lane row only the band of the lanes' control fences has rows, so every
# cell whose centre lies at that height, fence members and clock cells apart, goes to a band edge,
# north or south: the band where most of the cells on its nets lie, else the nearer one. The script
# runs again after the setup repair that follows the clock tree, whose buffers land in the channel
# rows restored for the tree, and it leaves the tree's own cells there.
set low {}
set high {}
set west {}
set east {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend low [$box yMin]
    lappend high [$box yMax]
    lappend west [$box xMin]
    lappend east [$box xMax]
  }
}
if {[llength $low] == 0} {
  utl::error FLW 941 "No lane instance found."
}
set bottom [expr {[tcl::mathfunc::min {*}$low] - $halo_y}]
set top [expr {[tcl::mathfunc::max {*}$high] + $halo_y}]
set left [[$block getCoreArea] xMin]
set right [[$block getCoreArea] xMax]

# A cell inside a lane's control fence, most often a buffer that repair_design put on a control net,
# joins the fence and stays beside the lane pin that it drives.
set fences {}
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  if {[string match lane_control_* [$region getName]] && $group ne "NULL"} {
    lappend fences [list [lindex [$region getBoundaries] 0] $group]
  }
}

set moved 0
set joined 0
array unset evicted
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [$inst getGroup] ne "NULL"} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} {
    continue
  }
  set height [$master getHeight]
  lassign [$inst getLocation] x y
  set centre_x [expr {$x + [$master getWidth] / 2}]
  set centre_y [expr {$y + $height / 2}]
  if {$centre_x <= $left || $centre_x >= $right || $centre_y <= $bottom || $centre_y >= $top} {
    continue
  }
  set fence {}
  foreach entry $fences {
    lassign $entry box group
    if {$centre_x > [$box xMin] && $centre_x < [$box xMax] && $centre_y > [$box yMin] && $centre_y < [$box yMax]} {
      set fence $group
      set fence_box $box
    }
  }
  # It joins only when every pin on its nets lies in that channel. A buffer that the resizer put on
  # a control net shared by two lanes drove both fences from one channel, across a lane (run r19).
  if {$fence ne {}} {
    set inside 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found other_x other_y
        if {!$found} {
          set other_x [lindex [[$other getInst] getLocation] 0]
        }
        if {$other_x < [$fence_box xMin] - $halo_x || $other_x > [$fence_box xMax] + 2 * $halo_x} {
          set inside 0
        }
      }
    }
    if {$inside} {
      $fence addInst $inst
      incr joined
      continue
    }
  }
  # A repair buffer over the row belongs with the pins of its nets, which may all lie in the far
  # band; the nearer band then costs two crossings of the row.
  set votes 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} {
        continue
      }
      set other_y [lindex [$other_inst getLocation] 1]
      if {$other_y < $bottom} {
        incr votes -1
      } elseif {$other_y >= $top} {
        incr votes
      }
    }
  }
  set south [expr {$votes < 0 || ($votes == 0 && $centre_y - $bottom < $top - $centre_y)}]
  lappend evicted($south) [list $x $inst]
  incr moved
}

# The moved cells are dealt over the band's rows in turn, west to east. Set on the band's edge row,
# the legalizer piled them into the first 11 um of the north band at up to 69% of the area (trial
# placement of run r38), the strip where detailed routing had not converged on M2 to M4 (run r37).
set core [$block getCoreArea]
foreach south {0 1} {
  if {![info exists evicted($south)]} {
    continue
  }
  set index 0
  foreach entry [lsort -integer -index 0 $evicted($south)] {
    lassign $entry x inst
    set height [[$inst getMaster] getHeight]
    if {$south} {
      set rows [expr {max(1, ($bottom - [$core yMin]) / $height - 1)}]
      $inst setLocation $x [expr {$bottom - $height * (1 + $index % $rows)}]
    } else {
      set rows [expr {max(1, ([$core yMax] - $top) / $height - 1)}]
      $inst setLocation $x [expr {$top + $height * ($index % $rows)}]
    }
    incr index
  }
}
utl::info FLW 942 "Moved $moved cells from over the lane row to the bands, and $joined into the control fences."

# NETS INTO SEVERAL CHANNELS
# A net whose loads lie half way up two or more channels, such as a buffered reset or BIST control
# that feeds the registers of neighbouring lanes, is joined most shortly across a lane, and global
# routing keeps that crossing (run r20). Each channel's loads get a buffer of their own at the
# band edge under the channel, so the net itself stays in the band. The same holds for a net with
# loads in one channel and pins in both bands: its shortest tree runs up over a lane and branches
# across the lane's edge into the channel, where no horizontal layer is free (net9490 of run r21,
# which still overflowed 25 gcells after 15 rounds once M7 over the lanes was free).
set lane_west [lsort -integer $west]
set channel_gap [expr {[lindex $lane_west 1] - [tcl::mathfunc::min {*}$east]}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
if {$buffer_master eq "NULL"} {
  utl::error FLW 943 "No cell BUFx4_ASAP7_75t_R for the channel buffers."
}
set split_nets 0
set split_buffers 0
set buffer_index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
    continue
  }
  set driver_y {}
  set groups [dict create]
  set north 0
  set south 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[$iterm isOutputSignal]} {
      set driver_y $y
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$y >= $top} {
      incr north
    } elseif {$y <= $bottom} {
      incr south
    }
    if {[$iterm isOutputSignal] || $y <= $bottom || $y >= $top} {
      continue
    }
    foreach lane_x $lane_west {
      if {$x >= $lane_x - $channel_gap && $x < $lane_x} {
        dict lappend groups $lane_x $iterm
      }
    }
  }
  if {$driver_y eq {} || [dict size $groups] == 0} {
    continue
  }
  if {[dict size $groups] < 2 && ($north == 0 || $south == 0)} {
    continue
  }
  set edge [expr {$driver_y >= $top ? $top : $bottom - [$buffer_master getHeight]}]
  dict for {lane_x loads} $groups {
    # The script runs after placement and again after the tree, so names already taken are skipped.
    while {[$block findInst channel_buffer_$buffer_index] ne "NULL"} {
      incr buffer_index
    }
    set name channel_buffer_$buffer_index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setLocation [expr {$lane_x - $channel_gap / 2}] $edge
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    foreach load $loads {
      odb::dbITerm_disconnect $load
      odb::dbITerm_connect $load $output
    }
    foreach mterm [$buffer_master getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        odb::dbITerm_connect [$buffer findITerm [$mterm getName]] $net
      } else {
        odb::dbITerm_connect [$buffer findITerm [$mterm getName]] $output
      }
    }
    incr split_buffers
  }
  incr split_nets
}
utl::info FLW 944 "Gave $split_buffers channel buffers to $split_nets nets with loads in several channels or in one channel and both bands."
