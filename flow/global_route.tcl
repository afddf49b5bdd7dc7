# Global routing: layer reserves and clock trunk layers

# Upper layers
# The table's read and write data leave the bank channels westward over the
# macros, where M6 is the lowest free horizontal layer and the grid's via stacks
# already take much of it. The platform holds back 25% of every layer for
# detailed routing, which left M6 overflowing by one track at the channel edges
# (run r11). The wide upper layers route easily, so they keep back 10%.
set_global_routing_layer_adjustment M5-M7 0.10

# Lower layers
# The first detailed-routing pass of run r12 left 23,469 of its 45,384
# violations on M2 and 12,939 on M3 (end-of-line keep-out, shorts and spacing),
# where every cell pin is reached, while the global route used 21.8% of all
# tracks. M2 and M3 keep back half and a third of their tracks, so that the
# global route puts more of the wiring on M4 and above.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35

# Clock trunks
# The router gives this range only to clock nets that drive the tree's own
# cells. M6 and M7 have two thirds of M5's resistance, and with the trunk's
# double width the latest clk_core sink came 13 ps earlier at SS than with
# M5 to M7 (337.5 against 350.4 ps on r18's placement, run r22). The leaf nets
# stay on the signal layers, so the flops' clock pins need no via stacks.
set_routing_layers -clock M6-M7

# Repair after global routing
# The stock repair after global routing stalled in runs r11 and r12 on a few
# scan inputs whose hold it could not mend, adding one buffer a pass without
# gain. Our own repair runs after the route instead, with a bound on the hold
# buffers.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
