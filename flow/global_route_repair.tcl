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
# Hold keeps the 10 ps margin of the repair after the tree. In runs r11 and r12
# the repair stalled after about 4,000 buffers on a few scan inputs, adding one
# buffer a pass without gain. We bound it at 2% of the instances (about 2,400
# cells), which keeps every hold cell of the block under 8% of the standard-cell
# area; what is left is mended after detailed routing. The repair ends on that
# bound with an error (RSZ-0060) and keeps its buffers, so we go on from it.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 2 -verbose} message]} {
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
