# A delay cell is put in front of the D pin of every scan flop, as an over-eager hold repair would
set block [ord::get_db_block]
set db [ord::get_db]
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_R]
set added 0
set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr flops
  set data_pin [$inst findITerm D]
  set net [$data_pin getNet]
  if {$net eq "NULL"} continue
  $data_pin disconnect
  set delay [odb::dbInst_create $block $delay_cell "hold_damage_$added"]
  lassign [$inst getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set delayed [odb::dbNet_create $block "hold_damage_net_$added"]
  [$delay findITerm Y] connect $delayed
  $data_pin connect $delayed
  incr added
}
puts "damage: $added delay cells before scan flop D pins"
