# Macro placement: table array in the north-east, event queue in the south strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Table macros by way, bank and word
set table {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![regexp {way\D*(\d+).*bank\D*(\d+).*word\D*(\d+)} [$inst getName] -> way bank word]} {
    utl::error FLW 900 "No way, bank and word in the table macro name [$inst getName]"
  }
  dict set table $way $bank $word [$inst getName]
}
set ways [dict size $table]

# Bank sites
# Each site of the 3 x 3 grid holds one bank: word 0 mirrored on its west side
# and word 1 upright on its east side, their pins facing across a 14 um channel.
# Neighbouring sites abut back to back. Columns count from the west and rows
# from the south, and the south-west site stays open for the check logic. With
# four ways the plan with the west-middle site open instead can be placed with
# TABLE_OPEN_SITE=west_middle; on the first placement its array-wide paths were
# the longer ones (specification, Four-way derivative).
set sites [dict create \
  3 {0 {1 1 1 2} 1 {2 1 2 2} 2 {1 0 2 0}} \
  4 {0 {0 1 0 2} 1 {1 1 1 2} 2 {2 1 2 2} 3 {1 0 2 0}} \
  4,west_middle {0 {0 0 0 2} 1 {1 1 1 2} 2 {2 1 2 2} 3 {1 0 2 0}}]
set plan $ways
if {[info exists ::env(TABLE_OPEN_SITE)] && $::env(TABLE_OPEN_SITE) ne "south_west"} {
  set plan $ways,$::env(TABLE_OPEN_SITE)
}
if {![dict exists $sites $plan]} {
  utl::error FLW 901 "No bank site plan for $ways ways with the $::env(TABLE_OPEN_SITE) site open"
}
set macro_width 16.72
set macro_height 84.0
set channel 14.0
set site_width [expr {2.0 * $macro_width + $channel}]

# Gap between site rows
# The lowest read-data pin (rd_out[0]) lies 48 nm above a macro's lower edge,
# so with abutting rows the router could reach it only within the M4 spacing
# of the obstruction of the macro below (eight markers in run r18). A gap of
# 2.16 um keeps the lower rows on the M4 tracks (0.048 um) and on the row grid
# (0.27 um), and the macros' row halos of 1 um leave no cell row inside it.
set row_gap 2.16

dict for {way banks} [dict get $sites $plan] {
  foreach {column row} $banks bank {0 1} {
    set x [expr {$core_right - (3 - $column) * $site_width}]
    set y [expr {$core_top - (3 - $row) * $macro_height - (2 - $row) * $row_gap}]
    place_macro -macro_name [dict get $table $way $bank 0] -location [list $x $y] -orientation MY
    place_macro -macro_name [dict get $table $way $bank 1] \
      -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0
  }
}

# Event queue macros
# Back to back on the south core edge, pins facing out, under the APB pins.
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend queue [$inst getName]
  }
}
set queue [lsort -dictionary $queue]

# The M5 straps drop onto the register files' M4 supply bars, and each file must
# sit under two straps of each net, or its drop rises (1.84% against 1.03% at
# the placement of a trial with one strap). With a 5.4 um pitch that leaves a
# window of about 0.11 um in each pitch for the pair. The pair starts at 0.30 of
# the core width and moves east, 1 nm at a time, to the first position in it.
# These figures are those of flow/pdn.tcl.
set strap_offset 0.3
set strap_pitch 5.4
set strap_width 0.12
set strap_step 0.192
set queue_master [[$block findInst [lindex $queue 0]] getMaster]
set queue_width [expr {double([$queue_master getWidth]) / $dbu}]
set bar_inset 0.048

proc straps_over {left right} {
  global core_left strap_offset strap_pitch strap_width strap_step
  set counts {0 0}
  foreach net {0 1} {
    set first [expr {$core_left + $strap_offset + $net * $strap_step - $strap_width / 2.0}]
    set index [expr {int(ceil(($left - $first) / $strap_pitch - 1e-9))}]
    while {$first + $index * $strap_pitch + $strap_width <= $right + 1e-9} {
      lset counts $net [expr {[lindex $counts $net] + 1}]
      incr index
    }
  }
  return [expr {min([lindex $counts 0], [lindex $counts 1])}]
}

set start [expr {$core_left + 0.30 * ($core_right - $core_left)}]
set x $start
while {[straps_over [expr {$x + $bar_inset}] [expr {$x + $queue_width - $bar_inset}]] < 2
       || [straps_over [expr {$x + $queue_width + $bar_inset}] [expr {$x + 2 * $queue_width - $bar_inset}]] < 2} {
  set x [expr {$x + 0.001}]
  if {$x > $start + $strap_pitch} {
    utl::error FLW 902 "No position within one strap pitch puts two straps of each net over both register files"
  }
}
puts [format "Event queue at x %.4f um, %.4f um east of 0.30 of the core width" $x [expr {$x - $start}]]
place_macro -macro_name [lindex $queue 0] -location [list $x $core_bottom] -orientation R0
place_macro -macro_name [lindex $queue 1] -location [list [expr {$x + $queue_width}] $core_bottom] -orientation MY

# Keep-outs
# Rows shorter than 14 um beside a macro get no tap, so such gaps are blocked,
# between two macros over the extent they share, and likewise between macro rows.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set limit [expr {round(14.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $limit} {
    odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]
  }
  if {[$core xMax] > [$box xMax] && [$core xMax] - [$box xMax] < $limit} {
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [$core xMax] [$box yMax]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set bottom [expr {max([$box yMin], [$other_box yMin])}]
    set top [expr {min([$box yMax], [$other_box yMax])}]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$top > $bottom && $gap > 0 && $gap < $limit} {
      odb::dbBlockage_create $block [$box xMax] $bottom [$other_box xMin] $top
    }
    set left [expr {max([$box xMin], [$other_box xMin])}]
    set right [expr {min([$box xMax], [$other_box xMax])}]
    set gap [expr {[$other_box yMin] - [$box yMax]}]
    if {$right > $left && $gap > 0 && $gap < $limit} {
      odb::dbBlockage_create $block $left [$box yMax] $right [$other_box yMin]
    }
  }
}
