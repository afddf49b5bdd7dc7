# Boundary timing of the final layout at one corner, for the timing-model check

proc stop {message} {
  puts "error: $message"
  exit 1
}

foreach variable {VIEWS_ODB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_PORTS} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
foreach variable {VIEWS_ODB VIEWS_SPEF VIEWS_SDC} {
  if {![file isfile $::env($variable)]} {
    stop "no file $::env($variable)"
  }
}

source [file join [file dirname [info script]] .. checks libraries.tcl]
if {[catch {corner_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $::env(VIEWS_CORNER)} libraries]} {
  stop $libraries
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# write_timing_model leaves out the clock uncertainty and the derates, so we
# take both out here too.
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# Worst path through a port
# Returns {clock slack arrival_at_start arrival_at_end}, or stops when the port
# has no constrained path of that kind.
proc worst_path {port side transition direction} {
  set paths [find_timing_paths -${transition}_$direction [get_ports $port] -path_delay $side -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 1]} {
      set points [get_property $path points]
      set clock [get_name [get_property $path [expr {$direction eq "from" ? "endpoint_clock" : "startpoint_clock"}]]]
      set start [get_property [lindex $points 0] arrival]
      set worst [list $clock $slack $start [get_property [lindex $points end] arrival]]
    }
  }
  if {[llength $worst] == 0} {
    stop "no $side path $direction $port ($transition)"
  }
  return $worst
}

# Inputs give the setup and hold requirement at the port against the clock
# edge at the clock pin, outputs the delay from that edge to the port.
foreach port $::env(VIEWS_PORTS) {
  set direction [get_property [get_ports $port] direction]
  foreach transition {rise fall} {
    if {$direction eq "input"} {
      lassign [worst_path $port max $transition from] clock slack start end
      set period [get_property [get_clocks $clock] period]
      puts [format "reference: %s setup_rising %s %s %.3f" $port $clock $transition [expr {$period - $start - $slack}]]
      lassign [worst_path $port min $transition from] clock slack start end
      puts [format "reference: %s hold_rising %s %s %.3f" $port $clock $transition [expr {$start - $slack}]]
    } else {
      lassign [worst_path $port max $transition to] clock slack start end
      puts [format "reference: %s rising_edge %s %s %.3f" $port $clock $transition $end]
      lassign [worst_path $port min $transition to] clock slack start end
      puts [format "reference: %s rising_edge_min %s %s %.3f" $port $clock $transition $end]
    }
  }
}
puts "reference end"
