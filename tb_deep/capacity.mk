# ----------------------------------------------------------------------
# capacity.mk
# Delay-line length of the derivative seen at the ports
# ----------------------------------------------------------------------

CAPACITY_DIR     ?= build/deep_capacity
CAPACITY_THREADS ?= 4

# While a normal event waits, a full delay line stops the oblique stream,
# which then takes the delay-line length plus the two words of its skid
# buffer: 1,024 + 2 on the derivative and 512 + 2 on the block.
CAPACITY_DEEP_WORDS  ?= 1026
CAPACITY_BLOCK_WORDS ?= 514

CAPACITY_RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_deep.json"))["files"]))' 2>/dev/null)
CAPACITY_FROZEN_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
CAPACITY_SOURCES     = tb_lp/sram_models.sv
CAPACITY_BENCH       = tb_deep/capacity_tb.sv
CAPACITY_FAULT       = tests/faults/deep_capacity_1023.patch
CAPACITY_FAULT_COPY  = $(CAPACITY_DIR)/fault_1023/source

.PHONY: deep-capacity-bench deep-capacity-frozen check-deep-capacity-fault capacity-sources

deep-capacity-bench deep-capacity-frozen check-deep-capacity-fault: CHECK_THREADS = $(CAPACITY_THREADS)

capacity-sources:
	@test -n "$(filter rtl/deep/%,$(CAPACITY_RTL))" \
	  || { echo "FAIL capacity bench: design_deep.json names no rtl/deep file"; exit 1; }
	@test -n "$(CAPACITY_FROZEN_RTL)" || { echo "FAIL capacity bench: design.json lists no file"; exit 1; }

# $(call capacity_run,RTL,PLUSARGS,RUN NAME)
# Runs the bench and prints its verdict lines and wall time. The exit
# status is the simulator's, and a run without both verdict lines fails.
capacity_run = mkdir -p $(CAPACITY_DIR) && start=$$(date +%s.%N) && \
    { $(call run_simulation,capacity_tb,$(CAPACITY_SOURCES) $(1) $(CAPACITY_BENCH),$(2),$(CAPACITY_DIR)/$(3).log); \
      status=$$?; \
      echo "$$start $$(date +%s.%N)" | awk '{ printf "%.1f\n", $$2 - $$1 }' > $(CAPACITY_DIR)/$(3).time; \
      grep '^capacity:\|^CAPACITY\|^DRAIN' $(CAPACITY_DIR)/$(3).log | sed 's/^/$(3): /'; \
      grep '^ERROR\|^Error\|error:' $(CAPACITY_DIR)/$(3).log | head -5; \
      echo "$(3): exit $$status, $$(cat $(CAPACITY_DIR)/$(3).time) s"; \
      grep -q '^CAPACITY \(PASS\|FAIL\)' $(CAPACITY_DIR)/$(3).log && grep -q '^DRAIN \(PASS\|FAIL\)' $(CAPACITY_DIR)/$(3).log \
        && [ $$status -eq 0 ]; }

# A failing run must fail on the count alone: the block drains and every
# normal event gets its word.
# $(call capacity_must_fail,CHECK,RTL,PLUSARGS,RUN NAME)
capacity_must_fail = \
    if $(call capacity_run,$(2),$(3),$(4)); then echo "$(1): the $(4) run passed"; exit 1; fi && \
    grep '^CAPACITY FAIL' $(CAPACITY_DIR)/$(4).log | sed 's/^/$(1): $(4) found by: /' | grep . \
    && grep -q '^DRAIN PASS' $(CAPACITY_DIR)/$(4).log \
      || { echo "$(1): the $(4) run did not fail on the oblique count alone"; exit 1; }

deep-capacity-bench: deep-sources capacity-sources
	$(call capacity_run,$(CAPACITY_RTL),+expected=$(CAPACITY_DEEP_WORDS),derivative) \
	  || { echo "deep-capacity-bench: failed or did not run, see $(CAPACITY_DIR)/derivative.log"; exit 1; }
	@echo "deep-capacity-bench: the derivative takes $(CAPACITY_DEEP_WORDS) oblique words while a normal event waits, and drains"

# The frozen RTL at its own count, which the check below relies on
deep-capacity-frozen: capacity-sources
	$(call capacity_run,$(CAPACITY_FROZEN_RTL),+expected=$(CAPACITY_BLOCK_WORDS),frozen_514) \
	  || { echo "deep-capacity-frozen: failed or did not run, see $(CAPACITY_DIR)/frozen_514.log"; exit 1; }
	@echo "deep-capacity-frozen: the frozen RTL takes $(CAPACITY_BLOCK_WORDS) oblique words while a normal event waits, and drains"

# A delay line one entry short, and the frozen RTL, each judged at the
# derivative's count. The patch is applied to a copy of the derivative's
# RTL here at build time.
check-deep-capacity-fault: deep-sources capacity-sources deep-capacity-frozen
	rm -rf $(CAPACITY_FAULT_COPY) && mkdir -p $(CAPACITY_FAULT_COPY)
	cp --parents $(CAPACITY_RTL) $(CAPACITY_FAULT_COPY)
	patch -p1 -d $(CAPACITY_FAULT_COPY) < $(CAPACITY_FAULT)
	$(call capacity_must_fail,$@,$(addprefix $(CAPACITY_FAULT_COPY)/,$(CAPACITY_RTL)),+expected=$(CAPACITY_DEEP_WORDS),fault_1023)
	$(call capacity_must_fail,$@,$(CAPACITY_FROZEN_RTL),+expected=$(CAPACITY_DEEP_WORDS),frozen_1026)
	@echo "$@: a delay line of 1,023 entries and the frozen RTL both fail at $(CAPACITY_DEEP_WORDS) oblique words"
