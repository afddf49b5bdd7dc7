# Share of SLVT cells among the standard cells

set limit 35.0

proc finish {verdict figure} {
  puts "CHECK vt_share $verdict $figure pct"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![info exists ::env(VT_ODB)] || ![file isfile $::env(VT_ODB)]} {
  puts "error: no database (VT_ODB=[expr {[info exists ::env(VT_ODB)] ? $::env(VT_ODB) : {}}])"
  finish FAIL 0
}
if {[catch {read_db $::env(VT_ODB)} message]} {
  puts "error: $message"
  finish FAIL 0
}
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cells by threshold flavor
# Taps, fill and decap have no logic function and are not counted.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set flavors [dict create L LVT R RVT SL SLVT]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    puts "error: cannot tell the threshold flavor of [$inst getName] ($name)"
    finish FAIL 0
  }
  set flavor [dict get $flavors $suffix]
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
if {$total == 0} {
  puts "error: the database holds no standard cell"
  finish FAIL 0
}

# Result
set total_area [expr {[dict get $areas LVT] + [dict get $areas RVT] + [dict get $areas SLVT]}]
foreach flavor {LVT RVT SLVT} {
  puts [format "%-4s %7d cells %6.2f%%  %10.1f um2 %6.2f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}] [dict get $areas $flavor] \
    [expr {100.0 * [dict get $areas $flavor] / $total_area}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
set figure [format %.2f $share]
puts "SLVT share $figure% of $total cells, limit $limit%"
if {$share > $limit} {
  puts "error: more SLVT cells than the specification allows"
  finish FAIL $figure
}
finish PASS $figure
