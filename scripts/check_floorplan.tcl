# Floorplan and scan targets, held against the placed design and the flow settings

source $::env(OBJECTS_DIR)/vars.tcl
set ::env(SCRIPTS_DIR) $::env(FLOW_HOME)/scripts
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
read_db $::env(RESULTS_DIR)/[expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "3_place.odb"}]
set block [ord::get_db_block]
if {[info exists ::env(FLOORPLAN_DAMAGE)]} {
  source $::env(FLOORPLAN_DAMAGE)
}

set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {key message} {
  global failures
  puts "FAIL $key: $message"
  incr failures
}
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - 1.6) > 0.005} {
  fail outline "west edge is [format %.4f $ratio] times the north edge, not 1.6"
}

# Utilization at the floorplan
# Cells, taps and macros over the core, as the floorplan left them.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(RESULTS_DIR)/2_floorplan.odb
set used 0.0
foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "Utilization at the floorplan: %.1f%%" $utilization]
if {abs($utilization - 52.0) > 2.0} {
  fail utilization [format "%.1f%% at the floorplan, not 52 +-2" $utilization]
}

# Macros
set table {}
set queue {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend table $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend queue $inst
  }
}
set ways $::env(WAYS)
if {[llength $table] != 4 * $ways || [llength $queue] != 2} {
  fail macros "[llength $table] table and [llength $queue] queue macros for $ways ways"
}
set array_right 0
set array_top 0
foreach inst $table {
  set name [$inst getName]
  set box [$inst getBBox]
  set array_right [expr {max($array_right, [$box xMax])}]
  set array_top [expr {max($array_top, [$box yMax])}]
  regexp {word\D*(\d+)} $name -> word
  set wanted [expr {$word == 0 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $wanted} {
    fail orientation "$name is [$inst getOrient], word $word must be $wanted"
  }
}
if {$array_right != [$core xMax] || $array_top != [$core yMax]} {
  fail array "table array is not flush with the north and east core edges"
}

# Bank sites
# Word 0 and word 1 of a bank face each other across a 14 um channel, and the
# two banks of a way share a column except for the way that fills the south row.
set columns {}
foreach inst $table {
  regexp {way\D*(\d+).*bank\D*(\d+).*word\D*(\d+)} [$inst getName] -> way bank word
  dict set sites $way $bank $word [$inst getBBox]
}
dict for {way banks} $sites {
  dict for {bank words} $banks {
    set west [dict get $words 0]
    set east [dict get $words 1]
    set channel [microns [expr {[$east xMin] - [$west xMax]}]]
    if {abs($channel - 14.0) > 0.01 || [$east yMin] != [$west yMin]} {
      fail sites "way $way bank $bank: words not across a 14 um channel ($channel um)"
    }
    dict lappend columns $way [$west xMin]
  }
}
set shared 0
dict for {way lefts} $columns {
  if {[lindex $lefts 0] == [lindex $lefts 1]} {
    incr shared
  }
}
if {$shared < $ways - 1} {
  fail sites "only $shared of $ways ways keep both banks in one column"
}
# Macro rows
# A table macro's lowest read-data pin is 48 nm above its lower edge, so every
# macro stands at least 2.16 um above the one below it.
foreach inst $table {
  set box [$inst getBBox]
  foreach other $table {
    set other_box [$other getBBox]
    set gap [expr {[$box yMin] - [$other_box yMax]}]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && $gap >= 0
        && $gap < round(2.16 * $dbu)} {
      fail rowgap "[$inst getName] stands [microns $gap] um above [$other getName], under 2.16 um"
    }
  }
}
foreach inst $queue {
  if {[[$inst getBBox] yMin] != [$core yMin] || [$inst getOrient] ni {R0 MY}} {
    fail queue "[$inst getName] is not upright on the south core edge"
  }
}

# Straps over the register files
# Each event-queue register file must sit under two M5 straps of each net, each
# strap wholly over the file's M4 supply bars of that net.
foreach inst $queue {
  foreach net {VDD VSS} {
    set bars [[$inst findITerm $net] getBBox]
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
        if {[$wire xMin] >= [$bars xMin] && [$wire xMax] <= [$bars xMax]
            && [$wire yMin] <= [$bars yMin] && [$wire yMax] >= [$bars yMax]} {
          incr straps
        }
      }
    }
    puts "[$inst getName]: $straps $net straps"
    if {$straps < 2} {
      fail straps "[$inst getName] is under $straps M5 straps of $net, not two"
    }
  }
}

# Keep-outs
# Every gap under 14 um between a macro and the core edge or another macro is
# blocked, and holds no cell.
set macros [concat $table $queue]
set limit [expr {14.0 * $dbu}]
set gaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] > [$core xMin] && [$box xMin] - [$core xMin] < $limit} {
    lappend gaps [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$core xMax] > [$box xMax] && [$core xMax] - [$box xMax] < $limit} {
    lappend gaps [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    set bottom [expr {max([$box yMin], [$other_box yMin])}]
    set top [expr {min([$box yMax], [$other_box yMax])}]
    set gap [expr {[$other_box xMin] - [$box xMax]}]
    if {$top > $bottom && $gap > 0 && $gap < $limit} {
      lappend gaps [list [$box xMax] $bottom [$other_box xMin] $top]
    }
    set left [expr {max([$box xMin], [$other_box xMin])}]
    set right [expr {min([$box xMax], [$other_box xMax])}]
    set gap [expr {[$other_box yMin] - [$box yMax]}]
    if {$right > $left && $gap > 0 && $gap < $limit} {
      lappend gaps [list $left [$box yMax] $right [$other_box yMin]]
    }
  }
}
foreach gap $gaps {
  lassign $gap left bottom right top
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right && [$box yMin] <= $bottom && [$box yMax] >= $top} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fail keepout "gap [microns $left],[microns $bottom] to [microns $right],[microns $top] is not blocked"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} {
      fail keepout "[$inst getName] lies in the gap at [microns $left],[microns $bottom]"
      break
    }
  }
}
puts "Checked [llength $gaps] gaps beside macros"

# Pins
set west_ports {hdr_* verdict_* clk_core clk_pkt rst_core_n rst_pkt_n}
set south_ports {apb_* clk_apb rst_apb_n scan_* test_mode}
proc on_side {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set header_y {}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {![on_side $west_ports $name] && ![on_side $south_ports $name]} {
    fail pins "$name has no side in the plan"
  } elseif {[on_side $west_ports $name]} {
    if {[$box xMin] != [$die xMin] || $layer ni {M4 M6}} {
      fail pins "$name is not on the west edge on M4 or M6"
    }
    if {[regexp {^hdr_(data|meta)\[(\d+)\]$} $name -> port bit]} {
      set byte [expr {$bit / 8 + ($port eq "meta" ? 128 : 0)}]
      dict lappend header_y $byte [$box yMin]
    } else {
      lappend middle [$box yMin]
    }
  } elseif {[$box yMin] != [$die yMin] || $layer ni {M5 M7}} {
    fail pins "$name is not on the south edge on M5 or M7"
  }
}
set previous Inf
for {set byte 0} {$byte < 136} {incr byte} {
  set top [tcl::mathfunc::max {*}[dict get $header_y $byte]]
  set bottom [tcl::mathfunc::min {*}[dict get $header_y $byte]]
  if {$top >= $previous} {
    fail pins "header byte $byte is out of order along the west edge"
  }
  set previous $bottom
}
set center [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach y $middle {
  if {abs($y - $center) > 0.05 * [$die dy]} {
    fail pins "link controls, verdict and clocks are not at mid-height"
    break
  }
}

# Settings
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $::env(MIN_ROUTING_LAYER) ne "M2"} {
  fail layers "signals route on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach net {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 5 * $dbu} {
        lappend layers [[$wire getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne {M1 M2 M5 M8 M9}} {
    fail grid "$net straps on $layers, not M1 M2 M5 M8 M9"
  }
  set pin_layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] {
      lappend pin_layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $pin_layers] ne {M9}} {
    fail grid "$net pins on [lsort -unique $pin_layers], not M9"
  }
}

# Scan chains
# Each chain runs from scan_in to scan_out through SI pins, lockup latches and
# repair buffers, changes clock only behind a latch, and ends on an ordinary flop.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return ""
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[clock_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      fail scan "[$inst getName] SE is not on scan_en"
    }
  }
}
# Next scan pin behind a net, through buffers and inverters that repair added
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "D" && [string match D?Lx1* [[$inst getMaster] getName]])} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return $bterm
    }
  }
  if {$depth > 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

set chains 0
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set clock ""
  set last ""
  set length 0
  set found [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "" : [scan_successor [$bterm getNet] 8]}]
  while {$found ne "" && $length <= $scan_flops} {
    if {[string match *dbBTerm* $found]} {
      if {[$found getName] ne "scan_out\[$chain\]"} {
        fail scan "chain $chain ends on [$found getName]"
      } elseif {![string match SDF* $last]} {
        fail scan "chain $chain ends on $last, not on a scan flop"
      } else {
        incr chains
        incr stitched $length
      }
      break
    }
    set inst [$found getInst]
    set master [[$inst getMaster] getName]
    if {[string match D?Lx1* $master]} {
      set last $master
      set next [[$inst findITerm Q] getNet]
    } else {
      set flop_clock [clock_port [[$inst findITerm CLK] getNet]]
      if {$clock ne "" && $flop_clock ne $clock && ![string match D?Lx1* $last]} {
        fail scan "chain $chain changes clock at [$inst getName] without a lockup latch"
      }
      set clock $flop_clock
      set last $master
      set next [[$inst findITerm QN] getNet]
      incr length
    }
    set found [expr {$next eq "NULL" ? "" : [scan_successor $next 8]}]
  }
  if {$found eq ""} {
    fail scan "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
  }
}
puts "Scan: $chains chains hold $stitched of $scan_flops scan flops"
if {$chains != 16 || $stitched != $scan_flops} {
  fail scan "$chains complete chains hold $stitched of $scan_flops scan flops, not 16 chains holding all"
}
foreach inst [$block getInsts] {
  if {[regexp {\.(first|second)_stage} [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    fail scan "synchronizer stage [$inst getName] is a scan flop"
  }
}

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
