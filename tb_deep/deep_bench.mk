# ----------------------------------------------------------------------
# deep_bench.mk
# Own benches of the derivative with the 1,024-entry delay line
# ----------------------------------------------------------------------

DEEP_BENCH_DIR ?= build/deep_bench

# The derivative's RTL is the file list of design_deep.json, which names
# rtl/deep for every changed module. Every target below fails if it names
# none.
DEEP_BENCH_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_deep.json"))["files"]))' 2>/dev/null)
DEEP_FROZEN_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DEEP_FROZEN_COPY  = $(DEEP_BENCH_DIR)/frozen
DEEP_SRAM_MODELS  = tb_lp/sram_models.sv

.PHONY: deep-benches deep-lockstep deep-lockstep-long deep-duty deep-duty-case deep-bench-sources \
        check-deep-lockstep-fault check-deep-clock-fault check-deep-occupancy-fault check-deep-duty-fault

deep-benches: deep-lockstep deep-duty check-deep-lockstep-fault check-deep-clock-fault \
              check-deep-occupancy-fault check-deep-duty-fault

deep-bench-sources:
	@test -n "$(filter rtl/deep/%,$(DEEP_BENCH_RTL))" \
	  || { echo "FAIL deep benches: the derivative's file list names no rtl/deep file"; exit 1; }
	@test -n "$(DEEP_FROZEN_RTL)" || { echo "FAIL deep benches: design.json lists no file"; exit 1; }

# ----------------------------------------------------------------------
# Lock-step comparison
# ----------------------------------------------------------------------

# Frozen and derivative RTL in one simulation on the same stimulus, every
# output compared in every cycle of its clock, with the readback of the
# delay-line length (register index 8) the only word that differs. The
# traffic keeps the frozen copy's delay line below 512 entries, and
# reaching 512 fails the run. All 20 SRAM port clocks of the derivative
# are checked against their chip selects and resets in every cycle (CLOCK
# lines), and the derivative's pointers must cross both bank boundaries
# and both banks serve payload reads (BANKS lines). The frozen copy has
# every module renamed and is written at build time.
DEEP_LOCKSTEP_SEEDS       ?= 1 2 3
DEEP_LOCKSTEP_CYCLES      ?= 600000
DEEP_LOCKSTEP_RESETS      ?= 12
DEEP_LOCKSTEP_LONG_SEEDS  ?= 21 22 23 24 25 26
DEEP_LOCKSTEP_LONG_CYCLES ?= 4000000
DEEP_LOCKSTEP_LONG_RESETS ?= 60
DEEP_LOCKSTEP_SOURCES      = tb_lp/sram_port_clock.sv tb_deep/lockstep_deep_tb.sv

$(DEEP_FROZEN_COPY)/files.f: design.json $(DEEP_FROZEN_RTL) tb_lp/rename_frozen.py
	rm -rf $(DEEP_FROZEN_COPY)
	python3 tb_lp/rename_frozen.py design.json $(DEEP_FROZEN_COPY)

# $(call deep_lockstep_runs,DERIVATIVE SOURCES,SEEDS,CYCLES,DIR,RESETS,MORE PLUSARGS)
deep_lockstep_runs = mkdir -p $(4) && failed=0 && \
    for seed in $(2); do \
      rm -f $(4)/seed$$seed.log; \
      $(call run_simulation,lockstep_deep_tb,$(DEEP_SRAM_MODELS) $(1) -f $(DEEP_FROZEN_COPY)/files.f $(DEEP_LOCKSTEP_SOURCES),+seed=$$seed +cycles=$(3) +resets=$(5) $(6),$(4)/seed$$seed.log); \
      status=$$?; grep '^CLOCK\|^OCCUPANCY\|^BANKS' $(4)/seed$$seed.log; \
      grep '^MISS\|^LOCKSTEP\|^ERROR\|^Error\|error:' $(4)/seed$$seed.log | head -12; \
      [ $$status -eq 0 ] && tail -5 $(4)/seed$$seed.log | grep -q '^LOCKSTEP PASS' \
        || { echo "lock-step seed $$seed failed or did not run (exit $$status), see $(4)/seed$$seed.log"; failed=1; }; \
    done; [ $$failed -eq 0 ]

deep-lockstep: deep-bench-sources $(DEEP_FROZEN_COPY)/files.f
	$(call deep_lockstep_runs,$(DEEP_BENCH_RTL),$(DEEP_LOCKSTEP_SEEDS),$(DEEP_LOCKSTEP_CYCLES),$(DEEP_BENCH_DIR)/lockstep,$(DEEP_LOCKSTEP_RESETS))
	@echo "deep-lockstep: the derivative matches the frozen RTL below 512 entries at every output, across both bank boundaries, and clocks its 20 SRAM ports only for their accesses, seeds $(DEEP_LOCKSTEP_SEEDS)"

deep-lockstep-long: deep-bench-sources $(DEEP_FROZEN_COPY)/files.f
	$(call deep_lockstep_runs,$(DEEP_BENCH_RTL),$(DEEP_LOCKSTEP_LONG_SEEDS),$(DEEP_LOCKSTEP_LONG_CYCLES),$(DEEP_BENCH_DIR)/lockstep_long,$(DEEP_LOCKSTEP_LONG_RESETS))
	@echo "deep-lockstep-long: the derivative matches the frozen RTL below 512 entries at every output, across both bank boundaries, and clocks its 20 SRAM ports only for their accesses, seeds $(DEEP_LOCKSTEP_LONG_SEEDS)"

# ----------------------------------------------------------------------
# SRAM port clock duty
# ----------------------------------------------------------------------

# The block testbench's workload on the derivative, with a counter on all
# 20 SRAM ports. A clocked cycle without an access is allowed up to
# DEEP_DUTY_ALLOWANCE times per port, and an access with the clock stopped
# never. The testbench reads its case from tests/cases/NAME under the
# folder that it runs in, so each run gets a folder of its own in which
# tests/cases/workload is the derivative's workload case.
DEEP_DUTY_ALLOWANCE ?= 0
DEEP_DUTY_PERIOD_NS ?= 12.5
DEEP_DUTY_CASE      ?= tests/cases/deep/workload
DEEP_DUTY_DIR        = $(DEEP_BENCH_DIR)/duty
DEEP_DUTY_RECORD    ?= $(DEEP_BENCH_DIR)/records/duty.txt
DEEP_DUTY_SOURCES    = tb/dfc_stream_monitor.sv tb/dfc_tb.sv tb_lp/duty_monitor.sv tb_deep/duty_monitor_deep.sv

deep-duty-case:
	@test -s $(DEEP_DUTY_CASE)/expected.hex \
	  || { echo "FAIL deep duty: no workload case of the derivative in $(DEEP_DUTY_CASE)"; exit 1; }

# $(call deep_duty_run,DERIVATIVE SOURCES,DIR)
deep_duty_run = rm -rf $(2) && mkdir -p $(2)/tests/cases && ln -s $(abspath $(DEEP_DUTY_CASE)) $(2)/tests/cases/workload && \
    { (cd $(2) && $(call run_simulation,duty_monitor_deep,$(abspath $(DEEP_SRAM_MODELS) $(1) $(DEEP_DUTY_SOURCES)),+test=workload +period_ns=$(DEEP_DUTY_PERIOD_NS) +duty_allowance=$(DEEP_DUTY_ALLOWANCE) +duty_report=duty.txt,duty.log)); \
      status=$$?; grep '^BENCH\|^FIGURE\|^DUTY' $(2)/duty.log; grep '^ERROR\|^MISS\|error:' $(2)/duty.log | head -5; \
      [ $$status -eq 0 ] && grep -q '^DUTY PASS' $(2)/duty.log && grep -q '^BENCH PASS' $(2)/duty.log \
        && test -s $(2)/duty.txt; }

deep-duty: deep-bench-sources deep-duty-case
	$(call deep_duty_run,$(DEEP_BENCH_RTL),$(DEEP_DUTY_DIR)) \
	  || { echo "deep-duty: failed or did not run, see $(DEEP_DUTY_DIR)/duty.log"; exit 1; }
	cat $(DEEP_DUTY_DIR)/duty.txt
	mkdir -p $(dir $(DEEP_DUTY_RECORD))
	cp $(DEEP_DUTY_DIR)/duty.txt $(DEEP_DUTY_RECORD)
	@echo "deep-duty: all 20 SRAM ports clocked only for their accesses; table in $(DEEP_DUTY_RECORD)"

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Each fault is a patch on a copy of the derivative's RTL, run on the
# first seed of the short lock-step run or on the duty bench, and each
# must fail for its own reason: the first MISS line of a lock-step run
# must be the fault's own finding, so that a derivative that already
# differs cannot pass the check. The line that shows it is printed.
DEEP_FAULT_DIR  = $(DEEP_BENCH_DIR)/faults
DEEP_FAULT_SEED = $(firstword $(DEEP_LOCKSTEP_SEEDS))

# $(call deep_fault_source,RUN NAME,PATCH NAME) and $(call deep_fault_rtl,RUN NAME)
deep_fault_source = rm -rf $(DEEP_FAULT_DIR)/$(1) && mkdir -p $(DEEP_FAULT_DIR)/$(1)/source && \
    cp --parents $(DEEP_BENCH_RTL) $(DEEP_FAULT_DIR)/$(1)/source && \
    patch -p1 -d $(DEEP_FAULT_DIR)/$(1)/source < tests/cases/deep_faults/$(2).patch
deep_fault_rtl = $(addprefix $(DEEP_FAULT_DIR)/$(1)/source/,$(DEEP_BENCH_RTL))

# $(call deep_lockstep_fault,CHECK,RUN NAME,SOURCES,MORE PLUSARGS,FIRST MISS)
deep_lockstep_fault = \
    if $(call deep_lockstep_runs,$(3),$(DEEP_FAULT_SEED),$(DEEP_LOCKSTEP_CYCLES),$(DEEP_FAULT_DIR)/$(2),$(DEEP_LOCKSTEP_RESETS),$(4)); then \
      echo "$(1): the $(2) fault passed"; exit 1; fi && \
    grep -q '^LOCKSTEP FAIL' $(DEEP_FAULT_DIR)/$(2)/seed$(DEEP_FAULT_SEED).log \
    && grep -m 1 '^MISS' $(DEEP_FAULT_DIR)/$(2)/seed$(DEEP_FAULT_SEED).log | grep -E '$(5)' \
      | sed 's/^/$(1): $(2) found by: /' | grep . \
      || { echo "$(1): the $(2) run did not fail first on '$(5)'"; exit 1; }

# Two faults in the bank select that only the outputs can show. Payload
# reads go to the bank of the write pointer, so a winner in the other
# bank reads a macro that was not selected and its result is unknown.
# Bank 1's key reads are selected by entry bit 8, so the read-ahead
# captures unknown keys for the bank 1 entries with bit 8 low, and the
# head decisions go wrong.
check-deep-lockstep-fault: deep-bench-sources $(DEEP_FROZEN_COPY)/files.f
	$(call deep_fault_source,payload_bank,payload_bank)
	$(call deep_lockstep_fault,$@,payload_bank,$(call deep_fault_rtl,payload_bank),,^MISS [0-9.]* ns mismatch: result_data is [0-9a-fxXzZ]*[xX])
	$(call deep_fault_source,key_read_bank,key_read_bank)
	$(call deep_lockstep_fault,$@,key_read_bank,$(call deep_fault_rtl,key_read_bank),,^MISS [0-9.]* ns (mismatch|unknown): (normal_ready|oblique_ready|result_valid|result_data) )
	@echo "$@: both faults in the bank select were found"

# Bank 1's key write port clocked on every write, so also while bank 0 is
# written, which no output shows.
check-deep-clock-fault: deep-bench-sources $(DEEP_FROZEN_COPY)/files.f
	$(call deep_fault_source,other_bank_clock,other_bank_clock)
	$(call deep_lockstep_fault,$@,other_bank_clock,$(call deep_fault_rtl,other_bank_clock),,^MISS [0-9.]* ns sram clock: u_align.u_bank\[1\].u_delay_key port 0: clocked without an access$$)
	grep -q '^CLOCK FAIL u_align.u_bank\[1\].u_delay_key port 0:' $(DEEP_FAULT_DIR)/other_bank_clock/seed$(DEEP_FAULT_SEED).log
	grep -q '^LOCKSTEP FAIL 0 mismatches, 0 unknown outputs, 1 other failures' $(DEEP_FAULT_DIR)/other_bank_clock/seed$(DEEP_FAULT_SEED).log \
	  || { echo "$@: an output differed, or another check failed"; exit 1; }
	@echo "$@: the port clocked while the other bank is written was found"

# The derivative unchanged, with the traffic let past 512 entries. The
# guard must stop the run when the frozen copy's delay line fills, ahead
# of any output that differs.
check-deep-occupancy-fault: deep-bench-sources $(DEEP_FROZEN_COPY)/files.f
	$(call deep_lockstep_fault,$@,occupancy,$(DEEP_BENCH_RTL),+occupancy_limit=2048,^MISS [0-9.]* ns occupancy: )
	grep -q '^OCCUPANCY FAIL' $(DEEP_FAULT_DIR)/occupancy/seed$(DEEP_FAULT_SEED).log
	@echo "$@: the guard stopped the traffic let past 512 entries"

# The clock fault above on the duty bench, which must fail on that port
# while the testbench passes.
check-deep-duty-fault: deep-bench-sources deep-duty-case
	$(call deep_fault_source,duty_other_bank_clock,other_bank_clock)
	if $(call deep_duty_run,$(call deep_fault_rtl,duty_other_bank_clock),$(DEEP_FAULT_DIR)/duty_other_bank_clock/run); then \
	  echo "$@: the other_bank_clock fault passed"; exit 1; fi
	grep -m 1 '^DUTY u_bank\[1\].u_delay_key port 0: [0-9]* cycles clocked without an access' \
	  $(DEEP_FAULT_DIR)/duty_other_bank_clock/run/duty.log | sed 's/^/$@: other_bank_clock found by: /' | grep . \
	  && grep -q '^DUTY FAIL' $(DEEP_FAULT_DIR)/duty_other_bank_clock/run/duty.log \
	  || { echo "$@: the other_bank_clock run did not report its port"; exit 1; }
	grep -q '^BENCH PASS' $(DEEP_FAULT_DIR)/duty_other_bank_clock/run/duty.log \
	  || { echo "$@: the testbench failed too, so the run says nothing of the duty check"; exit 1; }
