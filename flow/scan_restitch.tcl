# Scan chains stitched again by clock leaf, once the clock tree is built
#
# The chains stitched at global placement follow the layout only, so that
# neighbours in a chain sit on different leaves, or behind different clones of
# a clock gate, as often as not. In run r12 every such shift path needed delay
# for hold at the fast corner: 12,503 of the 16,702 hold buffers ended on a
# scan input. Here the flops are taken in the order of the tree itself, depth
# first from each clock port, so that neighbours share a leaf net and their
# clock arrivals differ only by the leaf wiring. Within a leaf, the flops go by
# nearest neighbour. The chains then take shares of that order (below).
#
# What stays from the first stitch: each chain's scan_in net, as far as the
# port's input buffer leaves it. Each scan_out port gets a buffer of its own on
# the new last flop's QN. The chains below change no clock; should one do so, a
# lockup latch is made there, beside the flop that launches into it and on that
# flop's leaf net: placed half-way to the next flop, as at placement, it drew
# the leaf's wire out and made clk_pkt's latest pin 60 ps later (skew 109.4 ps
# at SS, against 49.0 ps in run r12).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Buffers, inverters and delay cells that repair put on scan nets
proc ::restitch_is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# The scan input pin or port behind a net, through repeaters
proc ::restitch_successor {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match D?Lx1* [[$inst getMaster] getName]])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [::restitch_is_repeater $inst]} {
        set found [::restitch_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# Ends of the present chains
# For each chain: the net that reaches its first scan pin, and the pin (or
# port) at the start of the path from its last flop to scan_out.
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set first [::restitch_successor $net 8]
  if {$first eq "" || [string match *dbBTerm* $first]} {
    error "Scan restitch: chain $chain has no first scan pin"
  }
  lappend heads [$first getNet]

  # Back from scan_out through repeaters, to check that a scan flop ends the
  # chain. Repair may have given those repeaters functional loads of the last
  # flop as well, so they stay where they are: the port alone leaves them and
  # gets a buffer of its own on the new last flop (run r14's first layout moved
  # such loads to the new last flops, and equivalence failed on 123 registers).
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "Scan restitch: chain $chain has no driver before scan_out"
    }
    set inst [$driver getInst]
    if {[::restitch_is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      error "Scan restitch: chain $chain ends on [$inst getName], not on a scan flop"
    }
    break
  }
  lappend tails $tail
}

# Old stitch taken apart
# Lockup latches go, every scan input is freed, and repeaters left without a
# load are removed, back to the flop or port that drives them.
set removed 0
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set q [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$q ne "NULL" && [llength [$q getITerms]] == 0 && [llength [$q getBTerms]] == 0} {
      odb::dbNet_destroy $q
    }
  }
}
set freed {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    lappend freed [[$si getNet] getName]
    $si disconnect
  }
}
foreach tail $tails {
  if {[$tail getNet] ne "NULL"} {
    lappend freed [[$tail getNet] getName]
    $tail disconnect
  }
}
set keep [lmap net $heads {$net getName}]
while {[llength $freed] > 0} {
  set freed [lassign $freed name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $keep $name] >= 0} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
  } elseif {[::restitch_is_repeater [$driver getInst]]} {
    set upstream [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr removed
    if {$upstream ne "NULL"} {
      lappend freed [$upstream getName]
    }
  } elseif {[[$driver getMTerm] getName] eq "QN"} {
    # A flop output that only fed the chain
    $driver disconnect
    odb::dbNet_destroy $net
  }
}

# Tree order
# Depth first from each clock port, through buffers and clock gates. The flops
# of a leaf net go by nearest neighbour from where the order stands, and of the
# branches below a net the nearest one (by its driver) comes next, so that
# neighbours in the order share the deepest branch they can.
proc ::restitch_walk {net clock edge} {
  set children {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF([HL])x} $master -> flop_edge] && $pin eq "CLK"} {
      if {$flop_edge eq $edge} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y $clock $edge]
      }
    } elseif {([string match BUF* $master] && $pin eq "A") || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [$inst findITerm [expr {$pin eq "A" ? "Y" : "GCLK"}]]
      if {[$output getNet] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend children [list [$output getNet] $x $y]
      }
    }
  }
  while {[llength $flops] > 0} {
    set index [::restitch_nearest $flops]
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend ::restitch_order $flop
    set ::restitch_position [lrange $flop 1 2]
  }
  while {[llength $children] > 0} {
    set index [::restitch_nearest $children]
    set child [lindex $children $index]
    set children [lreplace $children $index $index]
    ::restitch_walk [lindex $child 0] $clock $edge
  }
}

# Index of the entry (item x y ...) nearest to the present position
proc ::restitch_nearest {entries} {
  lassign $::restitch_position px py
  set best 0
  set best_distance -1
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 1] - $px) + abs([lindex $entry 2] - $py)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Negative-edge flops first in each clock
set ::restitch_order {}
set ::restitch_position {0 0}
foreach clock {clk_core clk_pkt clk_apb} {
  foreach edge {L H} {
    ::restitch_walk [[$block findBTerm $clock] getNet] $clock $edge
  }
}
set order $::restitch_order
set total 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr total
  }
}
if {[llength $order] != $total} {
  error "Scan restitch: the clock trees reach [llength $order] of $total scan flops"
}

# Chains
# Each clock gets chains of its own, so that no chain changes clock: clk_pkt and
# clk_apb one each, since each has fewer flops than a share, and clk_core the
# rest. In a first version the chains changed clock at latches, and in function
# (where a flop ignores its scan input, but the scan input's check stays) the
# latch's whole transparent phase counted against the path behind it: -704.1 ps
# into clk_apb under its maximum delay, -167.4 ps into clk_pkt.
# A chain also neither starts nor ends on a falling-edge flop: the scan ports'
# budgets count from the rising edge, and half a cycle did not reach across the
# core (-155.7 ps from scan_in[1], -336.1 ps to scan_out[0]). At the head, such a
# flop would also take scan_in's bit on the pulse that drives it, one shift
# cycle early. The falling-edge flops of a clock go, in pieces of at most half a
# chain, into the middle of that clock's first chains, each piece behind a
# lockup latch (below).
set chain_counts [dict create clk_core [expr {$chains - 2}] clk_pkt 1 clk_apb 1]
set parts {}
foreach clock {clk_core clk_pkt clk_apb} {
  set rising [lmap flop $order {expr {[lindex $flop 3] eq $clock && [lindex $flop 4] eq "H" ? $flop : [continue]}}]
  set falling [lmap flop $order {expr {[lindex $flop 3] eq $clock && [lindex $flop 4] eq "L" ? $flop : [continue]}}]
  set count [dict get $chain_counts $clock]
  set size [expr {[llength $rising] + [llength $falling]}]
  set half [expr {max(1, $size / $count / 2)}]
  set pieces [expr {min($count, int(ceil(double([llength $falling]) / $half)))}]
  set taken 0
  for {set k 0} {$k < $count} {incr k} {
    set length [expr {($k + 1) * $size / $count - $k * $size / $count}]
    set piece {}
    if {$k < $pieces} {
      set piece [lrange $falling [expr {$k * [llength $falling] / $pieces}] \
        [expr {($k + 1) * [llength $falling] / $pieces - 1}]]
    }
    set before [expr {($length - [llength $piece]) / 2}]
    set after [expr {$length - [llength $piece] - $before}]
    if {$before < 1 || $after < 1} {
      error "Scan restitch: a $clock chain would start or end on a falling-edge flop"
    }
    lappend parts [concat [lrange $rising $taken [expr {$taken + $before - 1}]] $piece \
      [lrange $rising [expr {$taken + $before}] [expr {$taken + $before + $after - 1}]]]
    incr taken [expr {$before + $after}]
  }
}
if {[llength $parts] != $chains} {
  error "Scan restitch: [llength $parts] chains made for $chains scan ports"
}

# Stitch
# Every clock pulses together in shift, so a falling-edge flop right behind a
# rising-edge flop would take, on the same pulse, the bit that flop has just
# taken, and the chain would shift one bit short (run r18). A DLLx1 before it
# holds the old bit while the clock is high. It sits on the falling-edge flop's
# own leaf, so that it opens on exactly the edge at which that flop captures
# and its clock-to-output delay is the hold margin. A DHLx1 goes only between
# two falling-edge flops of different clocks.
set latch_count 0
set same_leaf 0
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [lindex $heads $chain]
  set previous {}
  foreach flop [lindex $parts $chain] {
    lassign $flop inst x y clock edge
    if {$previous ne ""} {
      lassign $previous previous_inst previous_x previous_y previous_clock previous_edge
      set beside ""
      if {$previous_clock ne $clock} {
        set beside $previous_inst
      } elseif {$previous_edge eq "H" && $edge eq "L"} {
        set beside $inst
      }
      if {$beside ne ""} {
        set master [expr {$previous_edge eq "L" && $edge eq "L" ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L"}]
        set latch [odb::dbInst_create $block [$db findMaster $master] "scan_lockup_${chain}_$latch_count"]
        $latch setLocation {*}[$beside getLocation]
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$beside findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
        [$latch findITerm Q] connect $net
        incr latch_count
      } elseif {[[$previous_inst findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        incr same_leaf
      }
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain [$inst getName] $clock $edge [[[$inst findITerm CLK] getNet] getName]"
    set previous $flop
  }
  set port [lindex $tails $chain]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
  set box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}] \
    [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  # A net left with the port's name, and loads that repair gave it, would join
  # the port again in the written netlist, where a net of a port's name is the
  # port: that net is renamed, and the port's new net takes the name.
  set clash [$block findNet [$port getName]]
  if {$clash ne "NULL"} {
    $clash rename "[regsub -all {[^A-Za-z0-9_]+} [$port getName] _]old_loads"
  }
  set output [odb::dbNet_create $block [$port getName]]
  [$buffer findITerm Y] connect $output
  $port connect $output
}
close $report
global_connect
puts [format "Scan restitch: %d flops in %d chains by clock leaf, %d of %d neighbours on one leaf, %d lockup latches, %d repeaters removed" \
  $total $chains $same_leaf [expr {$total - $chains}] $latch_count $removed]
