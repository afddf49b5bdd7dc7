# Utilization at the floorplan: standard cells, taps and macros over the core area

set target 52.0
set tolerance 2.0

proc finish {verdict figure} {
  puts "CHECK utilization $verdict $figure pct"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(FLOORPLAN_ODB)] || ![file isfile $::env(FLOORPLAN_ODB)]} {
  puts "error: no floorplan database (FLOORPLAN_ODB=[expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : {}}])"
  finish FAIL 0
}
if {[catch {read_db $::env(FLOORPLAN_ODB)} message]} {
  puts "error: $message"
  finish FAIL 0
}
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
if {$core_area <= 0} {
  puts "error: the core area is empty"
  finish FAIL 0
}

# Cells by class
# Fill and decap are left out, so the figure means the same at the floorplan and later.
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
set counts [dict create cells 0 taps 0 macros 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macros
  } elseif {$type eq "CORE_WELLTAP"} {
    set group taps
  } elseif {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
    continue
  } elseif {[string match CORE* $type]} {
    set group cells
  } else {
    puts "error: [$inst getName] is a $type ($name), which the check does not count"
    finish FAIL 0
  }
  dict set areas $group [expr {[dict get $areas $group] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict incr counts $group
}
if {[dict get $counts cells] == 0 || [dict get $counts macros] == 0} {
  puts "error: the database holds [dict get $counts cells] standard cells and [dict get $counts macros] macros"
  finish FAIL 0
}

# Result
set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
set utilization [expr {100.0 * $used / $core_area}]
puts [format "core %.1f x %.1f um, %.1f um2" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}] $core_area]
foreach group {cells taps macros} {
  puts [format "%-7s %6d  %10.1f um2" $group [dict get $counts $group] [dict get $areas $group]]
}
puts [format "utilization %.2f%%, target %.0f%% +- %.0f points" $utilization $target $tolerance]
set figure [format %.2f $utilization]
if {abs($utilization - $target) > $tolerance} {
  puts "error: utilization is outside the target band"
  finish FAIL $figure
}
finish PASS $figure
