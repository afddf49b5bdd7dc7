# Hold buffers and delay cells: share of standard-cell area, by cause

set limit 10.0

proc finish {verdict figure} {
  puts "CHECK hold_cells $verdict $figure pct"
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc stop {message} {
  puts "error: $message"
  finish FAIL 0
}

foreach variable {HOLD_ODB HOLD_SDC} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    stop "$variable does not name a file"
  }
}

# Fast corner, where the hold repair does its work
source [file join [file dirname [info script]] libraries.tcl]
set library_dir [expr {[info exists ::env(HOLD_LIBRARY_DIR)] ? $::env(HOLD_LIBRARY_DIR) : "$::env(FLOW_HOME)/platforms/asap7/lib/NLDM"}]
if {[catch {corner_libraries $library_dir FF} libraries]} {
  stop $libraries
}
foreach library $libraries {
  read_liberty $library
}
if {[catch {read_db $::env(HOLD_ODB)} message]} {
  stop $message
}
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(HOLD_SDC)} message]} {
  stop $message
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Hold cells and standard-cell area
# A hold cell is an instance that repair_timing -hold named (hold*), or any
# instance of a delay cell (HB*, DLY*) whatever its name, which covers delay
# cells that an ECO placed by hand. Taps, fill and decap count in neither sum.
set hold_cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(DECAP|FILLER|TAPCELL)} $master_name]} continue
  set size [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set cell_area [expr {$cell_area + $size}]
  if {[regexp {^hold\d+$} [$inst getName]] || [regexp {^(HB|DLY)} $master_name]} {
    lappend hold_cells [list $inst $size]
  }
}
if {$cell_area == 0.0} {
  stop "the database holds no standard cell"
}

# Over the limit, the check fails before the causes are sought, because that
# search follows a timing path through every cell and took two hours on the
# 12,000 cells of the damaged case.
set hold_area 0.0
foreach entry $hold_cells {
  set hold_area [expr {$hold_area + [lindex $entry 1]}]
}
set share [expr {100.0 * $hold_area / $cell_area}]
if {$share >= $limit} {
  puts [format "hold cells %d, %.2f um2 of %.2f um2 standard-cell area (%.2f%%), limit %.0f%%, causes not sought" \
    [llength $hold_cells] $hold_area $cell_area $share $limit]
  puts "error: hold cells take more area than the specification allows"
  finish FAIL [format %.2f $share]
}

# Loads behind a cell, through buffers, inverters and delay cells
proc loads_behind {inst} {
  set loads {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB|DLY|INV|CKINV)} [[$load getMaster] getName]]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Cause of each hold cell
# The first rule that holds gives the cause:
#   macro pins: a macro input lies behind the cell (through buffers only);
#   scan: a scan input (SI) or a lockup latch lies behind it, so it sits on a chain;
#   clock crossing: a hold path through the cell starts and ends in different
#     clocks, as the constraints define them (we look at the worst hold path of
#     each path group through the cell);
#   other: anything else, including cells that no constrained path passes.
# Macro and scan come first because they follow from the wiring alone, and a
# chain that changes domain would otherwise count as a crossing.
set causes {clock_crossing macro_pins scan other}
foreach cause $causes {
  set count($cause) 0
  set area($cause) 0.0
  set example($cause) ""
}
foreach entry $hold_cells {
  lassign $entry inst size
  set cause ""
  foreach iterm [loads_behind $inst] {
    set load [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set cause macro_pins
      break
    }
    if {($pin eq "SI" && [regexp {^SDF} [[$load getMaster] getName]]) || ($pin eq "D" && [regexp {^D[HL]Lx} [[$load getMaster] getName]])} {
      set cause scan
    }
  }
  if {$cause eq ""} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$input eq ""} {
      stop "hold cell [$inst getName] has no connected input"
    }
    set cause other
    foreach path_end [find_timing_paths -through [sta::find_pin $input] -path_delay min -group_path_count 1] {
      set target [$path_end target_clk]
      if {$target eq "NULL" || $target eq ""} continue
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] } [[$path_end path] tag] -> source]} continue
      if {$source ne [get_name $target]} {
        set cause clock_crossing
      }
    }
  }
  incr count($cause)
  set area($cause) [expr {$area($cause) + $size}]
  if {$example($cause) eq ""} {
    set example($cause) [$inst getName]
  }
}

# Result
set hold_area 0.0
puts [format "%-15s %6s %10s %7s  %s" cause cells um2 "share" example]
foreach cause $causes {
  set hold_area [expr {$hold_area + $area($cause)}]
  puts [format "%-15s %6d %10.2f %6.2f%%  %s" $cause $count($cause) $area($cause) \
    [expr {100.0 * $area($cause) / $cell_area}] $example($cause)]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format %.2f $share]
puts [format "hold cells %d, %.2f um2 of %.2f um2 standard-cell area (%s%%), limit %.0f%%" \
  [llength $hold_cells] $hold_area $cell_area $figure $limit]
if {[llength $hold_cells] == 0} {
  puts "error: no hold cell found, so this is not a database after hold repair"
  finish FAIL $figure
}
if {$share >= $limit} {
  puts "error: hold cells take more area than the specification allows"
  finish FAIL $figure
}
finish PASS $figure
