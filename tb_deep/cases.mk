# ----------------------------------------------------------------------
# cases.mk
# Model cases at both capacities and the derivative's case bench
# ----------------------------------------------------------------------

DEEP_CASES_DIR ?= build/deep_cases
CASE_JOBS      ?= 4

# The block's delay line and identity, which may be changed to see the
# byte-for-byte check fail
MODEL_CAPACITY ?= 512
MODEL_IDENTITY ?= 0xDFC1

# The derivative keeps the block's identity code and reads its capacity at
# register index 8, which the block leaves unassigned
DEEP_CAPACITY          := 1024
DEEP_IDENTITY          := 0xDFC1
DEEP_CAPACITY_REGISTER := 8
DEEP_MODEL              = --capacity $(DEEP_CAPACITY) --identity $(DEEP_IDENTITY) \
                          --capacity-register $(DEEP_CAPACITY_REGISTER)

GENERATE_CASES = python3 model/generate_cases.py --jobs $(CASE_JOBS) --quiet

.PHONY: check-model-block-cases check-model-block-cases-fault deep-cases check-deep-cases \
        deep-case-bench deep-case-bench-netlist check-deep-case-bench-fault

ci: check-model-block-cases check-deep-cases

# ----------------------------------------------------------------------
# Model cases
# ----------------------------------------------------------------------

# Every block case written again by the model at the block's capacity
# and identity, then compared byte for byte with tests/cases
check-model-block-cases:
	mkdir -p $(DEEP_CASES_DIR)
	python3 model/test_model.py > $(DEEP_CASES_DIR)/model_test.log 2>&1 \
	  || { tail -20 $(DEEP_CASES_DIR)/model_test.log; exit 1; }
	rm -rf $(DEEP_CASES_DIR)/block
	$(GENERATE_CASES) --capacity $(MODEL_CAPACITY) --identity $(MODEL_IDENTITY) \
	    --output $(DEEP_CASES_DIR)/block --compare tests/cases

# A delay line one entry short, and the derivative's identity, must each
# change the block's cases
check-model-block-cases-fault:
	! $(MAKE) --no-print-directory check-model-block-cases MODEL_CAPACITY=511 \
	    DEEP_CASES_DIR=$(DEEP_CASES_DIR)/fault_capacity > $(DEEP_CASES_DIR)/fault_capacity.log 2>&1
	grep '^FAIL .* cases differ' $(DEEP_CASES_DIR)/fault_capacity.log
	! $(MAKE) --no-print-directory check-model-block-cases MODEL_IDENTITY=0xDFD1 \
	    DEEP_CASES_DIR=$(DEEP_CASES_DIR)/fault_identity > $(DEEP_CASES_DIR)/fault_identity.log 2>&1
	grep '^FAIL .* cases differ' $(DEEP_CASES_DIR)/fault_identity.log
	@echo "check-model-block-cases-fault: capacity 511 and identity 0xDFD1 both change the block's cases"

# The derivative's cases: every block case at 1,024 entries, and its own
deep-cases:
	$(GENERATE_CASES) $(DEEP_MODEL) --derivative --output tests/cases/deep

check-deep-cases:
	rm -rf $(DEEP_CASES_DIR)/deep
	$(GENERATE_CASES) $(DEEP_MODEL) --derivative --output $(DEEP_CASES_DIR)/deep \
	    --compare tests/cases/deep

# The derivative's cases without the capacity register, at either
# capacity, for the runs below that must fail
$(DEEP_CASES_DIR)/capacity%/done: model/dfc_model.py model/generate_cases.py
	rm -rf $(@D)
	$(GENERATE_CASES) --capacity $* --derivative --output $(@D)
	touch $@

# ----------------------------------------------------------------------
# Case bench
# ----------------------------------------------------------------------

# The locked testbench with its case folder taken from +case_root, so
# that a case in any folder runs with the procedure of its name. The copy
# is written here at build time and never kept.
DEEP_CASE_TB     := $(DEEP_CASES_DIR)/bench/dfc_tb.sv
DEEP_CASE_MODELS  = $(SRAM_NAMES:%=$(DEEP_CASES_DIR)/models/%.v)
DEEP_CASE_BENCH   = tb/dfc_stream_monitor.sv $(DEEP_CASE_TB) tb_deep/case_probe.sv
DEEP_CASE_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_deep.json"))["files"]))' 2>/dev/null)
FROZEN_CASE_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Every derivative case. A name with a folder runs from that folder, under
# the procedure of its last part.
DEEP_CASE_RUNS ?= workload phases backlog gates wrap config stall deadlock reset_core reset_report \
                  reset_both random banks both_banks/reset_core both_banks/reset_report \
                  full_line/backlog full_line/config

$(DEEP_CASE_TB): tb/dfc_tb.sv tb_deep/case_bench.py
	python3 tb_deep/case_bench.py patch tb/dfc_tb.sv $@

# The kit's SRAM models print every access unless VERBOSE is cleared
$(DEEP_CASES_DIR)/models/%.v: $(KIT_REFERENCE)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# $(call deep_case_runs,SOURCES,CASE ROOT,CASES,DIR)
# Each run's log and wall time stand in DIR, named after the case.
deep_case_runs = rm -rf $(4) && mkdir -p $(4) && \
    for name in $(3); do \
      root=$(2); case $$name in */*) root=$$root$${name%/*}/;; esac; \
      stem=$$(echo $$name | tr / _); start=$$(date +%s.%N); \
      $(call run_simulation,dfc_tb,$(DEEP_CASE_MODELS) $(1) $(DEEP_CASE_BENCH),+case_root=$$root +test=$$(basename $$name),$(4)/$$stem.log); \
      echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(4)/$$stem.time; \
    done

deep-case-bench: deep-sources $(DEEP_CASE_TB) $(DEEP_CASE_MODELS)
	$(call deep_case_runs,$(DEEP_CASE_RTL),tests/cases/deep/,$(DEEP_CASE_RUNS),$(DEEP_CASES_DIR)/rtl)
	python3 tb_deep/case_bench.py verdict --probe --logs $(DEEP_CASES_DIR)/rtl $(DEEP_CASE_RUNS) \
	    | tee $(DEEP_CASES_DIR)/rtl/verdict.txt
	grep -q '^case bench: all .* as expected' $(DEEP_CASES_DIR)/rtl/verdict.txt

# A gate-level netlist with the kit's cell models, probed at the ports only
NETLIST ?=
deep_case_netlist_dir = $(DEEP_CASES_DIR)/netlist/$(subst /,_,$(basename $(NETLIST)))

deep-case-bench-netlist: $(DEEP_CASE_TB) $(DEEP_CASE_MODELS)
	@test -n "$(NETLIST)" || { echo "deep-case-bench-netlist: give NETLIST=path"; exit 1; }
	test -f $(NETLIST)
	$(call deep_case_runs,-D CASE_PORTS_ONLY $(NETLIST),tests/cases/deep/,$(DEEP_CASE_RUNS),$(deep_case_netlist_dir))
	python3 tb_deep/case_bench.py verdict --logs $(deep_case_netlist_dir) $(DEEP_CASE_RUNS) \
	    | tee $(deep_case_netlist_dir)/verdict.txt
	grep -q '^case bench: all .* as expected' $(deep_case_netlist_dir)/verdict.txt

# The capacity must show in the results of the cases that fill the delay
# line: written for 512 entries they fail on the derivative, and written
# for 1,024 they fail on the frozen RTL. The block's own stall and deadlock
# cases pass on both, because their expected words do not depend on the
# capacity, and are run here to show it.
DEEP_CASE_FAULT_DIR := $(DEEP_CASES_DIR)/faults
DEEP_CASE_FAULTS    ?= banks

check-deep-case-bench-fault: deep-sources $(DEEP_CASE_TB) $(DEEP_CASE_MODELS) \
    $(DEEP_CASES_DIR)/capacity512/done $(DEEP_CASES_DIR)/capacity1024/done
	$(call deep_case_runs,-D CASE_PORTS_ONLY $(DEEP_CASE_RTL),$(DEEP_CASES_DIR)/capacity512/,$(DEEP_CASE_FAULTS),$(DEEP_CASE_FAULT_DIR)/derivative)
	python3 tb_deep/case_bench.py verdict --expect fail --logs $(DEEP_CASE_FAULT_DIR)/derivative $(DEEP_CASE_FAULTS)
	$(call deep_case_runs,-D CASE_PORTS_ONLY $(FROZEN_CASE_RTL),$(DEEP_CASES_DIR)/capacity1024/,$(DEEP_CASE_FAULTS),$(DEEP_CASE_FAULT_DIR)/frozen)
	python3 tb_deep/case_bench.py verdict --expect fail --logs $(DEEP_CASE_FAULT_DIR)/frozen $(DEEP_CASE_FAULTS)
	$(call deep_case_runs,-D CASE_PORTS_ONLY $(DEEP_CASE_RTL),tests/cases/,stall deadlock,$(DEEP_CASE_FAULT_DIR)/block_cases)
	python3 tb_deep/case_bench.py verdict --logs $(DEEP_CASE_FAULT_DIR)/block_cases stall deadlock
	@echo "check-deep-case-bench-fault: $(DEEP_CASE_FAULTS) fail on the other capacity in both directions"
