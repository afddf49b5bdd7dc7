# Repair after global routing, with routed parasitics

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup, then hold
# Hold keeps the 10 ps margin of the repair after the tree. About 2,000 passes
# brought the hold misses of runs r11 and r12 down to the few that no buffer
# mends, so 2,500 passes end the repair soon after it stops gaining.
estimate_parasitics -global_routing
repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -max_passes 2500 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
