# OpenROAD-flow-scripts settings for gesso_abi_w4, the four-way derivative
# Everything not set here is the released block's (flow/config.mk).

include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME = gesso_abi_w4
export DESIGN_NICKNAME = gesso_abi_w4
export VERILOG_DEFINES = -D GESSO_ABI_W4

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_w4.tcl

# Clock tree
# The four-way array puts a third of the clk_core sinks in tall bank channels
# far from the port. Trunk buffers at the centre of the leaves below them, and
# trunk groups cut at gaps between channels, took the latest clk_core sink at SS
# from 382.7 to 361.4 ps and the skew from 97.3 to 65.3 ps on the placement
# estimate (run r40).
export CLOCK_TRUNK_CENTRE = leaves
export CLOCK_TRUNK_GAPS = 1

# Trunk buffers on the M5 strap pairs (flow/clock_trunk_straps.tcl). Run r47's
# worst static drop, 2.01%, was a trunk buffer at a row end beside a macro. On
# run r47's placement with the same trees, the worst trunk buffer's drop went
# from 14.2 to 10.1 mV in a static analysis with the tool's default activity.
export CLOCK_TREE_TCL = $(FLOW_SCRIPTS)/clock_trunk_straps.tcl
export CLOCK_TREE_BASE_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl

# clk_pkt's root delay aims 15 ps below its prediction. At -40 (run r44) clk_pkt
# took three delay buffers and its earliest rising edge came 76 ps before run r41's
# (no offset, six buffers): the pair met 80 ps at SS but missed it on the falling
# edge at TT (86.6 ps) and FF (95.3 ps). From run r44's edges, clk_pkt's earliest
# sink must lie between 242.5 and 318.6 ps at SS, above 199.9 ps at TT and above
# 178.6 ps at FF, and each buffer of the chain adds about 20 ps at SS and 11 ps at
# FF, so five buffers (-15) put it inside the window at all three corners.
export CLOCK_PKT_OFFSET = -15

# Global route
# Fanout cap and setup margin of the repair after global routing (run r41).
# With a cap of 32 the repair split 859 nets with BUFx2 drivers of 32 loads,
# and 21 of them, all scan-enable nets in bank channels, came out of detailed
# routing at up to 367 ps against 320 ps (run r43). Sixteen loads halve that.
export GRT_MAX_FANOUT = 16
export GRT_SETUP_MARGIN = 15
