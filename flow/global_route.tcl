# Global routing: clock trunk layers and hold margin

# Upper layers
# The table's read and write data leave the bank channels westward over the
# macros, where M6 is the lowest free horizontal layer and the grid's via stacks
# already take much of it. The platform holds back 25% of every layer for
# detailed routing, which left M6 overflowing by one track at the channel edges
# (run r11). The wide upper layers route easily, so they keep back 10%.
set_global_routing_layer_adjustment M5-M7 0.10

# Clock trunks
# The router gives this range only to clock nets that drive the tree's own
# buffers. The leaf nets stay on the signal layers, so the flops' clock pins
# need no via stacks from M5.
set_routing_layers -clock M5-M7

# The repair after global routing keeps the hold margin of the repair after
# the tree.
set ::env(HOLD_SLACK_MARGIN) 10
