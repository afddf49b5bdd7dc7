# Repair after global routing, with routed parasitics

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Hold
# In run r18 the repair here kept 10 ps of margin, and after detailed routing
# and extraction hold still missed by up to 14.8 ps (shift, SS), so on those
# endpoints the estimate here was up to 24.8 ps optimistic, had they met the
# margin here (not checked). We keep 25 ps. The
# repair stalled in runs r11 and r12 after about 4,000 buffers on a few scan
# inputs, adding one buffer a pass without gain, so it is bounded at 4% of the
# instances (about 4,000 cells, under 6% of the standard-cell area); what is
# left is mended after detailed routing. The repair ends on that bound with an
# error (RSZ-0060) and keeps its buffers, so we go on from it.
if {[catch {repair_timing -hold -hold_margin 25 -max_buffer_percent 4 -verbose} message]} {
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
