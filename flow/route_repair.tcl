# Repair after detailed routing, on extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_corners.odb 5_1_grt.sdc

source $::env(NET_NAMES_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The constraints are those written after the tree, whose port budgets count
# from the clock arrivals of that stage. Reading the constraints again on top
# of them stopped OpenSTA with a crash.
set_propagated_clock [all_clocks]

# Extraction
# The technology LEF gives the cut layers no resistance, so extraction would
# count every via as a short. They get the platform's via values (setRC.tcl,
# there in kilohms).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
extract_routed $results/5_2_route.spef

proc report_state {label} {
  puts "Route repair: $label"
  foreach corner $::env(CORNERS) {
    puts [format "  %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps" $corner \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max] * 1e12}] \
      [expr {[sta::worst_slack_scene [sta::find_scene $corner] min] * 1e12}]]
  }
  report_check_types -max_slew -max_capacitance -violators -format end
}
report_state "routed, before repair"

# Repair
# The router's incremental pass sweeps the whole die as its first pass does:
# on run r15b's database it took 42 GB and was not a tenth of the way through
# after 8 minutes at 12 threads. Unless ROUTE_REPAIR_ROUTING is 1, the repair
# therefore only swaps threshold voltages on setup paths, which keeps every
# footprint and wire, and leaves hold, slew and clock-leaf repair, which need
# new cells and wires, to route_eco.tcl.
if {[info exists ::env(ROUTE_REPAIR_ROUTING)] && $::env(ROUTE_REPAIR_ROUTING)} {
  source $::env(ROUTE_ECO_TCL)
  extract_routed $results/5_2_repair.spef
  report_state "after repair"
  orfs_write_db $results/5_2_repair.odb
} else {
  # Threshold-voltage swaps
  # Once the resizer runs, every master swap reaches the global router, which
  # crashed outside its incremental mode and, inside it, took the detailed
  # wires off the swapped cells' nets (203 and 195 nets in run r18). So this
  # session only finds the swaps and writes them down, and route_swap.tcl
  # makes them on the routed database in a session of its own.
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Pin swaps are left out: the swap list carries masters only, so in run
  # r31 the repair counted one swap of the inputs of an AND2 that the routed
  # database never got, and sign-off found that path at -12.9 ps where this
  # session had it at +35.3 ps.
  proc pin_nets {block} {
    set pins [dict create]
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
        }
      }
    }
    return $pins
  }
  set connections [pin_nets $block]
  global_route -start_incremental
  repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 2 -repair_tns 100 -verbose

  # Size changes
  # The swap move may also take a cell of another size with the same function
  # (BUFx10 to BUFx12f at place18019 in run r26), whose pins lie elsewhere, so
  # the routed wires missed them and sign-off found an open net. Such a cell
  # gets its own master back and is left alone, and the repair runs again.
  proc base_name {master_name} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
  }
  for {set round 0} {1} {incr round} {
    set resized {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $masters $name]} continue
      set original [dict get $masters $name]
      if {[base_name $original] ne [base_name [[$inst getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster $original]
        set_dont_touch [get_cells $name]
        lappend resized $name
      }
    }
    puts "Route repair: [llength $resized] cells of another size taken back ([join $resized { }])"
    if {[llength $resized] == 0 || $round == 2} break
    repair_timing -setup -sequence vt_swap -skip_pin_swap -setup_margin 2 -repair_tns 100 -verbose
  }
  if {[pin_nets $block] ne $connections} {
    error "Route repair: the repair moved pins to other nets, which the swap list cannot carry"
  }

  # Slew
  # The driver of a net over its slew limit takes its fastest threshold
  # voltage, which has the same footprint and pins.
  report_check_types -max_slew -violators -format end > $reports/5_2_repair_slew.txt
  set handle [open $reports/5_2_repair_slew.txt]
  set lines [split [read $handle] "\n"]
  close $handle
  set drivers [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set drivers [$inst getName] $inst
    }
  }
  foreach inst [dict values $drivers] {
    set fast [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
    set master [[ord::get_db] findMaster $fast]
    if {$master ne "NULL" && $fast ne [[$inst getMaster] getName]} {
      $inst swapMaster $master
    }
  }
  puts "Route repair: [dict size $drivers] drivers of nets over the slew limit"

  # Hold
  # The hold repair after the global route can stop at its buffer limit and
  # leave a few endpoints short (run r47: three header inputs and the core
  # reset, 0.9 to 3.4 ps at sign-off). Their data paths take slower threshold
  # voltages, SL to L and L to R, one cell at a time from the endpoint back. A
  # swap is kept only while the slow corner's setup stays above 2 ps, or above
  # its worst slack if that is lower, and no new slew violation appears.
  set hold_margin 1.5
  set setup_floor [expr {min(2.0, [sta::worst_slack_scene [sta::find_scene slow] max] * 1e12)}]
  proc slower_master {name} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
      return [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    }
    if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
      return [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    }
    return NULL
  }
  proc slew_violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    return [regexp -all {VIOLATED} [sta::redirect_string_end]]
  }
  proc hold_slack {endpoint} {
    set paths [find_timing_paths -path_delay min -to $endpoint -group_path_count 100]
    if {[llength $paths] == 0} {
      error "Route repair: no hold path ends at $endpoint"
    }
    return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
  }
  # A swap invalidates the paths that OpenSTA handed out, so each endpoint and
  # the cells of its path are taken down by name first.
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    set cells {}
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[regexp {DFF|SDF|DLL|DHL|ICG} [[$inst getMaster] getName]]} continue
      if {[dict exists $drivers [$inst getName]]} continue
      lappend cells $inst
    }
    lappend short [list [get_full_name [get_property $path endpoint]] $cells]
  }
  set slew_before [slew_violations]
  set hold_swapped 0
  foreach item $short {
    lassign $item endpoint cells
    foreach inst $cells {
      while {[hold_slack $endpoint] < $hold_margin} {
        set original [$inst getMaster]
        set master [slower_master [$original getName]]
        if {$master eq "NULL"} break
        $inst swapMaster $master
        if {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12 < $setup_floor ||
            [slew_violations] > $slew_before} {
          $inst swapMaster $original
          break
        }
        incr hold_swapped
      }
    }
    puts [format "Route repair: hold at %s %.1f ps" $endpoint [hold_slack $endpoint]]
  }
  puts "Route repair: $hold_swapped threshold-voltage swaps for hold"
  report_state "after repair, before the swaps are made on the routed database"

  set swaps [open $results/5_2_repair_swaps.txt w]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
      puts $swaps [list [$inst getName] $master]
      incr count
    }
  }
  close $swaps
  puts "Route repair: $count threshold-voltage swaps written"
}
