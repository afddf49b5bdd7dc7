# Detailed routing continued from a saved database
#
# The flow's own session routes the first pass and saves 5_2_route.odb. Each
# session of this script reads it with its wires, lets the router repair the
# violations that remain, and saves it again. A new session starts with the
# router's memory at its base (about 5 GB), where one long session grew past
# the machine's 48 GB (run r12).
#
# ROUTE_ITERATIONS bounds the passes of a session; ROUTE_DRC names the report.

read_db $::env(RESULTS_DIR)/5_2_route.odb
set args [list -output_drc $::env(ROUTE_DRC) -verbose 1]
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend args -droute_end_iter [expr {$::env(ROUTE_ITERATIONS) - 1}]
}
detailed_route {*}$args
write_db $::env(RESULTS_DIR)/5_2_route.odb
