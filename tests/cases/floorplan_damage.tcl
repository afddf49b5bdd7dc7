# A placed design with one fault of each kind that the floorplan check must report

set block [ord::get_db_block]

# A table macro turned upside down
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# A table macro lowered onto the macro below it
set lowered 0
foreach inst [lreverse [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128" || $lowered} continue
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[[$other getMaster] getName] eq "fakeram_256x128" && [$other_box xMin] == [$box xMin]
        && [$other_box yMax] < [$box yMin]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] [$other_box yMax]
      set lowered 1
      break
    }
  }
}

# The event-queue register files moved 0.3 um east, off the strap grid
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round(0.3 * [$block getDbUnitsPerMicron])}] $y
  }
}

# The header valid pin moved to the north edge
set pin [lindex [[$block findBTerm hdr_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer 100000 [expr {$top - 240}] 100032 $top

# Chain 3 cut before its output
[$block findBTerm {scan_out[3]}] disconnect

# Signals allowed on M9
set ::env(MAX_ROUTING_LAYER) M9
