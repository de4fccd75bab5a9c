# CHANNEL RAIL ROWS
# Rows added for the channel rails (pdn.tcl) go again, so that placement leaves the channels empty.
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[string match rail_channel_* [$row getName]]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
if {$removed == 0} {
  utl::error FLW 941 "No channel rail rows to remove."
}
utl::info FLW 942 "Removed $removed channel rail rows."

# NARROW EDGE STRAPS
# pdngen leaves M5 straps of the layer's minimum width (24 nm) on the core's east edge beside the
# lane row, and its M5 to M6 vias on them have no M5 enclosure (V5.M5.EN.1, sign-off drc on run
# r28). The full straps beside them carry the same nets, so these go with every via on them, the
# stacks from the rails below included.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set stack_layers [lmap layer {M2 M3 M4 M5} {$tech findLayer $layer}]
set removed_straps 0
set removed_vias 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set narrow {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via ne "NULL" && [$via getBottomLayer] in $stack_layers} {
          lappend vias $box
        }
      } elseif {[$box getTechLayer] eq $m5 && [$box getDX] <= [$m5 getMinWidth] && [$box getDY] > [$box getDX]} {
        lappend narrow $box
      }
    }
    foreach strap $narrow {
      foreach via $vias {
        if {[$via xMin] < [$strap xMax] && [$via xMax] > [$strap xMin] && [$via yMin] < [$strap yMax] && [$via yMax] > [$strap yMin]} {
          odb::dbSBox_destroy $via
          incr removed_vias
        }
      }
      odb::dbSBox_destroy $strap
      incr removed_straps
    }
  }
}
utl::info FLW 943 "Removed $removed_straps narrow M5 straps and $removed_vias vias on them."
