# Every LVT and RVT cell of an AND, OR, NAND or NOR type is swapped for its SLVT twin, so the share rises
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^((?:AND|OR|NAND|NOR|XOR|XNOR|INV|BUF)\w*_ASAP7_75t_)(L|R)$} $name -> base]} continue
  set master [$db findMaster ${base}SL]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "damage: $swapped cells swapped to SLVT"
