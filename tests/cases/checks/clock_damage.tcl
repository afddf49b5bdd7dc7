# Ten buffers are put in front of the clock pin of one register, so its clock comes late
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set target ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set target $inst
    break
  }
}
set clock_pin [$target findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$target getLocation] x y
for {set i 0} {$i < 10} {incr i} {
  set delay [odb::dbInst_create $block $buffer "clock_damage_$i"]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_damage_net_$i"]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "damage: ten buffers before [$target getName]/CLK"
