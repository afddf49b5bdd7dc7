# After the clock tree: macro clock pins, clk_pkt root delay, timing repair

set block [ord::get_db_block]

# Register leaves of a clock tree
# We follow the tree's buffers from the root net, stopping at clock gates, and
# keep every net that clocks a register.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {[string match BUF* [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
        set clocks_register 1
      }
    }
    if {$clocks_register} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Macro clock pins
# Each pin gets a BUFx12 of its own beside the leaf buffer nearest to it, on
# the same input net, so the macro is clocked with the registers of that leaf.
# On the leaf itself, the pin's 25 fF would make those registers late.
set dbu [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set root [$block findNet $net_name]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best_distance 0
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best_distance} {
      set nearest [$driver getInst]
      set best_distance $distance
    }
  }
  if {$nearest eq ""} {
    $iterm connect $root
    puts "Clock tree: $inst_name/$pin_name back on $net_name, which has no buffered leaf"
    continue
  }

  set name [regsub -all {[^A-Za-z0-9_]+} "${inst_name}_$pin_name" _]
  set buffer [odb::dbInst_create $block $macro_buffer "clock_leaf_$name"]
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "clock_leaf_${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  puts [format "Clock tree: %s/%s beside %s, %.1f um from the pin" $inst_name $pin_name \
    [$nearest getName] [expr {double($best_distance) / $dbu}]]
}
global_connect

# Scan chains by clock leaf
# The new chains start and end anywhere in the core, so their ports' nets are
# long; repair_design buffers them before timing repair, which could not
# (scan_out[0] at -674.5 ps when it was left to repair_timing).
source $::env(SCAN_RESTITCH_TCL)
estimate_parasitics -placement
repair_design

# Propagated clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Root delays
# clk_pkt and clk_apb have a tenth of clk_core's registers or fewer, and their
# trees come out shallower. In scan shift all three run as one clock, and
# every path between them is checked for hold on the same edge. We add buffers
# at the root of each until its mean arrival at the slow corner reaches
# clk_core's, rather than repairing those paths one by one.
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

set core_arrival [mean_clock_arrival clk_core slow]
puts [format "Clock tree: mean arrival of clk_core at SS %.1f ps" $core_arrival]
delay_root clk_pkt $core_arrival
delay_root clk_apb $core_arrival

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
