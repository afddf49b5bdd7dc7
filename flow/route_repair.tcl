# Repair after detailed routing, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The constraints are those written after the tree, whose port budgets count
# from the clock arrivals of that stage. Reading the constraints again on top
# of them stopped OpenSTA with a crash.
set_propagated_clock [all_clocks]

# Extraction
# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. They get the platform's via values (setRC.tcl,
# there in kilohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_routed $results/5_2_route.spef

proc report_state {label} {
  puts "Route repair: $label"
  foreach corner $::env(CORNERS) {
    puts [format "  %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -violators -format end
}
report_state "routed, before repair"

# Repair
# The router's incremental pass sweeps the whole die as its first pass does:
# on run r15b's database it took 42 GB and was not a tenth of the way through
# after 8 minutes at 12 threads. Unless ROUTE_REPAIR_ROUTING is 1, the repair
# therefore only swaps threshold voltages on setup paths, which keeps every
# footprint and wire, and leaves hold, slew and clock-leaf repair, which need
# new cells and wires, to route_eco.tcl.
if {[info exists ::env(ROUTE_REPAIR_ROUTING)] && $::env(ROUTE_REPAIR_ROUTING)} {
  source $::env(ROUTE_ECO_TCL)
  extract_routed $results/5_2_repair.spef
} else {
  # The global router follows every master swap once it holds the routes, and
  # without its incremental mode a swap stopped OpenROAD with a crash. Ending
  # that mode would route the nets of every swapped cell again and take their
  # detailed wires off (203 nets in run r18), so it is never ended.
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -setup_margin 2 -repair_tns 100 -verbose

  # Slew
  # The driver of a net over its slew limit takes its fastest threshold
  # voltage, which has the same footprint and pins.
  report_check_types -max_slew -violators -format end > $reports/5_2_repair_slew.txt
  set handle [open $reports/5_2_repair_slew.txt]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  set swapped 0
  foreach inst [dict values $drivers] {
    set fast [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL" && $fast ne [[$inst getMaster] getName]} {
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "Route repair: [dict size $drivers] drivers of nets over the slew limit, $swapped swapped to SLVT"
}
report_state "after repair"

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
