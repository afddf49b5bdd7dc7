# Worst setup paths of the array-wide classes at SS, way by way, on a placed database

source $::env(OBJECTS_DIR)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/$stage.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ways [llength [lsort -unique [lmap inst [$block getInsts] {
  expr {[regexp {^binding_table\.way\\?\[(\d+)\\?\]} [$inst getName] -> way] ? $way : [continue]}
}]]]

proc cell_location {pin} {
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Classes: anything into the column stages' write data (the forward buffer and
# the injection mask are the far ones), the injection mask alone, and the way's
# read register through the SEC-DED decode into the response registers.
set classes {
  write     {}                                       {binding_table.way[WAY].bank*.u_site.column_data*}
  inject    {core_regs.inject*}                      {binding_table.way[WAY].bank*.u_site.column_data*}
  decode    {binding_table.way[WAY].u_read.read_word*} {binding_table.way[WAY].u_read.response_*}
}
puts [format "%-9s %4s %10s %10s  %s" class way "slack ps" "reach um" "startpoint -> endpoint"]
foreach {class from to} $classes {
  for {set way 0} {$way < $ways} {incr way} {
    set ends [get_cells -quiet [string map [list WAY $way] $to]]
    set from_option {}
    if {$from ne ""} {
      set from_option [list -from [get_cells -quiet [string map [list WAY $way] $from]]]
      if {[llength [lindex $from_option 1]] == 0} {
        set ends {}
      }
    }
    if {[llength $ends] == 0} {
      puts "error: class $class way $way matches no cell"
      exit 1
    }
    set path [lindex [find_timing_paths -path_delay max -corner slow {*}$from_option -to $ends -group_path_count 1] 0]
    if {$path eq ""} {
      puts "error: class $class way $way has no path"
      exit 1
    }
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lassign [cell_location $start] x0 y0
    lassign [cell_location $end] x1 y1
    set reach [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    puts [format "%-9s %4d %10.1f %10.1f  %s -> %s" $class $way [get_property $path slack] $reach \
      [get_full_name $start] [get_full_name $end]]
  }
}
