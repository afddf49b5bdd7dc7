# Nets named like an instance
# OpenSTA's SPEF reader finds no net under a name that an instance also has,
# and leaves that net without wires: in run r24 the 910 clock nets that the
# tree stage named after their drivers read as bare pin loads in every corner.
# Such a net takes the suffix _net before extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Net names: $renamed nets renamed apart from their instances"
