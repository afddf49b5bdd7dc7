# Global routing: clock trunk layers and hold margin

# Clock trunks
# The router gives this range only to clock nets that drive the tree's own
# buffers. The leaf nets stay on the signal layers, so the flops' clock pins
# need no via stacks from M5.
set_routing_layers -clock M5-M7

# The repair after global routing keeps the hold margin of the repair after
# the tree.
set ::env(HOLD_SLACK_MARGIN) 10
