# Clock trees: leaf drivers beside their registers, a balanced trunk above them

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Tree cells and sizes
# Every register is clocked through exactly one leaf driver: a buffer, or a copy
# of its clock gate, so gated and free registers sit at the same depth. BUFx12f
# and ICGx8DC have the same delay within 1 ps at 20 to 30 fF at every corner.
# A leaf holds at most 24 clock pins within 35 um of wire span, which keeps the
# clock pin slew under 60 ps at TT on the signal layers (run r25's leaves of 28
# pins within 40 um reached 60.1 ps). Above the leaves, a
# top buffer and three levels split them four, four and eight ways. The sizes
# are derived in the specification's clock-tree budget.
#
# Tree cells are SLVT. With LVT cells, run r25's routed tree reached 356.3 ps
# at SS on the falling edge of its negative-edge table registers; the same
# tree in SLVT cells reads 314.0 ps. They are under 2% of the cells.
set leaf_size 24
set leaf_span [expr {35 * $dbu}]
set gate_span [expr {35 * $dbu}]
set macro_buffer [$db findMaster BUFx16f_ASAP7_75t_SL]
set leaf_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set leaf_gate [$db findMaster ICGx8DC_ASAP7_75t_SL]
set root_buffer [$db findMaster BUFx24_ASAP7_75t_SL]
set trunk_fanouts {4 4 8}

# Each trunk buffer sits at the centre of its children, or, with
# CLOCK_TRUNK_CENTRE set to leaves, at the centre of the diamond around the
# leaves below it. The second keeps each branch on a short path from the top to
# its farthest leaf where the sinks are unevenly spread (the four-way array).
set trunk_centre [expr {[info exists ::env(CLOCK_TRUNK_CENTRE)] ? $::env(CLOCK_TRUNK_CENTRE) : "children"}]
set trunk_gaps [expr {[info exists ::env(CLOCK_TRUNK_GAPS)] ? $::env(CLOCK_TRUNK_GAPS) : 0}]
set trunk_buffers [lmap name {BUFx24 BUFx24 BUFx24 BUFx24} {$db findMaster ${name}_ASAP7_75t_SL}]

# Until the global route, clock wires are estimated with M5's resistance
# (19 ohm/um), between the leaf nets' signal layers and the trunk's M6 and M7;
# the platform's own clock estimate of 51 ohm/um is far above all of them.
set_wire_rc -clock -layer M5

# Trunk spacing
# The nets of the root and the first three trunk levels run up to 100 um
# between buffers, and get twice the spacing on every layer, which cuts their
# coupling. Twice the width is not an allowed width here (M4 to M7 take 1, 5,
# 9 ... times the minimum), and in run r23 it left 1,034 RECTONLY markers on M5
# after six passes of the router.
create_ndr -name clock_trunk -spacing {M2 *2 M3 *2 M4 *2 M5 *2 M6 *2 M7 *2}
set spaced_levels 3

proc location {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set count [llength $items]
  set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / $count}]
  return [list $x $y]
}

# Split {iterm x y} items in two across their longer extent, at the median. For
# leaves the cut goes at the widest gap of 5 um or more between neighbours in
# the middle third by count, so that a leaf does not straddle a macro (in the
# table array, registers sit only in the bank channels).
proc bisect {items {at_gap 0}} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest 0
  for {set i [expr {$count / 3}]} {$i <= 2 * $count / 3 && $i < $count} {incr i} {
    if {$i == 0} continue
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  if {!$at_gap || $widest < 5 * [[ord::get_db_block] getDbUnitsPerMicron]} {
    set cut [expr {$count / 2}]
  }
  return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

# Groups of at most a leaf's load, each within a leaf's span
proc leaf_groups {items leaf_span} {
  global leaf_size
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $leaf_size && $span <= $leaf_span} {
    return [list $items]
  }
  lassign [bisect $items 1] first second
  return [concat [leaf_groups $first $leaf_span] [leaf_groups $second $leaf_span]]
}

proc groups_of_count {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  lassign [bisect $items $::trunk_gaps] first second
  set half [expr {$count / 2}]
  return [concat [groups_of_count $first $half] [groups_of_count $second $half]]
}

# A driver at the centre of its loads, on a new clock net
# A net never takes its driver's name: OpenSTA's SPEF reader cannot find a net
# named like an instance.
proc drive_loads {inst output_pin name loads {place {}}} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm $output_pin] connect $net
  foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [expr {$place eq "" ? [centroid $loads] : $place}] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

proc add_driver {master name input_pin output_pin loads {place {}}} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  return [list [$inst findITerm $input_pin] {*}[drive_loads $inst $output_pin $name $loads $place]]
}

# Centre of the smallest diamond around {iterm x y} items: no point in it is
# farther, along the routing grid, from the farthest item.
proc diamond_centre {items} {
  set sums [lmap item $items {expr {[lindex $item 1] + [lindex $item 2]}}]
  set differences [lmap item $items {expr {[lindex $item 1] - [lindex $item 2]}}]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2.0}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2.0}]
  return [list [expr {($sum + $difference) / 2.0}] [expr {($sum - $difference) / 2.0}]]
}

# Trunk node: one buffer over a share of the leaves, with its own subtree
proc add_trunk {name items level} {
  global trunk_buffers trunk_fanouts trunk_centre
  set buffer [lindex $trunk_buffers $level]
  set place [expr {$trunk_centre eq "leaves" ? [diamond_centre $items] : {}}]
  if {$level == [llength $trunk_fanouts]} {
    return [add_driver $buffer $name A Y $items $place]
  }
  set children {}
  set index 0
  foreach group [groups_of_count $items [lindex $trunk_fanouts $level]] {
    if {[llength $group] == 0} continue
    lappend children [add_trunk ${name}_$index $group [expr {$level + 1}]]
    incr index
  }
  set driver [add_driver $buffer $name A Y $children $place]
  if {$level < $::spaced_levels} {
    assign_ndr -ndr clock_trunk -net ${name}_net
  }
  return $driver
}

# Clock sinks
# We follow each clock from its port through the clock gates, and keep the
# register and macro clock pins. Anything else on a clock net stops the flow.
foreach clock {clk_core clk_pkt clk_apb} {
  set root [[$block findBTerm $clock] getNet]
  set free {}
  set macro_pins {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macro_pins [list $iterm {*}[location $iterm]]
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend free [list $iterm {*}[location $iterm]]
    } else {
      utl::error FLW 910 "[$inst getName]/[[$iterm getMTerm] getName] on $clock is neither a register, a clock gate nor a macro"
    }
  }

  # Leaf drivers of free registers
  set leaves {}
  set count 0
  foreach group [leaf_groups $free $leaf_span] {
    lappend leaves [add_driver $leaf_buffer ${clock}_leaf_$count A Y $group]
    incr count
  }

  # Macro clock pins
  # Each takes 25 fF, a full leaf's load, so it gets a leaf buffer of its own.
  foreach pin $macro_pins {
    lappend leaves [add_driver $macro_buffer ${clock}_leaf_$count A Y [list $pin]]
    incr count
  }

  # Clock gates as leaf drivers
  # A gate with more registers than a leaf holds gets a copy on the same enable
  # for each further group, at the centre of that group.
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] ne "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        utl::error FLW 911 "[[$iterm getInst] getName] behind clock gate [$gate getName] is not clocked through CLK"
      }
      lappend sinks [list $iterm {*}[location $iterm]]
    }
    if {[llength $sinks] == 0} {
      utl::error FLW 912 "Clock gate [$gate getName] clocks nothing"
    }
    $gate swapMaster $leaf_gate
    [$gate findITerm CLK] disconnect
    set index 0
    foreach group [leaf_groups $sinks $gate_span] {
      if {$index == 0} {
        lassign [centroid $group] x y
        $gate setLocation [expr {round($x)}] [expr {round($y)}]
        lappend leaves [list [$gate findITerm CLK] $x $y]
      } else {
        set copy [odb::dbInst_create $block $leaf_gate "[$gate getName]_copy_$index"]
        foreach pin {ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        lappend leaves [list [$copy findITerm CLK] {*}[drive_loads $copy GCLK "[$output getName]_copy_$index" $group]]
        incr copies
      }
      incr index
    }
  }

  # Trunk and root
  # The root buffer sits at the port, so the port's own driver sees one short
  # net, and drives the trunk's top buffer at the centre of the leaves.
  set top [add_trunk ${clock}_trunk $leaves 0]
  set port_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$port_box yMin], [$core yMin]), [$core yMax])}]
  set root_pin [add_driver $root_buffer ${clock}_root A Y [list $top]]
  assign_ndr -ndr clock_trunk -net ${clock}_root_net
  set root_inst [[lindex $root_pin 0] getInst]
  $root_inst setLocation $x $y
  [lindex $root_pin 0] connect $root

  puts [format "Clock tree: %s, %d free registers and %d macro pins on %d leaf buffers, %d clock gates and %d copies" \
    $clock [llength $free] [llength $macro_pins] $count [llength $gates] $copies]
}
global_connect
