# Hand-off views of the final layout: timing model and insertion delays of one corner, or the LEF

set results $::env(VIEWS_RESULTS)
set out $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

source [file join [file dirname [info script]] .. checks libraries.tcl]
if {$corner ne "LEF"} {
  foreach library [corner_libraries $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner] {
    read_liberty $library
  }
}
read_db $results/6_final.odb

# Abstract
if {$corner eq "LEF"} {
  write_abstract_lef -bloat_occupied_layers $out/gesso_abi.lef
  exit
}

# Constraints and parasitics
# The timing model would count the driving cell of the clock ports into every
# arc, so the functional constraints are read without set_driving_cell.
set source [open $::env(VIEWS_SDC)]
set sdc [open $out/gesso_abi.views.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
set ::clock_tree_built 1
read_sdc $out/gesso_abi.views.sdc
read_spef $results/6_final.spef
set_propagated_clock [all_clocks]

# Insertion delay
# Arrival of the rising edge at every register and macro clock pin, by clock.
sta::worst_slack_cmd max
set arrivals [dict create]
foreach pin [sta::all_registers -clock_pins] {
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        dict lappend arrivals "$clock $side" [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
}
set table [open $out/gesso_abi.insertion_$corner.txt w]
puts $table "# clock  sinks  earliest_ps  mean_ps  latest_ps  (func mode, $corner, 6_final.spef)"
foreach clock {clk_core clk_pkt clk_apb} {
  if {![dict exists $arrivals "$clock min"]} {
    error "no clock arrival of $clock"
  }
  set early [dict get $arrivals "$clock min"]
  set late [dict get $arrivals "$clock max"]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / ([llength $early] + [llength $late])}]
  puts $table [format "%s %d %.1f %.1f %.1f" $clock [llength $late] [tcl::mathfunc::min {*}$early] $mean \
    [tcl::mathfunc::max {*}$late]]
}
close $table

# Timing model
# The model takes the latency of the built tree, so the source latency is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gesso_abi_$corner $out/gesso_abi_$corner.lib
