# OpenROAD-flow-scripts settings for gesso_abi on ASAP7

export DESIGN_NAME = gesso_abi
export DESIGN_NICKNAME = gesso_abi
export PLATFORM = asap7

PROJECT_DIR := $(realpath $(dir $(DESIGN_CONFIG))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# Sources and constraints
RTL_PACKAGES = $(PROJECT_DIR)/rtl/abi_pkg.sv $(PROJECT_DIR)/rtl/abi_hash_pkg.sv
export VERILOG_FILES = $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/gesso_abi.flow.sdc

# Libraries
# LVT comes first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macros
TABLE_MACRO = fakeram_256x128
QUEUE_MACRO = fakeregfile_128x64

# SLVT cells come from our copy of the kit's view (scripts/cell_pin_access.py),
# in which the clock pin of ICGx8DC keeps only its M2 strap. The router does not
# know the rule on V1 corners beside an M2 line end (V1.S.2), and where it took
# the pin on its M1 stub, its via stood 18 to 21 nm from the cell's own V1 at
# five of the 1,141 clock-gate copies (run r30). The copy is written by our
# Makefile, and overriding the list keeps the platform from adding the kit's file.
SLVT_CELL_LEF ?= $(error SLVT_CELL_LEF is set by the project Makefile)
override ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(TABLE_MACRO).lef $(PLATFORM_DIR)/lef/$(QUEUE_MACRO).lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(SLVT_CELL_LEF)
export ADDITIONAL_LEFS
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(TABLE_MACRO).lib $(PLATFORM_DIR)/lib/NLDM/$(QUEUE_MACRO).lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
# The stock adder map (FAx1, HAxp5) is slow at this clock, so adders are left to
# the timed ABC mapping, and Yosys's own generic ABC pass is skipped before it.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 853

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
# At the platform's density of 0.60 the placer packed the logic west of the
# array, and the clock tree and its hold cells then filled those rows to 70 to
# 82% (run r14), where the first routing pass left most of its violations. A
# target of 0.55 with a site of padding on each side of every cell keeps them
# at 65% or less after the tree, save a few tiles (run r15).
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl

# A cell that repair drops into a full bank channel can leave it only along the
# channel, past 84 um of macros, so legalization may move cells that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/supplies.tcl

# Clock tree
# Our own trees replace the tree builder (flow/cts.tcl): leaf buffers and
# clock-gate copies beside their registers, under a balanced trunk from each
# clock port. The hook after the trees stitches the scan chains again by clock
# leaf and repairs timing.
export CLOCK_STAGE_TCL = $(FLOW_SCRIPTS)/cts.tcl
export CLOCK_TREE_TCL = $(FLOW_SCRIPTS)/clock_tree.tcl
export CLOCK_REPAIR_TCL = $(FLOW_SCRIPTS)/clock_repair.tcl
export SCAN_RESTITCH_TCL = $(FLOW_SCRIPTS)/scan_restitch.tcl

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
# The router writes its violation report after every pass, so that a run
# stopped on the way still shows where the violations lie.
# Run r18 reached its last 8 violations at pass 9 and spent 55 more passes on
# them, so the router stops after 30.
export DETAILED_ROUTE_ARGS = -drc_report_iter_step 1 -verbose 1 -droute_end_iter 30
# The router leaves some line ends under the corner-to-corner spacing of M2
# and M3, which route_corners.py patches (run r35).
export ROUTE_CORNERS_PY = $(FLOW_SCRIPTS)/route_corners.py
# Timing is repaired on the extracted routed wires by threshold-voltage swaps,
# which keep every wire. The repair that adds cells and routes the whole design
# again (route_eco.tcl) runs with ROUTE_REPAIR_ROUTING = 1. On run r26's route
# it lost 27 ps of setup to the new wiring and its GDS missed 13 wires (run r29).
export ROUTE_REPAIR_TCL = $(FLOW_SCRIPTS)/route_repair.tcl
export ROUTE_ECO_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
export ROUTE_SWAP_TCL = $(FLOW_SCRIPTS)/route_swap.tcl
export NET_NAMES_TCL = $(FLOW_SCRIPTS)/net_names.tcl
export ROUTE_REPAIR_ROUTING = 0

# Final layout
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
