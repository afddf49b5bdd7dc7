# Repair after global routing, with routed parasitics

# Slew, capacitance and fanout
# Routed and extracted nets come out slower than this estimate, so slew and
# capacitance keep a margin here. Run r25 had 14 pins of one net at 0.352 ns
# against 0.32 ns with no margin. In run r31, with 15%, a 103 um net from an
# SDFHx1 was estimated here at 17.9 fF and 253 ps and extracted after routing
# at 26.9 fF and 371 ps, 1.47 times as slow. A margin of 30% leaves such a net
# at most 329 ps after routing, which the repair there brings under 0.32 ns by
# giving its driver SLVT (371 to 323 ps in run r31).
#
# A level may also cap the fanout here (GRT_MAX_FANOUT). At WAYS = 4 the enable
# net of the option walker's 60 clock-gate copies (66 pins) was estimated under
# the margin and came out of detailed routing at 395 ps (run r41).
if {[info exists ::env(GRT_MAX_FANOUT)]} {
  set_max_fanout $::env(GRT_MAX_FANOUT) [current_design]
}
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup
# A level whose routed nets come out slower than this estimate keeps a margin
# here (GRT_SETUP_MARGIN, ps): at WAYS = 4 setup went from -17.0 ps here to
# -60.9 ps after detailed routing, against -20.7 and -33.4 ps at WAYS = 3 (run r41).
set setup_margin [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 0}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# Hold
# In run r18 the repair here kept 10 ps of margin, and after detailed routing
# and extraction hold still missed by up to 14.8 ps (shift, SS). Run r23 kept
# 25 ps: 21,657 endpoints fell under it, the repair took 47 minutes and stopped
# at its bound with 13.6 ps left on every endpoint. We keep 15 ps. The repair
# stalled in runs r11 and r12 after about 4,000 buffers on a few scan inputs,
# adding one buffer a pass without gain, so it is bounded at 3% of the
# instances (about 3,000 cells); what is left is mended after detailed
# routing. The repair ends on that bound with an error (RSZ-0060) and keeps
# its buffers, so we go on from it.
if {[catch {repair_timing -hold -hold_margin 15 -max_buffer_percent 3 -verbose} message]} {
  puts "Hold repair: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
