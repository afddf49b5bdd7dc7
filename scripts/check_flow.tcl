# Constraints, macros and supplies of the placed design

source $::env(OBJECTS_DIR)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints
if {$::env(CHECK_ENDPOINTS)} {
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
} else {
  check_setup -verbose -generated_clocks -loops
}

if {$::env(CHECK_LAYOUT)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]

  # Macros
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "FAIL macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "FAIL macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "FAIL macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "FAIL macro $name overlaps [$other getName]"
      }
    }
  }
  puts "Checked [llength $macros] macros"

  # Supplies
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 10} {
          puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on the grid"
        }
      }
    }
  }
  if {$open > 10} {
    puts "FAIL [expr {$open - 10}] more supply pins are not on the grid"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "FAIL $net: $message"
    }
  }
}
puts "check_flow: done"
