# Box list of a database for the layout picture: die, core, macros, cells, pins
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc emit {out kind box scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

emit $out die [$block getDieArea] $scale
emit $out core [$block getCoreArea] $scale
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    emit $out macro [$inst getBBox] $scale
  } elseif {[$master getType] eq "CORE"} {
    emit $out cell [$inst getBBox] $scale
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      emit $out pin $box $scale
    }
  }
}
close $out
