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

.PHONY: deep-benches deep-lockstep deep-lockstep-long deep-bench-sources

deep-benches: deep-lockstep

deep-bench-sources:
	@test -n "$(filter rtl/deep/%,$(DEEP_BENCH_RTL))" \
	  || { echo "FAIL deep benches: the derivative's file list names no rtl/deep file"; exit 1; }
	@test -n "$(DEEP_FROZEN_RTL)" || { echo "FAIL deep benches: design.json lists no file"; exit 1; }

# ----------------------------------------------------------------------
# Lock-step comparison
# ----------------------------------------------------------------------

# Frozen and derivative RTL in one simulation on the same stimulus, every
# output compared in every cycle of its clock, with the identity readback
# the only word that differs. The traffic keeps the frozen copy's delay
# line below 512 entries, and reaching 512 fails the run. All 20 SRAM
# port clocks of the derivative are checked against their chip selects
# and resets in every cycle (CLOCK lines), and the derivative's pointers
# must cross both bank boundaries (BANKS lines). The frozen copy has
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
