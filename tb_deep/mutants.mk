# ----------------------------------------------------------------------
# mutants.mk
# Surviving mutants of the derivative planted as patches
# ----------------------------------------------------------------------

# Each patch in tests/cases/deep_mutants stands for one mutant that the
# sign-off bench did not catch. It is applied to a copy of the
# derivative's RTL, and the bench named for it below must fail on the
# finding that the mutant causes, while the clean RTL passes the same
# run. A patch that no longer applies exactly fails the check.
DEEP_MUTANTS_DIR     ?= build/deep_mutants
DEEP_MUTANT_PATCHES  ?= tests/cases/deep_mutants
DEEP_MUTANT_THREADS  ?= 4
DEEP_MUTANT_SEED     ?= 1
DEEP_MUTANT_CASE_DIR := $(DEEP_MUTANTS_DIR)/cases

DEEP_MUTANT_FROZEN  = $(DEEP_MUTANTS_DIR)/frozen
DEEP_MUTANT_TB      = $(DEEP_MUTANT_CASE_DIR)/bench/dfc_tb.sv
DEEP_MUTANT_MODELS  = $(SRAM_NAMES:%=$(DEEP_MUTANT_CASE_DIR)/models/%.v)
DEEP_MUTANT_FINDING = python3 tb_deep/mutant_findings.py

# The derivative cases that fill the delay line, with the taken entries
# that each must reach on the clean RTL, so that a case which no longer
# fills the line fails here rather than letting a mutant pass unseen
DEEP_MUTANT_CASES                       := full_line/backlog full_line/config
DEEP_MUTANT_CASE_PEAK_full_line/backlog := 1012
DEEP_MUTANT_CASE_PEAK_full_line/config  := 1024

.PHONY: check-deep-mutants check-deep-mutants-fault deep-mutant-benches

# The lock-step and case bench macros read these, so the runs here keep
# their frozen copy, testbench copy and models in this folder
check-deep-mutants check-deep-mutants-fault deep-mutant-benches: DEEP_FROZEN_COPY = $(DEEP_MUTANT_FROZEN)
check-deep-mutants check-deep-mutants-fault deep-mutant-benches: DEEP_CASE_TB     = $(DEEP_MUTANT_TB)
check-deep-mutants check-deep-mutants-fault deep-mutant-benches: DEEP_CASES_DIR   = $(DEEP_MUTANT_CASE_DIR)
check-deep-mutants check-deep-mutants-fault deep-mutant-benches: CHECK_THREADS    = $(DEEP_MUTANT_THREADS)

deep-mutant-benches: deep-bench-sources $(DEEP_MUTANT_FROZEN)/files.f $(DEEP_MUTANT_TB) $(DEEP_MUTANT_MODELS)

$(DEEP_MUTANT_FROZEN)/files.f: design.json $(DEEP_FROZEN_RTL) tb_lp/rename_frozen.py
	rm -rf $(@D)
	python3 tb_lp/rename_frozen.py design.json $(@D)

$(DEEP_MUTANT_TB): tb/dfc_tb.sv tb_deep/case_bench.py
	python3 tb_deep/case_bench.py patch tb/dfc_tb.sv $@

$(DEEP_MUTANT_CASE_DIR)/models/%.v: $(KIT_REFERENCE)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# $(call deep_mutant_time,DIR) writes the wall time since $$start
deep_mutant_time = echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(1)/wall.time

# $(call deep_mutant_source,NAME,PATCH) copies the RTL into NAME/source
# and applies PATCH with no fuzz
deep_mutant_source = rm -rf $(DEEP_MUTANTS_DIR)/$(1) && mkdir -p $(DEEP_MUTANTS_DIR)/$(1)/source && \
    cp --parents $(DEEP_BENCH_RTL) $(DEEP_MUTANTS_DIR)/$(1)/source && \
    { patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(DEEP_MUTANTS_DIR)/$(1)/source \
        < $(2) > $(DEEP_MUTANTS_DIR)/$(1)/patch.log 2>&1 \
      || { cat $(DEEP_MUTANTS_DIR)/$(1)/patch.log; \
           echo "check-deep-mutants: $(2) no longer applies to the derivative's RTL"; exit 1; }; }
deep_mutant_rtl = $(addprefix $(DEEP_MUTANTS_DIR)/$(1)/source/,$(DEEP_BENCH_RTL))

# $(call deep_mutant_lockstep,NAME,PATCH,FINDING) runs the first seed of
# the short lock-step run, which must fail with FINDING first
deep_mutant_lockstep = $(call deep_mutant_source,$(1),$(2)) && start=$$(date +%s.%N) && \
    if { $(call deep_lockstep_runs,$(call deep_mutant_rtl,$(1)),$(DEEP_MUTANT_SEED),$(DEEP_LOCKSTEP_CYCLES),$(DEEP_MUTANTS_DIR)/$(1)/lockstep,$(DEEP_LOCKSTEP_RESETS)); } \
        > $(DEEP_MUTANTS_DIR)/$(1)/lockstep.txt 2>&1; then \
      echo "check-deep-mutants: $(1) passed the lock-step run"; exit 1; fi && \
    $(call deep_mutant_time,$(DEEP_MUTANTS_DIR)/$(1)) && \
    { grep -q '^LOCKSTEP FAIL' $(DEEP_MUTANTS_DIR)/$(1)/lockstep/seed$(DEEP_MUTANT_SEED).log \
      || { echo "check-deep-mutants: the lock-step run of $(1) did not run to its verdict"; exit 1; }; } && \
    $(DEEP_MUTANT_FINDING) $(3) $(DEEP_MUTANTS_DIR)/$(1)/lockstep/seed$(DEEP_MUTANT_SEED).log \
      --name "$(1), lock-step seed $(DEEP_MUTANT_SEED), $$(cat $(DEEP_MUTANTS_DIR)/$(1)/wall.time) s"

# $(call deep_mutant_case,NAME,PATCH,CASE) runs one derivative case on the
# case bench, which must fail on a result word after forced releases
deep_mutant_case = $(call deep_mutant_source,$(1),$(2)) && start=$$(date +%s.%N) && \
    $(call deep_case_runs,$(call deep_mutant_rtl,$(1)),tests/cases/deep/,$(3),$(DEEP_MUTANTS_DIR)/$(1)/cases) && \
    $(call deep_mutant_time,$(DEEP_MUTANTS_DIR)/$(1)) && \
    { python3 tb_deep/case_bench.py verdict --expect fail --logs $(DEEP_MUTANTS_DIR)/$(1)/cases $(3) \
        > $(DEEP_MUTANTS_DIR)/$(1)/verdict.txt \
      || { cat $(DEEP_MUTANTS_DIR)/$(1)/verdict.txt; echo "check-deep-mutants: $(1) passed case $(3)"; exit 1; }; } && \
    $(DEEP_MUTANT_FINDING) forced_release $(DEEP_MUTANTS_DIR)/$(1)/cases/$(subst /,_,$(3)).log \
      --name "$(1), case $(3), $$(cat $(DEEP_MUTANTS_DIR)/$(1)/wall.time) s"

# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

# The clean RTL first, on the same lock-step seed and derivative cases.
# Then the four survivors: the report reset synchronizer bypassed and the
# write guard of window bank 3 inverted show on the lock-step run, the
# aged clear of bank 3 and the release inhibit of a normal event behind a
# time mark on the derivative cases that fill the delay line.
check-deep-mutants: deep-mutant-benches
	mkdir -p $(DEEP_MUTANTS_DIR)/clean
	start=$$(date +%s.%N) && \
	  { $(call deep_lockstep_runs,$(DEEP_BENCH_RTL),$(DEEP_MUTANT_SEED),$(DEEP_LOCKSTEP_CYCLES),$(DEEP_MUTANTS_DIR)/clean/lockstep,$(DEEP_LOCKSTEP_RESETS)); } \
	    > $(DEEP_MUTANTS_DIR)/clean/lockstep.txt 2>&1 \
	  || { cat $(DEEP_MUTANTS_DIR)/clean/lockstep.txt; echo "check-deep-mutants: the clean RTL failed the lock-step run"; exit 1; }; \
	  $(call deep_mutant_time,$(DEEP_MUTANTS_DIR)/clean) && \
	  echo "clean RTL, lock-step seed $(DEEP_MUTANT_SEED), $$(cat $(DEEP_MUTANTS_DIR)/clean/wall.time) s: $$(grep -o '^LOCKSTEP PASS seed [0-9]*' $(DEEP_MUTANTS_DIR)/clean/lockstep/seed$(DEEP_MUTANT_SEED).log)"
	$(call deep_case_runs,$(DEEP_BENCH_RTL),tests/cases/deep/,$(DEEP_MUTANT_CASES),$(DEEP_MUTANTS_DIR)/clean/cases)
	$(foreach name,$(DEEP_MUTANT_CASES),$(DEEP_MUTANT_FINDING) clean_case $(DEEP_MUTANTS_DIR)/clean/cases/$(subst /,_,$(name)).log \
	  --peak $(DEEP_MUTANT_CASE_PEAK_$(name)) --name "clean RTL, case $(name), $$(cat $(DEEP_MUTANTS_DIR)/clean/cases/$(subst /,_,$(name)).time) s" && ) true
	$(call deep_mutant_lockstep,report_reset_bypass,$(DEEP_MUTANT_PATCHES)/report_reset_bypass.patch,reset_output)
	$(call deep_mutant_lockstep,written_previous_bank3,$(DEEP_MUTANT_PATCHES)/written_previous_bank3.patch,partner_changed)
	$(call deep_mutant_case,aged_clear_bank3,$(DEEP_MUTANT_PATCHES)/aged_clear_bank3.patch,full_line/backlog)
	$(call deep_mutant_case,release_inhibit_next,$(DEEP_MUTANT_PATCHES)/release_inhibit_next.patch,full_line/config)
	@echo "check-deep-mutants: all 4 planted mutants fail their benches on their own findings, and the clean RTL passes them"

# The check must fail on a patch whose context has moved, and on a patch
# that applies but changes nothing, here the bypass select rewritten to
# its own port with other spacing.
DEEP_MUTANT_FAULT_DIR = $(DEEP_MUTANTS_DIR)/faults

check-deep-mutants-fault: deep-mutant-benches
	rm -rf $(DEEP_MUTANT_FAULT_DIR) && mkdir -p $(DEEP_MUTANT_FAULT_DIR)
	sed -e 's/^ \(    .reset_in_n  (report_rst_n),\)$$/ \1 \/\/ moved/' $(DEEP_MUTANT_PATCHES)/report_reset_bypass.patch \
	  > $(DEEP_MUTANT_FAULT_DIR)/stale.patch
	sed -e "s/^+    .test_mode   (1'b1),$$/+    .test_mode   (test_mode ),/" $(DEEP_MUTANT_PATCHES)/report_reset_bypass.patch \
	  > $(DEEP_MUTANT_FAULT_DIR)/harmless.patch
	! cmp -s $(DEEP_MUTANT_FAULT_DIR)/stale.patch $(DEEP_MUTANT_PATCHES)/report_reset_bypass.patch
	! cmp -s $(DEEP_MUTANT_FAULT_DIR)/harmless.patch $(DEEP_MUTANT_PATCHES)/report_reset_bypass.patch
	if ( $(call deep_mutant_source,faults/stale,$(DEEP_MUTANT_FAULT_DIR)/stale.patch) ) > $(DEEP_MUTANT_FAULT_DIR)/stale.log 2>&1; then \
	  echo "$@: the stale patch applied"; exit 1; fi
	grep 'no longer applies' $(DEEP_MUTANT_FAULT_DIR)/stale.log | sed 's/^/$@: stale patch: /'
	if ( $(call deep_mutant_lockstep,faults/harmless,$(DEEP_MUTANT_FAULT_DIR)/harmless.patch,reset_output) ) > $(DEEP_MUTANT_FAULT_DIR)/harmless.log 2>&1; then \
	  echo "$@: the harmless patch was judged a finding"; exit 1; fi
	grep 'passed the lock-step run' $(DEEP_MUTANT_FAULT_DIR)/harmless.log | sed 's/^/$@: harmless patch: /'
	@echo "$@: a patch that no longer applies and one that changes nothing both fail the check"
