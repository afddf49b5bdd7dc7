# Static drop of the power grid on a placed database, for judging a grid before routing
#
# The macros draw what the sign-off gives them: each macro's own Liberty power
# plus the specification's 3 mW (256x128) or 1 mW (two-clock), about 6.3 and
# 4.5 mW. The standard cells share GRID_CELL_MW in proportion to their area,
# since the workload's activity comes only with the final netlist. Results are
# estimates, and read low against the sign-off (see the specification, Power
# grid).

source $::env(OBJECTS_DIR)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
read_db $::env(GRID_ODB)

set macro_mw [dict create fakeram_256x128 6.3 fakeregfile_128x64 4.5]
set cell_mw $::env(GRID_CELL_MW)
set volts 0.7

# Cell powers
# Standard cells draw power in proportion to their area.
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set dbu [$block getDbUnitsPerMicron]
set areas {}
set total 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $macro_mw [$master getName]]} {
    set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
    set macros [expr {$macros + $watts}]
    psm::set_inst_power $inst $scene $watts
    continue
  }
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  lappend areas $inst $area
  set total [expr {$total + $area}]
}
if {$total <= 0 || $macros <= 0} {
  puts "error: the database holds $total um2 of standard cells and $macros W of macros"
  exit 1
}
foreach {inst area} $areas {
  psm::set_inst_power $inst $scene [expr {$cell_mw * 1e-3 * $area / $total}]
}
puts [format "power: %.1f mW of macros, %.1f mW over %.1f um2 of standard cells" [expr {$macros * 1e3}] $cell_mw $total]

# Resistances
# Sheet resistances come from the platform's wire resistance per micron of
# minimum-width wire, and via resistances per cut likewise. The platform gives
# none for M8, M9, V8's upper neighbour V9 and V0, which take M7's, V8's and none.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc [read $handle]
close $handle
set sheet {}
foreach {- layer kohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance (\S+)} $rc] {
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [$tech getDbUnitsPerMicron]}]
  dict set sheet $layer [expr {$kohms * 1000.0 * $width}]
}
set cut {}
foreach {- layer kohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance (\S+)} $rc] {
  dict set cut $layer [expr {$kohms * 1000.0}]
}
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
dict set cut V9 [dict get $cut V8]
dict set cut V0 0.0
foreach layer [concat [dict keys $sheet] [dict keys $cut]] {
  set ohms [expr {[dict exists $sheet $layer] ? [dict get $sheet $layer] : [dict get $cut $layer]}]
  if {[$tech findLayer $layer] eq "NULL"} {
    puts "error: no layer $layer"
    exit 1
  }
  [$tech findLayer $layer] setResistance $ohms
}
puts "resistance: $sheet $cut"

# Drop on each rail
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
# The solver feeds a net only at points of its pins, so each M9 pin becomes a
# wire, and one new pin holds the same shapes, which feeds the net along every
# M9 strap, as a parent's grid would.
foreach net {VDD VSS} {
  set db_net [$block findNet $net]
  set shapes {}
  set wire [odb::dbSWire_create $db_net ROUTED]
  foreach port [$db_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {[llength $shapes] == 0} {
    puts "error: $net has no pin"
    exit 1
  }
  set pin [odb::dbBPin_create [lindex [$db_net getBTerms] 0]]
  foreach shape $shapes {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net {*}[expr {[info exists ::env(GRID_VOLTAGES)] ? [list -voltage_file $::env(GRID_VOLTAGES).$net.csv] : {}}]
}
