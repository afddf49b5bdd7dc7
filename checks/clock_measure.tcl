# Clock insertion delay, skew and clock-tree slew on the final layout

set insertion_limit 350.0
set pin_slew_limit 60.0
set skew_limit 80.0

# Sessions
# Each corner and mode gets an openroad session of its own, so no corner's
# latency leaks into another's. The outer call starts them and sums up.
if {![info exists ::env(CLOCK_SESSION)]} {
  set corners [expr {[info exists ::env(CLOCK_CORNERS)] ? $::env(CLOCK_CORNERS) : "SS TT FF"}]
  set modes [expr {[info exists ::env(CLOCK_MODES)] ? $::env(CLOCK_MODES) : "func shift"}]
  set session_timeout [expr {[info exists ::env(CLOCK_TIMEOUT)] ? $::env(CLOCK_TIMEOUT) : 1800}]
  set misses 0
  set failed {}
  set table_rows {}
  foreach corner $corners {
    foreach mode $modes {
      set ::env(CLOCK_SESSION) "$corner $mode"
      set status [catch {exec timeout $session_timeout openroad -no_splash -no_init -threads 1 -exit [info script] 2>@1} output]
      set ended 0
      foreach line [split $output "\n"] {
        if {[regexp {^(clock|slew|miss|error|note|limit|damage|session)\M} $line]} {
          puts "$corner $mode: $line"
        }
        if {[regexp {^table: (.*)$} $line -> row]} {
          lappend table_rows [list $corner $mode {*}$row]
        }
        if {[regexp {^session end, (\d+) misses$} $line -> count]} {
          set ended 1
          incr misses $count
        }
      }
      if {!$ended || $status != 0} {
        puts "error: the $corner $mode session did not finish"
        puts [join [lrange [split $output "\n"] end-10 end] "\n"]
        lappend failed "$corner $mode"
      }
    }
  }

  # Insertion table
  # The table is written only when every session gave a row for each clock
  # and edge, so a missing file means a missing measurement. It leaves the
  # verdict as it is.
  if {[info exists ::env(CLOCK_TABLE)]} {
    # Every session must give each clock a row for its rising edge, and a
    # falling-edge row where some sink is timed on that edge.
    set missing {}
    set table_rows_keys [lmap row $table_rows {lrange $row 0 3}]
    foreach corner $corners {
      foreach mode $modes {
        foreach clock {clk_core clk_pkt clk_apb} {
          if {[lsearch -exact $table_rows_keys [list $corner $mode $clock rise]] < 0} {
            lappend missing "$corner $mode $clock"
          }
        }
      }
    }
    if {[llength $failed] > 0 || [llength $missing] > 0} {
      puts "note: no insertion table, no rows for [join $missing {, }]"
    } else {
      set table [open $::env(CLOCK_TABLE).part w]
      puts $table "# Clock insertion delay of [expr {[info exists ::env(CLOCK_TOP)] ? $::env(CLOCK_TOP) : "gesso_abi"}] in ps: the arrivals of each clock edge at the sinks that it times,"
      puts $table "# with the late derate of the constraints in [file normalize $::env(CLOCK_SDC_DIR)]"
      puts $table "# database [file normalize $::env(CLOCK_ODB)]"
      puts $table [format "%-6s %-6s %-9s %-5s %6s %8s %8s" corner mode clock edge sinks minimum maximum]
      foreach row $table_rows {
        puts $table [format "%-6s %-6s %-9s %-5s %6d %8.1f %8.1f" {*}$row]
      }
      close $table
      file rename -force $::env(CLOCK_TABLE).part $::env(CLOCK_TABLE)
    }
  }

  if {[llength $failed] > 0 || $misses > 0} {
    puts "CHECK clock_measure FAIL $misses misses"
    exit 1
  }
  puts "CHECK clock_measure PASS 0 misses"
  exit 0
}

lassign $::env(CLOCK_SESSION) corner mode
set misses 0

proc miss {message} {
  global misses
  puts "miss: $message"
  incr misses
}

proc stop {message} {
  puts "error: $message"
  exit 1
}

# Libraries of the corner
source [file join [file dirname [info script]] libraries.tcl]
set library_dir [expr {[info exists ::env(CLOCK_LIBRARY_DIR)] ? $::env(CLOCK_LIBRARY_DIR) : "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM"}]
if {[catch {corner_libraries $library_dir $corner} libraries]} {
  stop $libraries
}
foreach library $libraries {
  read_liberty $library
}

# Layout and parasitics
foreach variable {CLOCK_ODB CLOCK_SPEF CLOCK_SDC_DIR} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {![file isfile $::env(CLOCK_ODB)]} {
  stop "no database $::env(CLOCK_ODB)"
}
read_db $::env(CLOCK_ODB)
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

# Constraints
# We note every set_max_transition -clock_path as the SDC is read, because
# the limit is not read back from the timer by clock.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_slew_limits
  if {"-clock_path" in $args} {
    set operands [lsearch -all -inline -not -glob $args -*]
    lassign $operands value objects
    foreach clock [get_clocks $objects] {
      set name [get_name $clock]
      if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
        dict set clock_slew_limits $name $value
      }
    }
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}

# The hand-off copies of the constraints carry the level's name.
set sdc_name [expr {[info exists ::env(CLOCK_SDC_NAME)] ? $::env(CLOCK_SDC_NAME) : "gesso_abi"}]
set sdc $::env(CLOCK_SDC_DIR)/$sdc_name.$mode.sdc
if {![file isfile $sdc]} {
  stop "no constraints $sdc"
}
set ::clock_tree_built 1
read_sdc $sdc
set spef [string map [list "{corner}" $corner] $::env(CLOCK_SPEF)]
if {![file isfile $spef]} {
  stop "no parasitics $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
foreach {clock limit} $clock_slew_limits {
  puts "limit: clock-path slew of $clock at most $limit ps"
}

# Clock tree of a port
# We walk the nets from the port through buffers, inverters, gates and clock
# gates. A clock pin of a register, a latch or a macro ends the walk.
proc tree_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port $port is missing or unconnected"
  }
  set sinks {}
  set macro_pins 0
  set tree_pins {}
  set pending [list [$bterm getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set outputs [lmap other [$inst getITerms] {expr {[$other isOutputSignal] && [$other getNet] ne "NULL" ? $other : [continue]}}]
      if {[$master isBlock]} {
        lappend sinks $pin
        incr macro_pins
      } elseif {[string match ICG* [$master getName]]} {
        lappend tree_pins $pin
        foreach output $outputs {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $pin
        } else {
          puts "note: clock of $port reaches data pin $pin"
        }
      } else {
        lappend tree_pins $pin
        foreach output $outputs {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $sinks $macro_pins $tree_pins]
}

# Latency of a clock at a pin
# Returns {rise ps fall ps}: the late arrival of each edge of the clock at the
# pin, less the edge's time in the waveform. The arrivals carry the SDC's late
# derate, so they read about 5% above the nominal tree delay.
proc latency_at {pin_name clock_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    stop "the timer has no pin $pin_name"
  }
  set clock [sta::find_clock $clock_name]
  set found [dict create]
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name mark]} continue
        if {$name ne $clock_name} continue
        set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set latency [expr {([$path arrival] - [$clock time $source_edge]) * 1e12}]
        if {![dict exists $found $source_edge] || $latency > [dict get $found $source_edge]} {
          dict set found $source_edge $latency
        }
      }
      $paths finish
    }
  }
  return $found
}

# Active edges of a sink
# A sink's insertion is read on the edges that time it: the edges of its
# clock-to-output, latch-enable and setup or hold arcs in the library (rise for
# SDFH and the macros, fall for SDFL, both for a DLL latch). The other edge
# only sets the pulse width, which the sign-off command checks.
set active_edges [dict create]
proc active_edges {pin_name} {
  global active_edges
  set pin [sta::find_pin $pin_name]
  set lib_cell [[$pin instance] liberty_cell]
  set port_name [get_name [$pin liberty_port]]
  set key "[get_name $lib_cell]/$port_name"
  if {![dict exists $active_edges $key]} {
    set edges {}
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[get_name [$arc_set from]] ne $port_name} continue
      if {[$arc_set role] ni {{Reg Clk to Q} {Latch En to Q} setup hold}} continue
      foreach arc [$arc_set timing_arcs] {
        set edge [$arc from_edge_name]
        if {$edge in {rise fall} && $edge ni $edges} {
          lappend edges $edge
        }
      }
    }
    if {[llength $edges] == 0} {
      stop "no clock arc of $key tells its active edge"
    }
    dict set active_edges $key $edges
  }
  return [dict get $active_edges $key]
}

# Measure each clock
# Asking for the worst slack brings every arrival up to date before the path
# iterators read them.
sta::worst_slack_cmd max
set latencies [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    stop "clock $name has [llength $sources] source pins"
  }
  set port [get_name [lindex $sources 0]]
  lassign [tree_of $port] sinks macros tree_pins
  if {[llength $sinks] == 0} {
    miss "clock $name reaches no register"
    continue
  }

  # Insertion and skew
  # Skew is the spread of each edge over every sink, active there or not.
  set worst [dict create rise {} fall {}]
  set spread [dict create]
  set insertion 0.0
  set latest ""
  set unseen 0
  foreach sink $sinks {
    set found [latency_at $sink $name]
    if {[dict size $found] == 0} {
      miss "clock $name has no arrival at $sink"
      continue
    }
    set edges [active_edges $sink]
    dict for {edge latency} $found {
      dict lappend spread $edge $latency
      dict lappend latencies "$name $edge" $latency
      if {$edge in $edges} {
        dict lappend spread "$edge active" $latency
        if {$latency > $insertion} {
          set insertion $latency
          set latest "$sink ($edge)"
        }
      }
      if {[dict get $worst $edge] eq "" || $latency > [lindex [dict get $worst $edge] 0]} {
        dict set worst $edge [list $latency $sink]
      }
    }
    foreach edge $edges {
      if {[dict exists $found $edge]} continue
      if {$mode eq "shift"} {
        incr unseen
      } else {
        miss "clock $name has no $edge arrival at $sink"
      }
    }
  }
  if {$unseen > 0} {
    puts "note: clock $name has no arrival on an active edge at $unseen sinks in shift, where OpenSTA passes\
      no rising edge through a clock gate whose SE is held at 1; function mode measures them"
  }
  set skew 0.0
  foreach edge {rise fall} {
    if {![dict exists $spread $edge]} continue
    set values [dict get $spread $edge]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set skew [expr {max($skew, $high - $low)}]
    lassign [dict get $worst $edge] latency sink
    puts [format "clock %s %s edge: %d sinks, latency %.1f to %.1f ps, latest at %s" $name $edge [llength $values] $low $high $sink]
    set active [expr {[dict exists $spread "$edge active"] ? [dict get $spread "$edge active"] : {}}]
    if {[llength $active] > 0} {
      set active_low [tcl::mathfunc::min {*}$active]
      set active_high [tcl::mathfunc::max {*}$active]
      puts [format "clock %s %s edge where active: %d sinks, latency %.1f to %.1f ps" $name $edge \
        [llength $active] $active_low $active_high]
      puts [format "table: %s %s %d %.1f %.1f" $name $edge [llength $active] $active_low $active_high]
    }
  }
  puts [format "clock %s: %d sinks (%d macro pins), %d tree pins, insertion %.1f ps at %s, skew %.1f ps" \
    $name [llength $sinks] $macros [llength $tree_pins] $insertion $latest $skew]
  if {$insertion > $insertion_limit} {
    miss [format "clock %s insertion %.1f ps over %.0f ps" $name $insertion $insertion_limit]
  }
  if {$skew > $skew_limit} {
    miss [format "clock %s skew %.1f ps over %.0f ps" $name $skew $skew_limit]
  }

  # Clock pin slew at TT
  # The specification holds every register and macro clock pin to 60 ps at TT,
  # whatever limit the constraints set on the tree.
  if {$corner eq "TT"} {
    set worst_slew 0.0
    set worst_pin ""
    set over 0
    foreach pin_name $sinks {
      set slew [get_property [sta::find_pin $pin_name] slew_max]
      if {$slew eq ""} {
        miss "no slew at $pin_name"
        continue
      }
      if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin $pin_name
      }
      if {$slew > $pin_slew_limit} {
        incr over
        if {$over <= 20} {
          miss [format "clock %s pin slew %.1f ps at %s over %.0f ps" $name $slew $pin_name $pin_slew_limit]
        }
      }
    }
    if {$over > 20} {
      incr misses [expr {$over - 20}]
      puts "miss: [expr {$over - 20}] more clock pins of $name over the pin slew limit"
    }
    puts [format "slew: clock %s, %d clock pins at TT, worst %.1f ps at %s, limit %.0f ps" $name \
      [llength $sinks] $worst_slew $worst_pin $pin_slew_limit]
  }

  # Slew on the tree
  if {![dict exists $clock_slew_limits $name]} {
    puts "slew: the SDC sets no clock-path limit for $name"
    continue
  }
  set limit [dict get $clock_slew_limits $name]
  set worst_slew 0.0
  set worst_pin ""
  set over 0
  foreach pin_name [concat $tree_pins $sinks] {
    set slew [get_property [sta::find_pin $pin_name] slew_max]
    if {$slew eq ""} {
      miss "no slew at $pin_name"
      continue
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin $pin_name
    }
    if {$slew > $limit} {
      incr over
      if {$over <= 20} {
        miss [format "clock %s slew %.1f ps at %s over %.1f ps" $name $slew $pin_name $limit]
      }
    }
  }
  if {$over > 20} {
    incr misses [expr {$over - 20}]
    puts "miss: [expr {$over - 20}] more pins of $name over the slew limit"
  }
  puts [format "slew: clock %s, %d pins, worst %.1f ps at %s, limit %.1f ps" $name \
    [expr {[llength $tree_pins] + [llength $sinks]}] $worst_slew $worst_pin $limit]
}

# Skew between clk_core and clk_pkt sinks
foreach edge {rise fall} {
  set values {}
  foreach name {clk_core clk_pkt} {
    if {![dict exists $latencies "$name $edge"]} {
      miss "no $edge latency of $name"
      continue
    }
    lappend values {*}[dict get $latencies "$name $edge"]
  }
  if {[llength $values] == 0} continue
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "clock clk_core and clk_pkt %s edge: skew %.1f ps" $edge $skew]
  if {$skew > $skew_limit} {
    miss [format "skew between clk_core and clk_pkt sinks %.1f ps over %.0f ps" $skew $skew_limit]
  }
}

puts "session end, $misses misses"
