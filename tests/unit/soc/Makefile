# Unit bench of the APB, bridge, core registers, event queue and reset control
ROOT := ../../..
BUILD := $(ROOT)/build/unit_soc
SEEDS ?= 1 2 3
ROUNDS ?= 20

RTL := \
  $(ROOT)/rtl/abi_pkg.sv \
  $(ROOT)/rtl/abi_apb_regmap_pkg.sv \
  $(ROOT)/rtl/abi_sync.sv \
  $(ROOT)/rtl/abi_reset_sync.sv \
  $(ROOT)/rtl/abi_reset_ctrl.sv \
  $(ROOT)/rtl/abi_regfile_128x64.sv \
  $(ROOT)/rtl/abi_event_queue_writer.sv \
  $(ROOT)/rtl/abi_event_queue_reader.sv \
  $(ROOT)/rtl/abi_event_queue.sv \
  $(ROOT)/rtl/abi_apb_slave.sv \
  $(ROOT)/rtl/abi_apb_bridge.sv \
  $(ROOT)/rtl/abi_core_regs.sv \
  $(ROOT)/macros/fakeregfile_128x64.sv

BENCH := soc_slice.sv soc_bench.sv

.PHONY: all lint sim clean

all: lint sim

# abi_pkg holds the constants of every unit, so a unit linted alone leaves most of them unused
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_apb_slave $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_apb_bridge $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_core_regs $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_event_queue $(RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module abi_reset_ctrl $(RTL)

$(BUILD)/soc_bench: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ps/1ps --sched-zero-delay --x-assign unique --x-initial unique \
	  --top-module soc_bench -Mdir $(BUILD)/obj -o ../soc_bench $(RTL) $(BENCH)

sim: $(BUILD)/soc_bench
	set -e; for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(BUILD)/soc_bench +verilator+seed+$$seed +verilator+rand+reset+2 +rounds=$(ROUNDS) \
	    +apb_half=$$((4990 + 7 * $$seed)) > $(BUILD)/soc_bench.$$seed.log 2>&1 \
	    || { tail -40 $(BUILD)/soc_bench.$$seed.log; exit 1; }; \
	  grep -q "soc_bench PASSED" $(BUILD)/soc_bench.$$seed.log || { tail -40 $(BUILD)/soc_bench.$$seed.log; exit 1; }; \
	  grep "soc_bench:" $(BUILD)/soc_bench.$$seed.log; \
	done

clean:
	rm -rf $(BUILD)/obj $(BUILD)/soc_bench $(BUILD)/soc_bench.*.log
