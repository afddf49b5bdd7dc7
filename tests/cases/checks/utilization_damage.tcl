# Four of the table macros are removed, so utilization falls about ten points
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {$removed < 4 && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "damage: $removed table macros removed"
