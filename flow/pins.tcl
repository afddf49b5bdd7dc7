# Pin placement: header link on the west edge, APB and scan on the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc header_bytes {port first last} {
  set names {}
  for {set byte $first} {$byte <= $last} {incr byte} {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend names "$port\[[expr {8 * $byte + $bit}]\]"
    }
  }
  return $names
}

# West edge, north to south
# Frame bytes run down the edge in order, with the link controls, the verdict
# and the two packet-side clocks at mid-height between byte 63 and byte 64.
set west [header_bytes hdr_data 0 63]
lappend west hdr_valid hdr_last hdr_ready verdict_valid
lappend west {*}[port_bits verdict_data*] rst_pkt_n clk_pkt clk_core rst_core_n
lappend west {*}[header_bytes hdr_data 64 127] {*}[header_bytes hdr_meta 0 7]

set pitch [expr {($core_top - $core_bottom) / [llength $west]}]
set y [expr {$core_top - $pitch / 2.0}]
# Each pin is exactly as tall as its layer's wire. A taller pin and the wire
# that leaves it form a shape that is not a rectangle, which the M4 rules forbid,
# and the router cannot mend that (403 violations at the west edge of run r14).
set layers {M4 M6}
set tech [$block getTech]
set index 0
foreach name $west {
  set layer [lindex $layers [expr {$index % 2}]]
  set height [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.240 $height] \
    -force_to_die_boundary
  set y [expr {$y - $pitch}]
  incr index
}

# South edge, APB
# The APB group sits under the event queue macros in the west half of the edge.
set apb [list apb_psel apb_penable apb_pwrite {*}[port_bits apb_paddr*] {*}[port_bits apb_pwdata*]]
lappend apb clk_apb rst_apb_n
lappend apb {*}[port_bits apb_prdata*] apb_pready apb_pslverr apb_irq
set apb_left [expr {$core_left + 0.10 * ($core_right - $core_left)}]
set apb_right [expr {$core_left + 0.50 * ($core_right - $core_left)}]
set pitch [expr {($apb_right - $apb_left) / [llength $apb]}]
set x [expr {$apb_left + $pitch / 2.0}]
foreach name $apb {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} \
    -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# South edge, scan
# Chain i runs up and back down the i-th stripe of the core, so its input and
# output sit side by side under that stripe.
set chains [llength [port_bits scan_in*]]
set stripe [expr {($core_right - $core_left) / $chains}]
for {set i 0} {$i < $chains} {incr i} {
  set x [expr {$core_left + ($i + 0.5) * $stripe}]
  place_pin -pin_name "scan_in\[$i\]" -layer M7 -location [list [expr {$x - 0.5}] 0] \
    -pin_size {0.032 0.240} -force_to_die_boundary
  place_pin -pin_name "scan_out\[$i\]" -layer M7 -location [list [expr {$x + 0.5}] 0] \
    -pin_size {0.032 0.240} -force_to_die_boundary
}
set x [expr {$core_left + 0.5 * ($core_right - $core_left)}]
place_pin -pin_name scan_en -layer M7 -location [list [expr {$x + 2.0}] 0] -pin_size {0.032 0.240} \
  -force_to_die_boundary
place_pin -pin_name test_mode -layer M7 -location [list [expr {$x + 3.0}] 0] -pin_size {0.032 0.240} \
  -force_to_die_boundary
