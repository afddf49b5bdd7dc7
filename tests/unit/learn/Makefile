# Unit testbench and lint of abi_check_learn
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_learn
RTL := $(addprefix $(ROOT)/rtl/,abi_pkg.sv abi_hash_pkg.sv abi_hash.sv abi_forward_buffer.sv \
  abi_forward_compare.sv abi_learn_queue.sv abi_relocate_chain.sv abi_learn_engine.sv abi_check_learn.sv)
BENCH := table_model.sv tb_check_learn.sv

.PHONY: test lint mutants clean

test: $(BUILD)/Vtb_check_learn
	$(BUILD)/Vtb_check_learn | tee $(BUILD)/test.log
	grep -q '^PASS' $(BUILD)/test.log

$(BUILD)/Vtb_check_learn: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
	  --Mdir $(BUILD)/obj --top-module tb_check_learn -o $@ $(RTL) $(BENCH)

lint:
	for ways in 3 4 5; do \
	  verilator --lint-only -Wall -GWAYS=$$ways lint.vlt $(RTL) --top-module abi_check_learn || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Each line of mutants.txt breaks one rule that an assertion or the bench guards; the bench must fail on every one
mutants:
	@while IFS='@' read -r file from to; do \
	  rm -rf $(BUILD)/mutant; mkdir -p $(BUILD)/mutant; cp $(RTL) $(BUILD)/mutant/; \
	  python3 -c "import sys; p, a, b = sys.argv[1:]; s = open(p).read(); assert a in s, a; open(p, 'w').write(s.replace(a, b))" \
	    $(BUILD)/mutant/$$file "$$from" "$$to" || exit 1; \
	  verilator --binary --timing --assert -j 2 --output-split 0 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style --Mdir $(BUILD)/mutant/obj \
	    --top-module tb_check_learn -o $(BUILD)/mutant/Vtb $(addprefix $(BUILD)/mutant/,$(notdir $(RTL))) $(BENCH) \
	    > $(BUILD)/mutant/build.log 2>&1 || exit 1; \
	  if timeout 300 $(BUILD)/mutant/Vtb > $(BUILD)/mutant/test.log 2>&1 && grep -q '^PASS' $(BUILD)/mutant/test.log; then \
	    echo "mutant survived: $$file: $$to"; exit 1; \
	  fi; \
	  echo "mutant caught: $$file: $$to: $$(grep -m1 -E 'Assertion failed|ERROR' $(BUILD)/mutant/test.log)"; \
	done < mutants.txt
