# Project sign-off checks beyond the signoff command: make checks, or one target each

PYTHON ?= python3
CHECKS_FLOW ?= $(or $(FLOW_DIR),build/flow)
CHECKS_WORK ?= build/checks
CHECKS_OPENROAD = openroad -no_splash -no_init -threads 1 -exit
CHECKS_TOP ?= $(or $(LEVEL),gesso_abi)
CHECKS_RESULTS = $(CHECKS_FLOW)/results/asap7/$(CHECKS_TOP)/*

XPROP_NETLIST ?= $(firstword $(wildcard $(CHECKS_RESULTS)/1_2_yosys.v))
XPROP_HEADERS ?= tests/cases/checks/xprop_headers.txt
SCAN_NETLIST ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.v))
FINAL_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.odb))
FLOORPLAN_ODB ?= $(firstword $(wildcard $(CHECKS_RESULTS)/2_floorplan.odb))

# CLOCK_SPEF may hold {corner}, which each session replaces by SS, TT or FF.
CLOCK_ODB ?= $(FINAL_ODB)
CLOCK_SPEF ?= $(firstword $(wildcard $(CHECKS_RESULTS)/6_final.spef))
CLOCK_CORNERS ?= SS TT FF
CLOCK_MODES ?= func shift
HOLD_ODB ?= $(FINAL_ODB)
HOLD_SDC ?= constraints/gesso_abi.func.sdc
VT_ODB ?= $(FINAL_ODB)

.PHONY: checks check-xprop check-scan-flush check-clocks check-hold-cells check-vt-share check-utilization
.PHONY: checks-cases check-xprop-case check-scan-flush-case check-clocks-case check-hold-cells-case
.PHONY: check-vt-share-case check-utilization-case

checks: check-xprop check-scan-flush check-clocks check-hold-cells check-vt-share check-utilization

check-xprop:
	$(PYTHON) checks/xprop/run.py --netlist '$(XPROP_NETLIST)' --top $(CHECKS_TOP) --headers $(XPROP_HEADERS) \
	  --work $(CHECKS_WORK)/xprop

check-scan-flush:
	$(PYTHON) checks/scan_flush/run.py --netlist '$(SCAN_NETLIST)' --top $(CHECKS_TOP) --work $(CHECKS_WORK)/scan_flush

check-clocks:
	CLOCK_ODB='$(CLOCK_ODB)' CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_SDC_DIR=constraints \
	  CLOCK_CORNERS='$(CLOCK_CORNERS)' CLOCK_MODES='$(CLOCK_MODES)' \
	  $(CHECKS_OPENROAD) checks/clock_measure.tcl

check-hold-cells:
	HOLD_ODB='$(HOLD_ODB)' HOLD_SDC='$(HOLD_SDC)' $(CHECKS_OPENROAD) checks/hold_cells.tcl

check-vt-share:
	VT_ODB='$(VT_ODB)' $(CHECKS_OPENROAD) checks/vt_share.tcl

check-utilization:
	FLOORPLAN_ODB='$(FLOORPLAN_ODB)' $(CHECKS_OPENROAD) checks/utilization.tcl

# Each check must reject its damaged input
# A case passes when its check read the damaged input and failed.
define expect_failure
	@mkdir -p $(CHECKS_WORK)
	$(1) > $(CHECKS_WORK)/$(2).log 2>&1; status=$$?; cat $(CHECKS_WORK)/$(2).log; \
	  test $$status -ne 0 && grep -q 'damage:' $(CHECKS_WORK)/$(2).log
endef

checks-cases: check-xprop-case check-scan-flush-case check-clocks-case check-hold-cells-case \
  check-vt-share-case check-utilization-case

check-xprop-case:
	$(call expect_failure,$(PYTHON) checks/xprop/run.py --netlist '$(XPROP_NETLIST)' --top $(CHECKS_TOP) --headers $(XPROP_HEADERS) \
	  --work $(CHECKS_WORK)/xprop_case --damage tests/cases/checks/xprop_damage.txt,xprop_case)

check-scan-flush-case:
	$(call expect_failure,$(PYTHON) checks/scan_flush/run.py --netlist '$(SCAN_NETLIST)' --top $(CHECKS_TOP) \
	  --work $(CHECKS_WORK)/scan_flush_case --damage tests/cases/checks/scan_flush_damage.txt,scan_flush_case)
	$(call expect_failure,$(PYTHON) checks/scan_flush/run.py --netlist '$(SCAN_NETLIST)' --top $(CHECKS_TOP) \
	  --work $(CHECKS_WORK)/scan_flush_lost_bit --damage tests/cases/checks/scan_flush_lost_bit.txt,scan_flush_lost_bit)
	@grep -q '^chain 3: shift length fails' $(CHECKS_WORK)/scan_flush_lost_bit.log

check-clocks-case:
	$(call expect_failure,CLOCK_ODB='$(CLOCK_ODB)' CLOCK_SPEF='$(CLOCK_SPEF)' CLOCK_SDC_DIR=constraints \
	  CLOCK_CORNERS=SS CLOCK_MODES=func CHECK_DAMAGE=tests/cases/checks/clock_damage.tcl \
	  $(CHECKS_OPENROAD) checks/clock_measure.tcl,clock_case)

check-hold-cells-case:
	$(call expect_failure,HOLD_ODB='$(HOLD_ODB)' HOLD_SDC='$(HOLD_SDC)' \
	  CHECK_DAMAGE=tests/cases/checks/hold_cells_damage.tcl $(CHECKS_OPENROAD) checks/hold_cells.tcl,hold_cells_case)

check-vt-share-case:
	$(call expect_failure,VT_ODB='$(VT_ODB)' CHECK_DAMAGE=tests/cases/checks/vt_share_damage.tcl \
	  $(CHECKS_OPENROAD) checks/vt_share.tcl,vt_share_case)

check-utilization-case:
	$(call expect_failure,FLOORPLAN_ODB='$(FLOORPLAN_ODB)' CHECK_DAMAGE=tests/cases/checks/utilization_damage.tcl \
	  $(CHECKS_OPENROAD) checks/utilization.tcl,utilization_case)
