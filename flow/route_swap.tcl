# Repair after detailed routing, second session: the threshold-voltage swaps
# that route_repair.tcl found, made on the routed database, then filler cells

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
if {[info exists ::env(ROUTE_REPAIR_ROUTING)] && $::env(ROUTE_REPAIR_ROUTING)} {
  load_design 5_2_repair.odb 5_1_grt.sdc
} else {
  load_design 5_2_corners.odb 5_1_grt.sdc
  set db [ord::get_db]
  set block [ord::get_db_block]
  set handle [open $results/5_2_repair_swaps.txt]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "Route repair: cannot swap $name to $master_name"
    }
    set current [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $current {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
      error "Route repair: $name would change size from $current to $master_name, which its wires do not fit"
    }
    $inst swapMaster $master
    incr count
  }
  close $handle
  puts "Route repair: $count threshold-voltage swaps made"
}
set block [ord::get_db_block]
source $::env(NET_NAMES_TCL)

# Every net with two or more pins must still have its wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "Route repair: $unrouted nets have no wires"
}
orfs_write_db $results/5_2_repair.odb

# Filler cells
filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $results/5_3_fillcell.odb
