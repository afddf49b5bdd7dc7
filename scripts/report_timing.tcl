# Worst slack by clock and by path class at a stage of the flow (placement by default)

source $::env(OBJECTS_DIR)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# After the clock tree the port budgets follow its mean arrival.
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}
read_sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "$::env(RESULTS_DIR)/$stage.sdc"}]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set_propagated_clock [all_clocks]
}

set ::macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_masters [[$inst getMaster] getName]
  }
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[[[$pin instance] cell] name] in $::macro_masters} {
    return macro
  }
  return register
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return none
  }
  return [get_name $clock]
}

foreach {check corner} {max slow min fast} {
  puts "\n$check at corner $corner"
  puts [format "%-16s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" violations]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_delay $check -corner $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0 -path_group $name]
    set total 0.0
    set worst 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
    puts [format "%-16s %10.1f %12.1f %10d" $name $worst $total [llength $paths]]
  }

  # Worst path of each class
  set classes [dict create]
  foreach path [find_timing_paths -path_delay $check -corner $corner -group_path_count 200000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class "[clock_name [get_property $path startpoint_clock]] [pin_kind $start] ->\
      [clock_name [get_property $path endpoint_clock]] [pin_kind $end]"
    set class [regsub -all {\s+} $class " "]
    if {![dict exists $classes $class]} {
      dict set classes $class [list [get_property $path slack] [get_full_name $start] [get_full_name $end]]
    }
  }
  puts [format "%-48s %10s  %s" class "slack (ps)" "startpoint -> endpoint"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] slack start end
    puts [format "%-48s %10.1f  %s -> %s" $class $slack $start $end]
  }
}

# Cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts "\nPlaced cells (no taps, no macros): $cells, SLVT [format %.1f [expr {100.0 * $slvt / $cells}]]%"
