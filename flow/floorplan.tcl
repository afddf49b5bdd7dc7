# Die and core size from the synthesized netlist

set block [ord::get_db_block]
set db [ord::get_db]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Cell and macro area
# Flops are counted as the scan flops that replace them after the floorplan,
# synchronizer stages aside.
set cell_area 0.0
set macro_area 0.0
set table_macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    if {$name eq "fakeram_256x128"} {
      incr table_macros
    }
    continue
  }
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]
      && ![regexp {\.(first|second)_stage} [$inst getName]]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# Core size
# The core holds cells, taps and macros at 52% utilization:
#   core_width * core_height = (cell_area + tap_area + macro_area) / 0.52
# with the die's west edge 1.6 times its north edge. Taps depend on the core, so
# we estimate them from the rows: a tap each 50 um of a row, and two end caps for
# each row segment, of which rows across the table array have one more than the
# array has site columns (three, or two for three ways).
set utilization 0.52
set aspect 1.6
set margin 2.16
set tap_area [master_area [$db findMaster $::env(TAP_CELL_NAME)]]
set row_height 0.27
set columns [expr {$table_macros > 12 ? 3 : 2}]
set array_width [expr {$columns * (2 * 16.72 + 14.0)}]
set array_height 252.0
set target [expr {($cell_area + $macro_area) / $utilization}]
for {set i 0} {$i < 4} {incr i} {
  set die_width [expr {(2.0 * $margin * (1.0 + $aspect) + sqrt(pow(2.0 * $margin * (1.0 + $aspect), 2) \
    - 4.0 * $aspect * (4.0 * $margin * $margin - $target))) / (2.0 * $aspect)}]
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$aspect * $die_width - 2.0 * $margin}]
  set rows [expr {$core_height / $row_height}]
  set array_rows [expr {$array_height / $row_height}]
  set taps [expr {($rows - $array_rows) * (2.0 + $core_width / 50.0) \
    + $array_rows * (2.0 * ($columns + 1) + ($core_width - $array_width) / 50.0)}]
  set target [expr {($cell_area + $taps * $tap_area + $macro_area) / $utilization}]
}

# Snap the core so that rows (0.27 um), M4 tracks (0.048 um) and sites (0.054 um)
# all line up with its north-east corner, where the table array sits flush. The
# die keeps its exact aspect, and grows until the snapped core holds the target.
set x_grid 0.432
set y_grid 2.16
set die_width [expr {ceil($die_width / 0.005) * 0.005}]
while 1 {
  set die_height [expr {$aspect * $die_width}]
  set core_width [expr {floor(($die_width - 2.0 * $margin) / $x_grid) * $x_grid}]
  set core_height [expr {floor(($die_height - 2.0 * $margin) / $y_grid) * $y_grid}]
  if {$core_width * $core_height >= $target} break
  set die_width [expr {$die_width + 0.005}]
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts [format "Floorplan: cells %.1f um2 with scan flops, about %.0f taps (%.1f um2), macros %.1f um2" \
  $cell_area $taps [expr {$taps * $tap_area}] $macro_area]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
