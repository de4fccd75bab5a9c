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
