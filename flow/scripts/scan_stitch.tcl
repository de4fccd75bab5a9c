# Chains are stitched from the global placement: the flops of each clock are ordered in a snake
# over vertical bands, and the order is cut into one run a chain, so lengths differ by one flop at
# most. A DLLx1 lockup, clocked by the launching flop, joins any two neighbours on different clocks.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# Trace a clock pin back through buffers, inverters and clock gates to its port.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return [$inst getName]
    }
  }
  return ""
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] $inst
}

# SNAKE ORDER
set band [expr {int(10.0 * $micron)}]
set order {}
foreach root [lsort [dict keys $domains]] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
}

# CHAINS
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set total [llength $order]
set lockups 0

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $order $first $last]

  # A chain must not end on a synchronizer's first stage, whose input is asynchronous in func mode.
  if {[llength $members] > 1 && [regexp {(^|/)stage1\[} [[lindex $members end] getName]]} {
    set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  foreach flop $members {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    if {$previous ne "" && [clock_root [$previous findITerm CLK]] ne [clock_root [$flop findITerm CLK]]} {
      set name "scan_lockup_${chain}_$lockups"
      regexp {_ASAP7_75t_\w+$} [[$previous getMaster] getName] flavour
      set lockup [odb::dbInst_create $block [$db findMaster DLLx1$flavour] $name]
      $lockup setLocation {*}[$previous getLocation]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_q"]
      [$lockup findITerm Q] connect $net
      incr lockups
    }
    $scan_input connect $net
    set net [[$flop findITerm QN] getNet]
    set previous $flop
  }

  # The RTL ties scan_out low, so the port is moved from the tie net to the chain's last output.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}

utl::info FLW 911 "Stitched $total scan flops into $chains chains with $lockups lockups."
