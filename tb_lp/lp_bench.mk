# ----------------------------------------------------------------------
# lp_bench.mk
# Own benches of the low-power revision
# ----------------------------------------------------------------------

LP_BENCH_DIR ?= build/tb_lp

# The revision's RTL is the file list of design_lp.json, which names rtl/lp
# for every changed module. Every target below fails if it names none.
LP_BENCH_RTL  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')
LP_FROZEN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LP_SRAM_MODELS = tb_lp/sram_models.sv
LP_FROZEN_COPY = $(LP_BENCH_DIR)/frozen

.PHONY: lp-benches lp-lockstep lp-lockstep-long lp-duty check-lp-lockstep-fault check-lp-duty-fault \
        check-lp-reset-fault lp-bench-sources

lp-benches: lp-lockstep lp-duty check-lp-lockstep-fault check-lp-duty-fault check-lp-reset-fault

lp-bench-sources:
	@test -n "$(filter rtl/lp/%,$(LP_BENCH_RTL))" \
	  || { echo "FAIL lp benches: the revision's file list names no rtl/lp file"; exit 1; }
	@test -n "$(LP_FROZEN_RTL)" || { echo "FAIL lp benches: design.json lists no file"; exit 1; }

# ----------------------------------------------------------------------
# Lock-step comparison
# ----------------------------------------------------------------------

# Frozen and revised RTL in one simulation on the same stimulus, every
# output compared in every cycle of its clock. Every SRAM port clock of the
# revision is checked against its chip select and its reset in every
# cycle, through every reset, and the accesses in the first cycles after
# each port's reset released are counted by kind of reset (CLOCK lines).
# The frozen copy has every module renamed and is written at build time.
# lp-lockstep takes one to two minutes and lp-lockstep-long about 13
# minutes on 4 threads.
LP_LOCKSTEP_SEEDS       ?= 1 2 3
LP_LOCKSTEP_CYCLES      ?= 600000
LP_LOCKSTEP_LONG_SEEDS  ?= 11 12 13 14 15 16
LP_LOCKSTEP_LONG_CYCLES ?= 3500000
LP_LOCKSTEP_RESETS      ?= 12
LP_LOCKSTEP_LONG_RESETS ?= 60

$(LP_FROZEN_COPY)/files.f: design.json $(LP_FROZEN_RTL) tb_lp/rename_frozen.py
	rm -rf $(LP_FROZEN_COPY)
	python3 tb_lp/rename_frozen.py design.json $(LP_FROZEN_COPY)

LP_LOCKSTEP_SOURCES = tb_lp/sram_port_clock.sv tb_lp/lockstep_tb.sv

# $(call lockstep_runs,REVISION SOURCES,SEEDS,CYCLES,DIR,RESETS)
lockstep_runs = mkdir -p $(4) && failed=0 && \
    for seed in $(2); do \
      rm -f $(4)/seed$$seed.log; \
      $(call run_simulation,lockstep_tb,$(LP_SRAM_MODELS) $(1) -f $(LP_FROZEN_COPY)/files.f $(LP_LOCKSTEP_SOURCES),+seed=$$seed +cycles=$(3) +resets=$(5),$(4)/seed$$seed.log); \
      status=$$?; grep '^CLOCK' $(4)/seed$$seed.log; \
      grep '^MISS\|^LOCKSTEP\|^ERROR\|^Error\|error:' $(4)/seed$$seed.log | head -12; \
      [ $$status -eq 0 ] && tail -5 $(4)/seed$$seed.log | grep -q '^LOCKSTEP PASS' \
        || { echo "lock-step seed $$seed failed or did not run (exit $$status), see $(4)/seed$$seed.log"; failed=1; }; \
    done; [ $$failed -eq 0 ]

lp-lockstep: lp-bench-sources $(LP_FROZEN_COPY)/files.f
	$(call lockstep_runs,$(LP_BENCH_RTL),$(LP_LOCKSTEP_SEEDS),$(LP_LOCKSTEP_CYCLES),$(LP_BENCH_DIR)/lockstep,$(LP_LOCKSTEP_RESETS))
	@echo "lp-lockstep: the revision matches the frozen RTL at every output and clocks its SRAM ports only for their accesses, seeds $(LP_LOCKSTEP_SEEDS)"

lp-lockstep-long: lp-bench-sources $(LP_FROZEN_COPY)/files.f
	$(call lockstep_runs,$(LP_BENCH_RTL),$(LP_LOCKSTEP_LONG_SEEDS),$(LP_LOCKSTEP_LONG_CYCLES),$(LP_BENCH_DIR)/lockstep_long,$(LP_LOCKSTEP_LONG_RESETS))
	@echo "lp-lockstep-long: the revision matches the frozen RTL at every output and clocks its SRAM ports only for their accesses, seeds $(LP_LOCKSTEP_LONG_SEEDS)"

# Two copies of the revision, each of which must fail at result_data. In
# the first, one node port's gate enable drops in some of its selected
# cycles, so reads are lost. In the second, the FIFO's read side takes a
# spare word from the macro pins instead of its spare register, long after
# the read, which holds with the kit's SRAM model while the port clock is
# stopped but not with the model here.
LP_LOCKSTEP_FAULT_DIR  = $(LP_BENCH_DIR)/lockstep_fault
LP_LOCKSTEP_FAULT_SEED = $(firstword $(LP_LOCKSTEP_SEEDS))

# $(call lockstep_fault,PATCH NAME)
lockstep_fault = mkdir -p $(LP_LOCKSTEP_FAULT_DIR)/$(1)/source && \
    cp --parents $(LP_BENCH_RTL) $(LP_LOCKSTEP_FAULT_DIR)/$(1)/source && \
    patch -p1 -d $(LP_LOCKSTEP_FAULT_DIR)/$(1)/source < tests/cases/lp_faults/$(1).patch && \
    if $(call lockstep_runs,$(addprefix $(LP_LOCKSTEP_FAULT_DIR)/$(1)/source/,$(LP_BENCH_RTL)),$(LP_LOCKSTEP_FAULT_SEED),$(LP_LOCKSTEP_CYCLES),$(LP_LOCKSTEP_FAULT_DIR)/$(1),$(LP_LOCKSTEP_RESETS)); then \
      echo "check-lp-lockstep-fault: the $(1) fault passed"; exit 1; fi && \
    grep -q '^LOCKSTEP FAIL' $(LP_LOCKSTEP_FAULT_DIR)/$(1)/seed$(LP_LOCKSTEP_FAULT_SEED).log \
    && grep -q '^MISS [0-9.]* ns [a-z]*: result_data ' $(LP_LOCKSTEP_FAULT_DIR)/$(1)/seed$(LP_LOCKSTEP_FAULT_SEED).log \
      || { echo "check-lp-lockstep-fault: the $(1) run failed without a lock-step verdict on result_data"; exit 1; }

check-lp-lockstep-fault: lp-bench-sources $(LP_FROZEN_COPY)/files.f
	rm -rf $(LP_LOCKSTEP_FAULT_DIR)
	$(call lockstep_fault,node_read_lost)
	$(call lockstep_fault,held_read_data)
	@echo "check-lp-lockstep-fault: the lost node reads and the spare word taken from the macro were found"

# Two copies of the revision, each of which must fail in the lock-step
# bench's SRAM port clock check, on its own port and for its own reason.
# In the first, the FIFO write port gets no clock for its first access
# after its reset released, which is the earliest access that a reset
# leaves (cycle 1 after a release never has one). In the second, the FIFO
# read port is clocked throughout its reset, which no output shows.
LP_RESET_FAULT_DIR = $(LP_BENCH_DIR)/reset_fault

# $(call reset_fault,PATCH NAME,FINDING)
reset_fault = mkdir -p $(LP_RESET_FAULT_DIR)/$(1)/source && \
    cp --parents $(LP_BENCH_RTL) $(LP_RESET_FAULT_DIR)/$(1)/source && \
    patch -p1 -d $(LP_RESET_FAULT_DIR)/$(1)/source < tests/cases/lp_faults/$(1).patch && \
    if $(call lockstep_runs,$(addprefix $(LP_RESET_FAULT_DIR)/$(1)/source/,$(LP_BENCH_RTL)),$(LP_LOCKSTEP_FAULT_SEED),$(LP_LOCKSTEP_CYCLES),$(LP_RESET_FAULT_DIR)/$(1),$(LP_LOCKSTEP_RESETS)); then \
      echo "check-lp-reset-fault: the $(1) fault passed"; exit 1; fi && \
    grep -q '^MISS [0-9.]* ns sram clock: $(2)$$' $(LP_RESET_FAULT_DIR)/$(1)/seed$(LP_LOCKSTEP_FAULT_SEED).log \
    && grep -q '^CLOCK FAIL ' $(LP_RESET_FAULT_DIR)/$(1)/seed$(LP_LOCKSTEP_FAULT_SEED).log \
    && grep -q '^LOCKSTEP FAIL' $(LP_RESET_FAULT_DIR)/$(1)/seed$(LP_LOCKSTEP_FAULT_SEED).log \
      || { echo "check-lp-reset-fault: the $(1) run did not report '$(2)'"; exit 1; }

check-lp-reset-fault: lp-bench-sources $(LP_FROZEN_COPY)/files.f
	rm -rf $(LP_RESET_FAULT_DIR)
	$(call reset_fault,reset_first_access,u_egress.u_fifo port 0: access with the clock stopped)
	$(call reset_fault,clock_in_reset,u_egress.u_fifo port 1: clock rose with its reset low)
	@echo "check-lp-reset-fault: the first access after a reset without its clock and the clock running in reset were found"

# ----------------------------------------------------------------------
# SRAM port clock duty
# ----------------------------------------------------------------------

# The block testbench's workload on the revision, with a counter on every
# SRAM port. Clocked cycles without an access are allowed up to
# LP_DUTY_ALLOWANCE per port, and an access with the clock stopped never.
LP_DUTY_ALLOWANCE ?= 0
LP_DUTY_PERIOD_NS ?= 12.5
LP_DUTY_DIR        = $(LP_BENCH_DIR)/duty
LP_DUTY_RECORD    ?= $(LP_BENCH_DIR)/records/duty.txt
LP_DUTY_SOURCES    = tb/dfc_stream_monitor.sv tb/dfc_tb.sv tb_lp/duty_monitor.sv

# $(call duty_run,REVISION SOURCES,DIR)
duty_run = mkdir -p $(2) && rm -f $(2)/duty.txt $(2)/duty.log && \
    { $(call run_simulation,duty_monitor,$(LP_SRAM_MODELS) $(1) $(LP_DUTY_SOURCES),+test=workload +period_ns=$(LP_DUTY_PERIOD_NS) +duty_allowance=$(LP_DUTY_ALLOWANCE) +duty_report=$(2)/duty.txt,$(2)/duty.log); \
      status=$$?; grep '^BENCH\|^FIGURE\|^DUTY' $(2)/duty.log; grep '^ERROR\|^MISS\|error:' $(2)/duty.log | head -5; \
      [ $$status -eq 0 ] && grep -q '^DUTY PASS' $(2)/duty.log && grep -q '^BENCH PASS' $(2)/duty.log \
        && test -s $(2)/duty.txt; }

lp-duty: lp-bench-sources
	$(call duty_run,$(LP_BENCH_RTL),$(LP_DUTY_DIR)) \
	  || { echo "lp-duty: failed or did not run, see $(LP_DUTY_DIR)/duty.log"; exit 1; }
	cat $(LP_DUTY_DIR)/duty.txt
	mkdir -p $(dir $(LP_DUTY_RECORD))
	cp $(LP_DUTY_DIR)/duty.txt $(LP_DUTY_RECORD)
	@echo "lp-duty: every SRAM port clocked only for its accesses; table in $(LP_DUTY_RECORD)"

# Two copies of the revision: one port's gate enable tied high, which the
# block testbench cannot see, and one port's gate enable dropped in some
# selected cycles. Each must fail on its own port for its own reason.
LP_DUTY_FAULT_DIR = $(LP_BENCH_DIR)/duty_fault

# $(call duty_fault,PATCH NAME,FINDING)
duty_fault = mkdir -p $(LP_DUTY_FAULT_DIR)/$(1)/source && \
    cp --parents $(LP_BENCH_RTL) $(LP_DUTY_FAULT_DIR)/$(1)/source && \
    patch -p1 -d $(LP_DUTY_FAULT_DIR)/$(1)/source < tests/cases/lp_faults/$(1).patch && \
    if $(call duty_run,$(addprefix $(LP_DUTY_FAULT_DIR)/$(1)/source/,$(LP_BENCH_RTL)),$(LP_DUTY_FAULT_DIR)/$(1)); then \
      echo "check-lp-duty-fault: the $(1) fault passed"; exit 1; fi && \
    grep -q '^DUTY $(2)' $(LP_DUTY_FAULT_DIR)/$(1)/duty.log && grep -q '^DUTY FAIL' $(LP_DUTY_FAULT_DIR)/$(1)/duty.log \
      || { echo "check-lp-duty-fault: the $(1) run did not report '$(2)'"; exit 1; }

check-lp-duty-fault: lp-bench-sources
	rm -rf $(LP_DUTY_FAULT_DIR)
	$(call duty_fault,idle_clock,u_align.u_delay_int port 1: [0-9]* cycles clocked without an access)
	$(call duty_fault,stopped_access,u_align.u_delay_key port 1: [0-9]* accesses with the clock stopped)
	@echo "check-lp-duty-fault: the port clocked without access and the access with its clock stopped were found"
