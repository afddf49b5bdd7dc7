# Repair that adds cells after detailed routing, and a new detailed route;
# sourced by route_repair.tcl on the extracted routed database

# Pins and places of every net
# A net whose cells changed, moved or were resized loses its wires below, so
# that the router draws it again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_pins $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock leaves
# Sign-off allows 60 ps of slew at a clock pin. A leaf whose registers see more
# than that at the slow corner gets a second buffer of its own type, fed from
# the leaf buffer's input. If those registers are under half of the leaf, they
# move to it; otherwise the leaf is cut in two halves along its longer side,
# and the half farther from the leaf buffer moves.
proc halves {iterms} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}
proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

sta::worst_slack_cmd max
set slow_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max] <= 60.0} continue
  set iterm [sta::sta_to_db_pin $pin]
  dict lappend slow_leaves [[$iterm getNet] getName] $iterm
}
set split 0
dict for {name slow} $slow_leaves {
  set net [$block findNet $name]
  set leaf [[$net getFirstOutput] getInst]
  set master [$leaf getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "Route repair: clock net $name is driven by [$leaf getName], left as it is"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set moved $slow
  if {2 * [llength $slow] >= [llength $sinks]} {
    lassign [halves $sinks] low high
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [centre $low] low_x low_y
    lassign [centre $high] high_x high_y
    set moved [expr {abs($low_x - $leaf_x) + abs($low_y - $leaf_y) >
      abs($high_x - $leaf_x) + abs($high_y - $leaf_y) ? $low : $high}]
  }
  set buffer [odb::dbInst_create $block $master "clock_split_$split"]
  $buffer setLocation {*}[centre $moved]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  set branch [odb::dbNet_create $block "clock_split_${split}_net"]
  $branch setSigType CLOCK
  [$buffer findITerm Y] connect $branch
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $branch
  }
  puts "Route repair: [llength $moved] of [llength $sinks] clock pins of $name moved to clock_split_$split\
    ([llength $slow] over 60 ps)"
  incr split
}
global_connect

# Repair
# Slew and capacitance come first, then setup, then hold with a margin of
# 5 ps, since the repaired nets are routed again after it. The cell list of the
# flow must be set again in this session: without it, repair_design took
# HB1xp67 delay cells as wire buffers (180 ps into 21 fF, -89.9 ps at SS in a
# trial on run r25).
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
repair_design -slew_margin 5 -verbose
repair_timing -setup -setup_margin 2 -repair_tns 100 -verbose
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1 -verbose} message]} {
  puts "Route repair: hold stopped: $message"
}

# Legalize
# Only new and resized cells may move. The others are locked for the
# detailed placement and placed again after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : ""}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Nets to route again
# Once any net has a new guide, the router takes every net from its guide:
# on run r25 it ran track assignment over the whole die on top of the old
# wires and then found 4,247 nets broken between old and new wires, many of
# them untouched. So every wire is removed, and the whole design is routed
# again from the guides of the incremental global route.
set changed 0
set cells [expr {[llength [$block getInsts]] - [dict size $masters]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {!([dict exists $before $name] && [dict get $before $name] eq [net_pins $net])} {
    incr changed
  }
}
puts "Route repair: $cells new cells, $changed nets changed"
global_route -end_incremental
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "Route repair: wires of $removed nets removed"

# Detailed routing
set route_args [expr {[info exists ::env(DETAILED_ROUTE_ARGS)] ? $::env(DETAILED_ROUTE_ARGS) : ""}]
detailed_route -output_drc $reports/5_2_repair_drc.rpt {*}$route_args
if {[repair_antennas]} {
  detailed_route -output_drc $reports/5_2_repair_drc.rpt {*}$route_args
}
check_antennas -report_file $reports/5_2_repair_antennas.log
if {![design_is_routed]} {
  error "Route repair: the design has unrouted nets"
}

