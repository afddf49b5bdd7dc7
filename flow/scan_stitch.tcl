# Scan chains stitched by location

set block [ord::get_db_block]
set db [ord::get_db]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_sources
  if {[info exists clock_sources($net)]} {
    return $clock_sources($net)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_sources($net) $source
  return $source
}

# Scan flops by chain
# Chains take equal shares of the flops in stripes from west to east. Within a
# chain the flops go by clock, negative-edge flops first, and each group runs
# up the west half of the stripe and back down the east half, so the chain
# starts and ends at the south edge.
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master -> edge]} continue
  lassign [$inst getLocation] x y
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y $clock $edge]
}
set flops [lsort -integer -index 1 $flops]
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
set clock_order {clk_core clk_pkt clk_apb}

set total [llength $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latch_count 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [lindex $stripe [expr {[llength $stripe] / 2}] 1]

  set order {}
  foreach clock [concat $clock_order [lsort -unique [lmap flop $stripe {lindex $flop 3}]]] {
    foreach edge {L H} {
      set group [lmap flop $stripe {
        expr {[lindex $flop 3] eq $clock && [lindex $flop 4] eq $edge ? $flop : [continue]}
      }]
      set stripe [lmap flop $stripe {
        expr {[lindex $flop 3] eq $clock && [lindex $flop 4] eq $edge ? [continue] : $flop}
      }]
      set up [lmap flop $group {expr {[lindex $flop 1] < $middle ? $flop : [continue]}}]
      set down [lmap flop $group {expr {[lindex $flop 1] < $middle ? [continue] : $flop}}]
      lappend order {*}[lsort -integer -index 2 $up] {*}[lsort -integer -decreasing -index 2 $down]
    }
  }

  # Stitch
  # A lockup latch on the launching clock sits wherever the chain changes clock.
  # Every clock pulses together in shift, so behind a rising-edge flop it is a
  # DLLx1, which holds the old bit while the clock is high. A DHLx1 there let a
  # falling-edge flop of the next clock take the new bit on the same pulse, and
  # the chain lost a bit. A DHLx1 goes only between two falling-edge flops.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous {}
  foreach flop $order {
    lassign $flop inst x y clock edge
    if {$previous ne "" && [lindex $previous 3] ne $clock} {
      lassign $previous previous_inst previous_x previous_y previous_clock previous_edge
      set master [expr {$previous_edge eq "L" && $edge eq "L" ? "DHLx1_ASAP7_75t_L" : "DLLx1_ASAP7_75t_L"}]
      set latch [odb::dbInst_create $block [$db findMaster $master] "scan_lockup_${chain}_$latch_count"]
      $latch setLocation [expr {($x + $previous_x) / 2}] [expr {($y + $previous_y) / 2}]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
      [$latch findITerm Q] connect $net
      incr latch_count
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$chain [$inst getName] $clock $edge"
    set previous $flop
  }

  # Chain output
  # The port was tied low until now. We drop the tie and any buffer before it.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    if {$next ne "NULL" && [llength [$next getITerms]] > 1} break
    set old $next
  }
}
close $report
global_connect
puts "Scan: $total flops in $chains chains, $latch_count lockup latches"
