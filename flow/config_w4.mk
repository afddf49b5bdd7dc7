# OpenROAD-flow-scripts settings for gesso_abi_w4, the four-way derivative
# Everything not set here is the released block's (flow/config.mk).

include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME = gesso_abi_w4
export DESIGN_NICKNAME = gesso_abi_w4
export VERILOG_DEFINES = -D GESSO_ABI_W4

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_w4.tcl
