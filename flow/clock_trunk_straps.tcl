# Clock trees, with the trunk buffers moved onto the M5 supply straps
#
# A BUFx24 trunk buffer draws the largest switching current of any cell, and
# the M1 and M2 rails carry it to the nearest M5 strap. Where the buffer's
# centre falls in a macro, the legalizer leaves it at the end of a row beside
# that macro, up to two strap pitches from a strap. In run r47 that put
# clk_core_trunk_3_2_5 at the sign-off's worst static drop (2.01% of VDD, 14 mV,
# at the west end of a bank channel row); the next buffers on that list sat at
# row ends too. Each trunk buffer is centred on the nearest VDD and VSS
# strap pair in a row that has room for it, and fixed (FIRM) there before the
# other cells are legalized around it.

source $::env(CLOCK_TREE_BASE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk ends of more than 16 leaves
# The trunk groups are cut at gaps between bank channels, so its last buffers
# drive from 6 to 27 leaf drivers. In run r49 the heavy ones reached up to 112 ps
# of output slew at SS, and clk_core's latest falling edges sat behind them. Such
# an end is split in two across its loads, and the second half gets a buffer of
# its own on the same parent net.
set end_limit 16
set ends_split 0
foreach inst [$block getInsts] {
  if {![regexp {^clk_[a-z]+_trunk(_[0-9]+){3}$} [$inst getName]]} continue
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[location $iterm]]
    }
  }
  if {[llength $loads] <= $end_limit} continue
  lassign [bisect $loads 1] first second
  lassign [diamond_centre $first] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  set input [lindex [add_driver [$inst getMaster] "[$inst getName]_split" A Y $second [diamond_centre $second]] 0]
  $input connect [[$inst findITerm A] getNet]
  incr ends_split
}
puts "Clock trunk ends: $ends_split of more than $end_limit leaves split in two"

# Strap pairs: the centre between each vertical VDD strap on M5 and the VSS strap beside it
proc strap_centres {net_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box getDY] <= [$box getDX]} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $centres]
}

set vdd_straps [strap_centres VDD]
set vss_straps [strap_centres VSS]
set pair_centres {}
foreach vdd $vdd_straps {
  foreach vss $vss_straps {
    if {abs($vss - $vdd) < $dbu / 2} {
      lappend pair_centres [expr {($vdd + $vss) / 2}]
    }
  }
}
if {[llength $pair_centres] == 0} {
  utl::error FLW 920 "No M5 strap pairs found for the clock trunk buffers"
}

# Rows, and the fixed cells (tap and end cells) in each
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
array set strap_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  lappend strap_taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc free_span {y x0 x1} {
  global strap_taken
  if {![info exists strap_taken($y)]} {
    return 1
  }
  foreach span $strap_taken($y) {
    lassign $span a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

# Trunk buffers, each at the nearest free strap site within 10 um
# A site must leave a micron of row on both sides, so the rails reach the
# buffer from the strap on either hand. With a reach of 40 um (run r49), the
# three trunk buffers over the east bank channels went 42 um west, across a macro
# column, and clk_core's insertion came to 353.2 ps at SS against 332.8 ps in
# run r47. A buffer with no strap site within 10 um is left to the legalizer.
set reach [expr {10 * $dbu}]
set margin [expr {1 * $dbu}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match *_trunk* [$inst getName]]} continue
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] want_x want_y
  set centres [lmap centre $pair_centres {expr {abs($centre - $want_x) <= $reach + $width ? $centre : [continue]}}]
  set best {}
  set best_cost 0
  foreach row $rows {
    lassign $row rx0 ry0 rx1 ry1 site orient
    if {$ry1 - $ry0 != $height} continue
    set dy [expr {abs($ry0 - $want_y)}]
    if {$dy > $reach} continue
    foreach centre $centres {
      set x [expr {$rx0 + round(double($centre - $width / 2 - $rx0) / $site) * $site}]
      set dx [expr {abs($x + $width / 2 - $want_x)}]
      if {$dx > $reach} continue
      if {$x < $rx0 + $margin || $x + $width > $rx1 - $margin} continue
      if {![free_span $ry0 $x [expr {$x + $width}]]} continue
      set cost [expr {$dx + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $x $ry0 $orient]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::warn FLW 921 "No strap site within 10 um for [$inst getName]; the legalizer places it"
    continue
  }
  lassign $best x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend strap_taken($y) [list $x [expr {$x + $width}]]
  incr moved
}
puts "Clock trunk buffers: $moved placed on strap pairs"

# The clock stage's later scripts share this scope
unset -nocomplain strap_taken rows pair_centres vdd_straps vss_straps reach margin moved end_limit ends_split loads first second input
