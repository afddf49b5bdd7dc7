# Binding table unit testbench and lint, Verilator 5

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_table
WAYS_LIST := 3 4 5
RTL := $(ROOT)/rtl/abi_pkg.sv \
       $(ROOT)/rtl/abi_ecc_encode.sv \
       $(ROOT)/rtl/abi_ecc_decode.sv \
       $(ROOT)/rtl/abi_sram_256x128.sv \
       $(ROOT)/rtl/abi_table_site.sv \
       $(ROOT)/rtl/abi_table_init.sv \
       $(ROOT)/rtl/abi_table_inject.sv \
       $(ROOT)/rtl/abi_table_read.sv \
       $(ROOT)/rtl/abi_binding_table.sv \
       $(ROOT)/macros/fakeram_256x128.sv
BENCH := $(CURDIR)/tb_abi_binding_table.sv
VERILATOR := verilator --threads 1 --build-jobs 2

.PHONY: run lint $(addprefix run-,$(WAYS_LIST))

run: lint $(addprefix run-,$(WAYS_LIST))

lint:
	$(VERILATOR) --lint-only -Wall --top-module abi_binding_table $(CURDIR)/lint.vlt $(RTL)

$(addprefix run-,$(WAYS_LIST)): run-%:
	mkdir -p $(BUILD)/ways$*
	$(VERILATOR) --binary --timing --assert --timescale 1ps/1ps -GWAYS=$* \
	  --top-module tb_abi_binding_table --Mdir $(BUILD)/ways$* -o tb $(RTL) $(BENCH)
	$(BUILD)/ways$*/tb
