# ----------------------------------------------------------------------
# rev2.mk
# Revision 2 of the function on a patched copy
# ----------------------------------------------------------------------

# The frozen RTL, testbench, model and interface specification stay as
# they are. Revision 2 is the patches in eco/rev2, applied to a copy in
# build/rev2, where the revised model writes its own cases.
REV2_DIR     := build/rev2
REV2_PATCHES := eco/rev2/rtl.patch eco/rev2/model.patch eco/rev2/tb.patch eco/rev2/interface.patch
REV2_RTL_FROZEN := $(sort $(wildcard rtl/*.sv))
REV2_FROZEN  := $(REV2_RTL_FROZEN) tb/dfc_stream_monitor.sv tb/dfc_tb.sv \
                $(sort $(wildcard model/*.py)) doc/interface.rst
REV2_STAMP   := $(REV2_DIR)/copy.done

# Sources in the order of design.json for the simulator, and in the
# Makefile's order for synthesis
REV2_BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REV2_RTL     := $(addprefix $(REV2_DIR)/,$(REV2_BENCH_RTL))
REV2_SYNTH_RTL := $(addprefix $(REV2_DIR)/,$(REV2_RTL_FROZEN))
REV2_TB      := $(REV2_DIR)/tb/dfc_stream_monitor.sv $(REV2_DIR)/tb/dfc_tb.sv
REV2_TESTS   := $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')

# Gate-level runs take every case too, about 40 s in all
REV2_GATE_TESTS ?= $(REV2_TESTS)
REV2_BASE_NETLIST ?= build/dfc_compact/final/dfc.v
REV2_BASE_SYNTH   ?= build/dfc_compact/synth/dfc.v
REV2_SYNTH_BUILD  ?= build/dfc_compact_eco
REV2_SYNTH_THREADS ?= 4

# The register inputs that revision 2 changes: the class bit of the
# classification word, and the two identity bits that differ between
# 0xDFC1 and 0xDFC2 where the register read data is captured
REV2_CHANGED_CONES := 'u_ensemble\.result_word\[29\]' 'u_ingress\.readback_data\[0\]' 'u_ingress\.readback_data\[1\]'

.PHONY: rev2 rev2-bench rev2-bench-frozen rev2-gatesim rev2-gatesim-base rev2-synth

# ----------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------

rev2: $(REV2_STAMP)

$(REV2_STAMP): $(REV2_PATCHES) $(REV2_FROZEN) eco/rev2/case_changes.py
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $(REV2_DIR)/model $(REV2_DIR)/doc $(REV2_DIR)/tests
	mkdir -p $(REV2_DIR)
	cp --parents $(REV2_FROZEN) $(REV2_DIR)
	for patch in $(REV2_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(REV2_DIR) < $$patch || exit 1; \
	done
	python3 $(REV2_DIR)/model/test_model.py > $(REV2_DIR)/model_test.log 2>&1 || { cat $(REV2_DIR)/model_test.log; exit 1; }
	python3 $(REV2_DIR)/model/generate_cases.py > $(REV2_DIR)/cases.log
	python3 eco/rev2/case_changes.py tests/cases $(REV2_DIR)/tests/cases | tee $(REV2_DIR)/case_changes.txt
	grep -q '^case changes: .* only by revision 2' $(REV2_DIR)/case_changes.txt
	touch $@

# The kit's SRAM models print every access unless VERBOSE is cleared
REV2_SRAM_MODELS = $(SRAM_NAMES:%=$(REV2_DIR)/models/%.v)

$(REV2_DIR)/models/%.v: $(KIT_REFERENCE)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# ----------------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------------

# $(call rev2_runs,SOURCES,TESTS,DIR,EXPECTATION)
# Every test runs, and the verdict reads all the logs. EXPECTATION is
# pass, or revision1 for a block that must fail at the revision 2 items
# alone.
rev2_runs = rm -rf $(3) && mkdir -p $(3) && \
    for test in $(2); do \
      $(call run_simulation,dfc_tb,$(REV2_SRAM_MODELS) $(1) $(REV2_TB),+test=$$test,$(3)/$$test.log); \
      echo $$? > $(3)/$$test.status; \
    done; \
    python3 eco/rev2/bench_verdict.py --expect $(4) --logs $(3) $(2) | tee $(3)/verdict.txt; \
    grep -q '^bench verdict: as expected' $(3)/verdict.txt

rev2-bench: $(REV2_STAMP) $(REV2_SRAM_MODELS)
	$(call rev2_runs,$(REV2_RTL),$(REV2_TESTS),$(REV2_DIR)/bench,pass)

rev2-bench-frozen: $(REV2_STAMP) $(REV2_SRAM_MODELS)
	$(call rev2_runs,$(REV2_BENCH_RTL),$(REV2_TESTS),$(REV2_DIR)/bench_frozen,revision1)

# A gate-level netlist with the kit's cell models: the netlist of the
# ECO must pass, the base netlist must fail at the revision 2 items alone
NETLIST ?=
rev2_gate_dir = $(REV2_DIR)/gatesim/$(subst /,_,$(basename $(1)))

rev2-gatesim: $(REV2_STAMP) $(REV2_SRAM_MODELS)
	@test -n "$(NETLIST)" || { echo "rev2-gatesim: give NETLIST=path"; exit 1; }
	test -f $(NETLIST)
	$(call rev2_runs,$(NETLIST),$(REV2_GATE_TESTS),$(call rev2_gate_dir,$(NETLIST)),pass)

rev2-gatesim-base: $(REV2_STAMP) $(REV2_SRAM_MODELS)
	test -f $(REV2_BASE_NETLIST)
	$(call rev2_runs,$(REV2_BASE_NETLIST),$(REV2_GATE_TESTS),$(call rev2_gate_dir,$(REV2_BASE_NETLIST)),revision1)

# ----------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------

# The derivative's own synthesis on the patched sources, then the
# registers, macro pins and outputs whose input cones differ from the base
# netlist. The updated kit is shared with the derivative's build, so it
# must stand checked already and is not rebuilt here. The SRAM views go to
# a kit folder of the copy.
rev2-synth: COMPACT_BUILD = $(REV2_SYNTH_BUILD)
rev2-synth: $(REV2_STAMP)
	test -f $(ECO_KIT_CHECK)
	test -f $(REV2_BASE_SYNTH)
	$(MAKE) --no-print-directory synth $(COMPACT_SETTINGS) \
	    KIT=$(REV2_DIR)/kit RTL="$(REV2_SYNTH_RTL)" THREADS=$(REV2_SYNTH_THREADS)
	python3 eco/rev2/cone_diff.py --jobs $(REV2_SYNTH_THREADS) \
	    $(addprefix --liberty ,$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) $(SRAM_NAMES:%=$(REV2_DIR)/kit/%.lib)) \
	    --base $(REV2_BASE_SYNTH) --revised $(REV2_SYNTH_BUILD)/synth/$(BLOCK).v \
	    $(addprefix --expect ,$(REV2_CHANGED_CONES)) > $(REV2_DIR)/cone_diff.txt; \
	    status=$$?; grep -v '^    cell' $(REV2_DIR)/cone_diff.txt; exit $$status

# ----------------------------------------------------------------------
# Sign-off of the patched copy, for CI
# ----------------------------------------------------------------------

# The lock, design and bench groups of the ECO's configuration, which need
# only the patched copy and no layout
.PHONY: check-compact-eco-bench
check-compact-eco-bench: $(REV2_STAMP)
	signoff run signoff/dfc_compact_eco.toml --only lock,design,bench -j $(CHECK_THREADS) \
	    --out $(CHECKS_DIR)/compact_eco/bench
