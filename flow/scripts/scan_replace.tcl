# The flow's own scan_replace crashes on this kit, so every plain flop is swapped for the mux-scan
# flop of the same drive and flavour here. The TAP stays non-scan, since it holds the test mode
# while the chains shift.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
set replaced 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_tap[./]} $name]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]

  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable

  # Until the chains are stitched each flop shifts into itself, which adds no net and no pull in placement.
  [$flop findITerm SI] connect [dict get $nets QN]
  incr replaced
}

utl::info FLW 910 "Replaced $replaced flops with scan flops."
