# After the clock trees: scan order, root delays, timing repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan chains by clock leaf
source $::env(SCAN_RESTITCH_TCL)

# Scan input buffers
# The chains are stitched after the placer has buffered the ports, so each
# scan input would meet its first flop with no buffer of its own (scan_in[7]
# in run r18). Each gets a BUFx2, as buffer_ports gives every other input.
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set box [$bterm getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# The new chains start and end anywhere in the core, so their ports' nets are
# long; repair_design buffers them before timing repair, which could not
# (scan_out[0] at -674.5 ps when it was left to repair_timing).
estimate_parasitics -placement
repair_design

# Propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clk_pkt root delay
# clk_pkt has a twentieth of clk_core's registers, and its tree comes out
# shallower. Its capture into clk_core is checked for hold on the same edge in
# scan shift, and the specification holds the skew between the two domains'
# sinks to 80 ps, so we add buffers at its root until its mean arrival at the
# slow corner reaches clk_core's. clk_apb is left as built: it is asynchronous
# in function, and its paths into the core clocks that scan shift times on one
# edge (about 50 endpoints) get hold repair below.
source /opt/signoff/sdc.tcl
proc delay_root {clock target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $clock] getNet]
  set arrival [mean_clock_arrival $clock slow]
  set stages 0
  set step 0.0
  while {$target - $arrival > 10.0 && $stages < 24} {
    set count [expr {$step > 0.0 ? max(1, int(($target - $arrival) / $step)) : 1}]
    lassign [[[lindex [$root getITerms] 0] getInst] getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -net [$root getName] -buffer_cell BUFx2_ASAP7_75t_L -location $location \
        -buffer_name ${clock}_delay_$stages -net_name ${clock}_delayed
      incr stages
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    set step [expr {($arrival - $previous) / $count}]
  }
  puts [format "Clock tree: %d delay buffers at the %s root, mean arrival at SS %.1f ps" $stages $clock $arrival]
}

# The placement estimate puts every clock wire on M5, while the router keeps
# the trunk on M6 and M7 and the leaves on the signal layers. In run r23 it
# read clk_core 40 ps later than the global route did, and clk_pkt's root,
# matched on it, came 45 ps late. So both clocks are read once on a global
# route too, and clk_pkt's target on the placement estimate is moved by the
# difference between the two readings.
set core_placed [mean_clock_arrival clk_core slow]
set pkt_placed [mean_clock_arrival clk_pkt slow]
source $::env(FLOW_SCRIPTS)/global_route.tcl
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set core_routed [mean_clock_arrival clk_core slow]
set pkt_routed [mean_clock_arrival clk_pkt slow]
estimate_parasitics -placement
set target [expr {$core_routed - $pkt_routed + $pkt_placed}]

# A level can move the target by CLOCK_PKT_OFFSET (ps). The global route
# still reads clk_core's long trunks later than extraction does after
# detailed routing, and at four ways that left clk_pkt 46 ps behind clk_core's
# mean at sign-off (run r41).
if {[info exists ::env(CLOCK_PKT_OFFSET)]} {
  set target [expr {$target + $::env(CLOCK_PKT_OFFSET)}]
}
puts [format "Clock tree: mean arrival at SS, placed and routed: clk_core %.1f and %.1f ps, clk_pkt %.1f and %.1f ps" \
  $core_placed $core_routed $pkt_placed $pkt_routed]
delay_root clk_pkt $target

# Constraints on the built tree
# ORFS has dropped SDC_FILE by now. The port budgets count from the mean clock
# arrival, so the constraints are read again with the tree in place.
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup repair
repair_timing -setup -verbose

# Hold repair
# Hold is repaired to 10 ps above zero, because routed and extracted nets at
# the fast corner come out a few picoseconds apart from the placement estimate.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 10 -verbose

# Legalize
detailed_placement
global_connect
check_placement -verbose

# Summary
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Hold repair: %d cells, %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]

# Late arrival at the register and macro clock pins, from the rising edge of
# each clock, by clock and corner
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]
        && ![string match *_shift $clock]} {
      dict lappend arrivals "$clock $corner" [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
}
foreach key [lsort [dict keys $arrivals]] {
  set values [dict get $arrivals $key]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts [format "Clock tree: %s, %d pins, arrival %.1f to %.1f ps, skew %.1f ps" $key [llength $values] \
    $low $high [expr {$high - $low}]]
}
report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
