# Implementation flow of gesso_abi

FLOW_DIR ?= build/flow
NUM_CORES ?= 4
WAYS ?= 3

# The platform sets its own list, so ours goes on the command line. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_SDC = constraints/gesso_abi.flow.sdc
FLOW_WORK = $(abspath $(FLOW_DIR))
RESULTS = $(FLOW_WORK)/results/asap7/gesso_abi/base
OBJECTS = $(FLOW_WORK)/objects/asap7/gesso_abi/base
STAMPS = $(FLOW_WORK)/stamps

ORFS_OVERRIDES = DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) SDC_FILE=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS='WAYS $(WAYS)'
ifdef VERILOG_FILES
ORFS_OVERRIDES += VERILOG_FILES='$(VERILOG_FILES)'
endif
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_OVERRIDES)
STAGE = python3 scripts/flow_stage.py --vars $(OBJECTS)/vars.sh --stamps $(STAMPS)
OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: vars synth floorplan place timing-place ci-flow ci-flow-case check-floorplan check-floorplan-case clean-flow

vars:
	@$(ORFS) vars > /dev/null

synth: vars
	$(STAGE) synth --output $(RESULTS)/1_2_yosys.v -- $(ORFS) do-yosys-canonicalize do-yosys

# The constraints enter here, so a change to them restarts from the floorplan.
floorplan: synth
	$(STAGE) floorplan --output $(RESULTS)/2_floorplan.odb -- sh -c \
	  "cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc && $(ORFS) do-1_synth do-floorplan"

place: floorplan
	$(STAGE) place --output $(RESULTS)/3_place.odb -- $(ORFS) do-place
	$(MAKE) --no-print-directory timing-place

timing-place:
	RESULTS_DIR=$(RESULTS) OBJECTS_DIR=$(OBJECTS) $(OPENROAD) scripts/report_timing.tcl \
	  > $(FLOW_WORK)/timing_place.log 2>&1 || { tail -5 $(FLOW_WORK)/timing_place.log; exit 1; }
	sed -n '/^max at corner/,$$p' $(FLOW_WORK)/timing_place.log

ci-flow: place
	RESULTS_DIR=$(RESULTS) OBJECTS_DIR=$(OBJECTS) NUM_CORES=$(NUM_CORES) python3 scripts/check_flow.py 3_place.odb

# The check must reject constraints that leave a clock out and name a missing pin.
ci-flow-case: place
	! RESULTS_DIR=$(RESULTS) OBJECTS_DIR=$(OBJECTS) NUM_CORES=$(NUM_CORES) \
	  python3 scripts/check_flow.py 3_place.odb --sdc tests/cases/constraints_bad.sdc \
	  > $(FLOW_WORK)/check_flow_case.log
	grep -q "unconstrained endpoints" $(FLOW_WORK)/check_flow_case.log
	grep -q "not found" $(FLOW_WORK)/check_flow_case.log

check-floorplan: place
	RESULTS_DIR=$(RESULTS) OBJECTS_DIR=$(OBJECTS) WAYS=$(WAYS) \
	  $(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a damaged copy of the placed design, once for each fault.
check-floorplan-case: place
	! RESULTS_DIR=$(RESULTS) OBJECTS_DIR=$(OBJECTS) WAYS=$(WAYS) \
	  FLOORPLAN_DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan_case.log
	for key in orientation pins scan layers; do \
	  grep -q "^FAIL $$key:" $(FLOW_WORK)/check_floorplan_case.log || { echo "no $$key failure"; exit 1; }; \
	done

clean-flow:
	rm -rf $(FLOW_WORK)

# Continuous integration
# CI places without the timing- and routability-driven passes of global placement, because its
# checks judge constraints, macros, supplies, pins and chains rather than placement quality. It
# legalizes, since the supply check needs every cell on a row.
CI_FLOW_DIR = build/ci_flow
CI_RESULTS = $(abspath $(CI_FLOW_DIR))/results/asap7/gesso_abi/base
CI_OBJECTS = $(abspath $(CI_FLOW_DIR))/objects/asap7/gesso_abi/base
CI_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CI_FLOW_DIR)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS='WAYS $(WAYS)' \
  GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: test test-model test-signoff ci-global-place ci-checks bench

test: test-model test-signoff ci-checks

test-model:
	python3 -m pytest -q tests/model

test-signoff:
	signoff run signoff/gesso_abi.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

bench:
	tb/run.sh

ci-global-place:
	$(CI_ORFS) vars > /dev/null
	$(CI_ORFS) do-yosys-canonicalize do-yosys
	cp $(FLOW_SDC) $(CI_RESULTS)/1_2_yosys.sdc
	$(CI_ORFS) do-1_synth do-floorplan do-place

ci-checks: ci-global-place
	RESULTS_DIR=$(CI_RESULTS) OBJECTS_DIR=$(CI_OBJECTS) NUM_CORES=$(NUM_CORES) \
	  python3 scripts/check_flow.py 3_place.odb
	! RESULTS_DIR=$(CI_RESULTS) OBJECTS_DIR=$(CI_OBJECTS) NUM_CORES=$(NUM_CORES) \
	  python3 scripts/check_flow.py 3_place.odb --sdc tests/cases/constraints_bad.sdc \
	  > $(CI_FLOW_DIR)/check_flow_case.log
	grep -q "unconstrained endpoints" $(CI_FLOW_DIR)/check_flow_case.log
	grep -q "not found" $(CI_FLOW_DIR)/check_flow_case.log
	RESULTS_DIR=$(CI_RESULTS) OBJECTS_DIR=$(CI_OBJECTS) WAYS=$(WAYS) \
	  $(OPENROAD) scripts/check_floorplan.tcl
	! RESULTS_DIR=$(CI_RESULTS) OBJECTS_DIR=$(CI_OBJECTS) WAYS=$(WAYS) \
	  FLOORPLAN_DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(CI_FLOW_DIR)/check_floorplan_case.log
	for key in orientation pins scan layers; do \
	  grep -q "^FAIL $$key:" $(CI_FLOW_DIR)/check_floorplan_case.log || { echo "no $$key failure"; exit 1; }; \
	done
	signoff run signoff/gesso_abi.toml --early $(CI_RESULTS)/3_place.odb

include checks/checks.mk

# Clock tree, routing and final layout
# ORFS drops SDC_FILE before the hook after the clock tree, which reads the
# constraints again, so the path goes in under a name of its own.
.PHONY: cts grt route repair final

cts: place
	$(STAGE) cts --output $(RESULTS)/4_cts.odb -- $(ORFS) FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) do-cts

# Global and detailed routing are stages of their own, because each takes
# about an hour at this size.
grt: cts
	$(STAGE) grt --output $(RESULTS)/5_1_grt.odb -- $(ORFS) do-5_1_grt

# Detailed routing
# With glibc's allocator the router's memory grew through its first pass and was
# not given back: 41.1 GB after it, 43.9 GB at its peak (run r14), and the
# kernel stopped the second pass at 49 GB on this 48 GB machine (run r12). A
# second session from the saved first pass routed everything again (run r14).
# The router therefore runs with jemalloc, which gives freed pages back to the
# system after a short decay, where glibc keeps them in its per-thread arenas
# (Debian package libjemalloc2).
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (apt-get install libjemalloc2)"; exit 1; }
	$(STAGE) route --output $(RESULTS)/5_2_route.odb -- sh -c "LD_PRELOAD=$(JEMALLOC) $(ORFS) do-5_2_route"

# Repair after detailed routing
# The stage also checks for the database that the script writes last.
repair: route
	$(STAGE) repair --output $(RESULTS)/5_route.odb -- sh -c \
	  "rm -f $(RESULTS)/5_2_repair.odb $(RESULTS)/5_2_repair_swaps.txt $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb && \
	  LD_PRELOAD=$(JEMALLOC) $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_route_repair run && \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl RUN_LOG_NAME_STEM=5_3_route_swap run && \
	  test -f $(RESULTS)/5_3_fillcell.odb && $(ORFS) do-5_route do-5_route.sdc"

final: repair
	$(STAGE) final --output $(RESULTS)/6_final.gds -- $(ORFS) do-final do-gds

# Sign-off
# The sign-off command judges the final layout in both modes at every corner,
# and writes its figures to runs/signoff.csv; our own checks measure what it
# does not. The checks run beside the
# command, four at a time. Both run to the end, and the target fails if either
# fails.
.PHONY: signoff handoff

signoff: final
	mkdir -p $(CHECKS_WORK)
	status=0; \
	$(MAKE) --no-print-directory -k -j4 --output-sync=target checks checks-cases FLOW_DIR=$(FLOW_DIR) \
	  > $(CHECKS_WORK)/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/gesso_abi.toml -D flow=$(FLOW_DIR) --record || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_WORK)/checks.log; \
	exit $$status

# Hand-off views
# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output delays.
HANDOFF_DIR = build/handoff

handoff: final
	mkdir -p $(HANDOFF_DIR)
	for corner in SS TT FF LEF; do \
	  VIEWS_RESULTS=$(RESULTS) VIEWS_DIR=$(abspath $(HANDOFF_DIR)) VIEWS_CORNER=$$corner \
	  VIEWS_SDC=constraints/gesso_abi.func.sdc $(OPENROAD) scripts/write_views.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -5 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(HANDOFF_DIR)/
	cp constraints/gesso_abi.func.sdc constraints/gesso_abi.shift.sdc $(HANDOFF_DIR)/
