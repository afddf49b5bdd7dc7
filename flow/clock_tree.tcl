# Clock tree preparation: trunk wire model, clock gates and macro clock pins

# The trunks are routed on M5 and above, whose resistance is well under the
# platform's clock wire estimate, so the tree is sized with M5's.
set_wire_rc -clock -layer M5

# Shift clocks
# The tree builder stops on a second clock at one port (CTS-0114), so the
# shift clocks leave here and come back when the constraints are read again
# after the tree.
delete_clock [get_clocks *_shift]

# Clock gates in LVT
# Synthesis maps the clock gates in RVT. They are part of the tree, so they
# take the tree's threshold.
set block [ord::get_db_block]
set lvt_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match ICGx1_ASAP7_75t_* $name] && $name ne "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $lvt_gate
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates swapped to LVT"

# Clock gate clones
# A gate that clocks a large register group would need a deep tree of its own
# below it, and its branch would set the insertion delay. We split each group
# by location into parts of at most 30 registers, the tree's cluster size,
# and give every part a copy of the gate at its center, on the same enable.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $lvt_gate} continue
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set index 0
  foreach group [split_sinks $sinks 30] {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$index == 0} {
      $gate setLocation $x $y
    } else {
      set clone [odb::dbInst_create $block $lvt_gate "[$gate getName]_clone_$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_clone_$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr index
  }
}
global_connect
puts "Clock tree: $clones clock gate clones"

# Macro clock pins
# The tree builder puts macros on a tree of their own, which clocks them well
# apart from the registers beside them. We take their clock pins off the net
# here and hang each on a leaf of the register tree once the tree is built.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^[rw]?clk$} $pin]} continue
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins taken off their nets"
