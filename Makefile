# Implementation flow of gesso_abi and of its four-way derivative gesso_abi_w4

NUM_CORES ?= 4

# Levels
# Both levels share the RTL, the constraints and the hooks. The derivative has
# its own settings (flow/config_w4.mk), build folder and views.
LEVEL ?= gesso_abi
ifeq ($(LEVEL),gesso_abi)
FLOW_DIR ?= build/flow
FLOW_CONFIG = flow/config.mk
WAYS ?= 3
else ifeq ($(LEVEL),gesso_abi_w4)
FLOW_DIR ?= build/flow_w4
FLOW_CONFIG = flow/config_w4.mk
WAYS ?= 4
CHECKS_WORK ?= build/checks_w4
HANDOFF_DIR ?= build/handoff_w4
HANDOFF_CASE_DIR ?= build/handoff_case_w4
else
$(error LEVEL must be gesso_abi or gesso_abi_w4)
endif

# The platform sets its own list, so ours goes on the command line. DFFHQx4 and
# DFFLQx4 have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

FLOW_SDC = constraints/gesso_abi.flow.sdc
FLOW_WORK = $(abspath $(FLOW_DIR))
RESULTS = $(FLOW_WORK)/results/asap7/$(LEVEL)/base
OBJECTS = $(FLOW_WORK)/objects/asap7/$(LEVEL)/base
STAMPS = $(FLOW_WORK)/stamps

# Our copy of the kit's SLVT cell view (flow/config.mk tells why)
KIT_SLVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLVT_CELL_LEF = $(abspath build/cells/asap7sc7p5t_28_SL_1x_220121a.lef)

$(SLVT_CELL_LEF): scripts/cell_pin_access.py $(KIT_SLVT_LEF)
	mkdir -p $(dir $@)
	python3 scripts/cell_pin_access.py $(KIT_SLVT_LEF) $@ --pin ICGx8DC_ASAP7_75t_SL/CLK

ORFS_OVERRIDES = DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) SDC_FILE=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS='WAYS $(WAYS)' \
  SLVT_CELL_LEF=$(SLVT_CELL_LEF)
ifdef VERILOG_FILES
ORFS_OVERRIDES += VERILOG_FILES='$(VERILOG_FILES)'
endif
# ORFS's stage targets do not depend on each other, so its make never runs jobs
# side by side, even under make -j.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile $(ORFS_OVERRIDES)
STAGE = python3 scripts/flow_stage.py --vars $(OBJECTS)/vars.sh --stamps $(STAMPS)
OPENROAD = openroad -no_splash -no_init -threads $(NUM_CORES) -exit

.PHONY: vars synth floorplan place timing-place ci-flow ci-flow-case check-floorplan check-floorplan-case clean-flow

vars: $(SLVT_CELL_LEF)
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
	for key in orientation pins scan layers rowgap straps; do \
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
CI_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(CI_FLOW_DIR)) SDC_FILE=$(abspath $(FLOW_SDC)) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' VERILOG_TOP_PARAMS='WAYS $(WAYS)' \
  SLVT_CELL_LEF=$(SLVT_CELL_LEF) GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0

.PHONY: test test-model test-signoff ci-global-place ci-checks bench bench-phase-case test-signoff-w4 ci-checks-w4

test: test-model test-signoff ci-checks test-signoff-w4 ci-checks-w4

test-model:
	python3 -m pytest -q tests/model

test-signoff:
	signoff run signoff/gesso_abi.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

bench:
	tb/run.sh

# The capture assertion in the transfer unit must fire on a phase decode shifted by one core cycle.
PHASE_CASE_DIR = build/phase_case

bench-phase-case:
	rm -rf $(PHASE_CASE_DIR) && mkdir -p $(PHASE_CASE_DIR)
	cp -r rtl tb macros $(PHASE_CASE_DIR)/
	patch -s -d $(PHASE_CASE_DIR) -p1 < tests/cases/bench/phase_shift.patch
	! BENCH_BUILD=$(abspath $(PHASE_CASE_DIR))/bench $(PHASE_CASE_DIR)/tb/run.sh workload
	line=$$(grep -n 'capture_enable |-> phase_toggle != toggle_seen' $(PHASE_CASE_DIR)/rtl/abi_transfer.sv | cut -d: -f1); \
	  grep "abi_transfer.sv:$$line: Assertion failed" $(PHASE_CASE_DIR)/bench/workload.log

# The derivative's design, bench and constraints: its flow in CI stops after the
# floorplan, and the early check reads that database.
CI_FLOW_W4_DIR = build/ci_flow_w4

test-signoff-w4:
	signoff run signoff/gesso_abi_w4.toml --only lock,design,bench --out build/signoff_ci_w4

ci-checks-w4: $(SLVT_CELL_LEF)
	$(MAKE) --no-print-directory floorplan LEVEL=gesso_abi_w4 FLOW_DIR=$(CI_FLOW_W4_DIR)
	signoff run signoff/gesso_abi_w4.toml --early \
	  $(abspath $(CI_FLOW_W4_DIR))/results/asap7/gesso_abi_w4/base/2_floorplan.odb

ci-global-place: $(SLVT_CELL_LEF)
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
	for key in orientation pins scan layers rowgap straps; do \
	  grep -q "^FAIL $$key:" $(CI_FLOW_DIR)/check_floorplan_case.log || { echo "no $$key failure"; exit 1; }; \
	done
	signoff run signoff/gesso_abi.toml --early $(CI_RESULTS)/3_place.odb

include checks/checks.mk

# Clock tree, routing and final layout
# ORFS drops SDC_FILE before the hook after the clock tree, which reads the
# constraints again, so the path goes in under a name of its own.
.PHONY: cts grt route repair final

cts: place
	$(STAGE) cts --output $(RESULTS)/4_cts.odb -- sh -c \
	  "rm -f $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb && \
	  $(ORFS) FLOW_CONSTRAINTS=$(abspath $(FLOW_SDC)) RUN_SCRIPT=$(CURDIR)/flow/cts.tcl RUN_LOG_NAME_STEM=4_1_cts run && \
	  test -f $(RESULTS)/4_1_cts.odb && $(ORFS) do-4_cts"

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

# Corner patches and repair after detailed routing
# The corner check reads the patched database in a session of its own. The
# stage also checks for the database that the last script writes.
repair: route
	$(STAGE) repair --output $(RESULTS)/5_route.odb -- sh -c \
	  "rm -f $(RESULTS)/5_2_corners.odb $(RESULTS)/5_2_repair.odb $(RESULTS)/5_2_repair_swaps.txt $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb && \
	  $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_corners.py RUN_LOG_NAME_STEM=5_3_route_corners run && \
	  ROUTE_CORNERS_STEP=check $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/route_corners.py RUN_LOG_NAME_STEM=5_3_route_corners_check run && \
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
	signoff run signoff/$(LEVEL).toml -D flow=$(FLOW_DIR) --record || status=1; \
	wait $$checks || status=1; \
	cat $(CHECKS_WORK)/checks.log; \
	exit $$status

# Hand-off views
# Each corner's timing model is written in a session of its own, because with
# several corners loaded the fast model takes the slow clock-to-output delays.
# The models and the insertion table read the constraints without
# set_driving_cell, which write_timing_model would count into every arc, and
# the models also without set_load, which it would add to every load of its
# tables.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
HANDOFF_JOBS ?= 3
HANDOFF_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
HANDOFF_MODELS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(LEVEL)_$(mode)_$(corner).lib))
# The insertion table takes six sessions in a row, so it is started first.
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(LEVEL).spef $(HANDOFF_DIR)/$(LEVEL).insertion.txt $(HANDOFF_MODELS) \
  $(HANDOFF_DIR)/$(LEVEL).lef $(HANDOFF_DIR)/$(LEVEL).gds $(HANDOFF_DIR)/$(LEVEL).v \
  $(HANDOFF_DIR)/$(LEVEL).scan_chains.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(LEVEL).$(mode).sdc)
HANDOFF_MODEL_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/model/$(LEVEL).$(mode).sdc)

.PHONY: handoff-views handoff-check handoff-check-lef handoff-check-liberty
.PHONY: handoff-check-case handoff-check-lef-case handoff-check-liberty-case

handoff: final
	$(MAKE) --no-print-directory handoff-views

# Every view is made again, so that none is left from an earlier layout.
handoff-views:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(HANDOFF_VIEWS)

# A session's log stays in the work folder, and only its tail is shown when it fails.
define handoff_session
	$(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(2).log; exit 1; }
endef

$(HANDOFF_DIR)/$(LEVEL).gds: $(HANDOFF_RESULTS)/6_final.gds
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).v: $(HANDOFF_RESULTS)/6_final.v
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).%.sdc: constraints/gesso_abi.%.sdc
	cp $< $@

$(HANDOFF_DIR)/$(LEVEL).scan_chains.txt: $(HANDOFF_RESULTS)/6_final.v
	python3 scripts/write_scan_chains.py --netlist $< --output $@

$(HANDOFF_WORK)/model/$(LEVEL).%.sdc: constraints/gesso_abi.%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' $< > $@
	! grep -n 'set_driving_cell\|set_load' $@

# The shift models and insertion rows also leave scan_en free. OpenSTA passes no
# rising edge through a clock gate whose SE is held at 1, which left 12,303 gated
# flops unclocked and the shift models of run r26 without arcs at 15 scan ports.
$(HANDOFF_WORK)/model/$(LEVEL).shift.sdc: constraints/gesso_abi.shift.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' -e '/^set_load /d' -e '/^set_case_analysis 1 \[get_ports scan_en\]/d' $< > $@
	! grep -n 'set_driving_cell\|set_load\|get_ports scan_en\]$$' $@

$(HANDOFF_WORK)/reference/$(LEVEL).%.sdc: constraints/gesso_abi.%.sdc
	mkdir -p $(@D)
	sed -e '/^set_driving_cell /d' $< > $@
	! grep -n 'set_driving_cell' $@

$(HANDOFF_DIR)/$(LEVEL).lef: $(HANDOFF_RESULTS)/6_final.odb
	$(call handoff_session,VIEWS_KIND=lef VIEWS_ODB=$< VIEWS_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/write_views.tcl,lef)

$(HANDOFF_DIR)/$(LEVEL).spef: $(HANDOFF_RESULTS)/6_final.odb
	$(call handoff_session,VIEWS_KIND=spef VIEWS_ODB=$< VIEWS_OUTPUT=$@ \
	  $(HANDOFF_OPENROAD) scripts/write_views.tcl,spef)

define handoff_model
$(HANDOFF_DIR)/$(LEVEL)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(LEVEL).spef $(HANDOFF_WORK)/model/$(LEVEL).$(1).sdc
	$$(call handoff_session,VIEWS_KIND=model VIEWS_ODB=$(HANDOFF_RESULTS)/6_final.odb VIEWS_CORNER=$(2) \
	  VIEWS_SDC=$(HANDOFF_WORK)/model/$(LEVEL).$(1).sdc VIEWS_SPEF=$(HANDOFF_DIR)/$(LEVEL).spef \
	  VIEWS_LIBRARY=$(LEVEL)_$(1)_$(2) VIEWS_OUTPUT=$$@ $(HANDOFF_OPENROAD) scripts/write_views.tcl,model_$(1)_$(2))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_model,$(mode),$(corner)))))

# The clock check fails on this layout's insertion delays, so its verdict is
# not the target's. The table is written only when every session measured
# every clock.
$(HANDOFF_DIR)/$(LEVEL).insertion.txt: $(HANDOFF_DIR)/$(LEVEL).spef $(HANDOFF_MODEL_SDC)
	-CLOCK_TOP=$(LEVEL) CLOCK_ODB=$(HANDOFF_RESULTS)/6_final.odb CLOCK_SPEF=$(HANDOFF_DIR)/$(LEVEL).spef \
	  CLOCK_SDC_DIR=$(HANDOFF_WORK)/model CLOCK_SDC_NAME=$(LEVEL) CLOCK_CORNERS='$(HANDOFF_CORNERS)' CLOCK_MODES='$(HANDOFF_MODES)' \
	  CLOCK_TABLE=$@ $(HANDOFF_OPENROAD) checks/clock_measure.tcl > $(HANDOFF_WORK)/insertion.log 2>&1
	@grep -q '^CHECK clock_measure' $(HANDOFF_WORK)/insertion.log && test -f $@ || \
	  { tail -5 $(HANDOFF_WORK)/insertion.log; echo "no insertion table"; exit 1; }

# Checks of the views
# The abstract is compared with the GDS, and the functional models at SS and
# FF with the layout's own timing of a few boundary paths. The netlist is
# judged by the sign-off command's equivalence and gate-level runs.
HANDOFF_CASE_DIR ?= build/handoff_case
HANDOFF_CHECK_LEF = $(PYTHON_EXE) scripts/check_views.py lef --top $(LEVEL) --lef $(HANDOFF_DIR)/$(LEVEL).lef \
  --gds $(HANDOFF_DIR)/$(LEVEL).gds
HANDOFF_CHECK_LIBERTY = python3 scripts/check_views.py liberty --top $(LEVEL) --models $(HANDOFF_DIR) \
  --odb $(HANDOFF_RESULTS)/6_final.odb --spef $(HANDOFF_RESULTS)/6_final.spef \
  --sdc $(HANDOFF_WORK)/reference/$(LEVEL).func.sdc

handoff-check: handoff-check-lef handoff-check-liberty

handoff-check-lef:
	$(HANDOFF_CHECK_LEF)

handoff-check-liberty: $(HANDOFF_WORK)/reference/$(LEVEL).func.sdc
	$(HANDOFF_CHECK_LIBERTY) --work $(HANDOFF_WORK)

# Each check must reject a damaged view, and name the damaged pin or arc.
define handoff_expect_failure
	@mkdir -p $(HANDOFF_CASE_DIR)
	$(1) > $(HANDOFF_CASE_DIR)/$(2).log 2>&1; status=$$?; cat $(HANDOFF_CASE_DIR)/$(2).log; \
	  test $$status -ne 0 && grep -q 'damage:' $(HANDOFF_CASE_DIR)/$(2).log && \
	  grep -q '$(3)' $(HANDOFF_CASE_DIR)/$(2).log
endef

handoff-check-case: handoff-check-lef-case handoff-check-liberty-case

LEF_CASE_FAILURE = ^FAIL pins: hdr_data\[512\] differs
LIBERTY_CASE_FAILURE = ^FAIL SS: hdr_data\[512\] setup_rising rise differs

handoff-check-lef-case:
	$(call handoff_expect_failure,$(HANDOFF_CHECK_LEF) \
	  --damage tests/cases/handoff/lef_damage.txt,lef_case,$(LEF_CASE_FAILURE))

handoff-check-liberty-case: $(HANDOFF_WORK)/reference/$(LEVEL).func.sdc
	$(call handoff_expect_failure,$(HANDOFF_CHECK_LIBERTY) --corners SS --work $(HANDOFF_CASE_DIR) \
	  --damage tests/cases/handoff/liberty_damage.txt,liberty_case,$(LIBERTY_CASE_FAILURE))
