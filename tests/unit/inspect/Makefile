# abi_inspect unit testbench and lint, Verilator 5

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_inspect
RTL := $(ROOT)/rtl/abi_pkg.sv \
       $(ROOT)/rtl/abi_clock_gate.sv \
       $(ROOT)/rtl/abi_lease_clock.sv \
       $(ROOT)/rtl/abi_rate_limiter.sv \
       $(ROOT)/rtl/abi_verdict.sv \
       $(ROOT)/rtl/abi_txn_table.sv \
       $(ROOT)/rtl/abi_nd_pending.sv \
       $(ROOT)/rtl/abi_event_merge.sv \
       $(ROOT)/rtl/abi_inspect.sv
CELLS := $(ROOT)/macros/ICGx1_ASAP7_75t_R.sv
BENCH := $(CURDIR)/tb_abi_inspect.sv
CASES := $(wildcard $(CURDIR)/cases_*.svh)
VERILATOR := verilator --threads 1 --build-jobs 2

.PHONY: run lint sim

run: lint sim

# The package's constants serve the whole block, so their unused-parameter warnings are left out here.
lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_inspect $(RTL) $(CELLS)

sim: $(BUILD)/tb
	$(BUILD)/tb

$(BUILD)/tb: $(RTL) $(CELLS) $(BENCH) $(CASES)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing --assert --timescale 1ns/1ps -I$(CURDIR) \
	  --top-module tb_abi_inspect --Mdir $(BUILD)/obj -o $(BUILD)/tb $(RTL) $(CELLS) $(BENCH)
