# ----------------------------------------------------------------------
# pins.mk
# Outline, pins and LEF view of a grade against the block
# ----------------------------------------------------------------------

PIN_REFERENCE_DEF ?= build/dfc/final/dfc.def
PIN_REFERENCE_SHA1 ?= 6beae23cf3dcca7599b31912f760ea0ad8ea2a70
PIN_EXCERPT       ?= tests/cases/pin_compare/run38_pins.def
PIN_DESIGN_DEF    ?= build/dfc_fast/final/dfc.def
PIN_REFERENCE_LEF ?= build/dfc/views/dfc.lef
PIN_DESIGN_LEF    ?= build/dfc_fast/views/dfc.lef
PIN_SUPPLY_LAYER  ?= met5
PIN_REPORT        ?= $(or $(OWN_DIR),build/checks/own)/pin_compare.rpt

PIN_COMPARE = python3 checks/pin_compare.py --supply-layer $(PIN_SUPPLY_LAYER)

.PHONY: check-pins check-pins-fault

# The grade must take the block's place in the chip, so its outline,
# every pin and its LEF view must equal the block's exactly.
check-pins:
	for file in $(PIN_REFERENCE_DEF) $(PIN_DESIGN_DEF) $(PIN_REFERENCE_LEF) $(PIN_DESIGN_LEF); do \
	  test -f $$file || { echo "check-pins: $$file does not exist"; exit 1; }; \
	done
	echo "$(PIN_REFERENCE_SHA1)  $(PIN_REFERENCE_DEF)" | sha1sum -c --quiet \
	  || { echo "check-pins: $(PIN_REFERENCE_DEF) is not the DEF of run 38"; exit 1; }
	mkdir -p $(dir $(PIN_REPORT))
	rm -f $(PIN_REPORT)
	$(PIN_COMPARE) --reference $(PIN_REFERENCE_DEF) --design $(PIN_DESIGN_DEF) \
	    --reference-lef $(PIN_REFERENCE_LEF) --design-lef $(PIN_DESIGN_LEF) > $(PIN_REPORT) 2>&1; \
	  status=$$?; grep -v '^pin_compare:' $(PIN_REPORT) | head -40; tail -1 $(PIN_REPORT); exit $$status

# ----------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------

# Copies of the grade's layout with one pin moved by a met2 track and the
# same pin widened, and a copy of a LEF view with that pin's rectangle
# moved. Each copy must fail against its source with exactly one line,
# which names the pin. CI has a placed layout only, so PIN_FAULT_DEF can
# point at it.
PIN_FAULT_DEF    ?= $(PIN_DESIGN_DEF)
PIN_FAULT_LEF    ?= $(firstword $(wildcard $(PIN_DESIGN_LEF) $(PIN_REFERENCE_LEF)))
PIN_FAULT_PIN    ?= normal_data[3]
PIN_FAULT_SHIFT  ?= 0.46
PIN_FAULT_GROWTH ?= 0.14
PIN_FAULT_DIR    ?= $(or $(CHECKS_DIR),build/checks)/faults/pins

# $(call pin_fault,COPY,ARGUMENTS,EXPECTED TEXT)
pin_fault = $(PIN_COMPARE) $(2) > $(PIN_FAULT_DIR)/$(1).log 2>&1; status=$$?; \
    cat $(PIN_FAULT_DIR)/$(1).log; \
    [ $$status -eq 1 ] || { echo "check-pins-fault: the $(1) copy gave exit status $$status"; exit 1; }; \
    grep -qF '$(3)' $(PIN_FAULT_DIR)/$(1).log || { echo "check-pins-fault: the $(1) copy failed without '$(3)'"; exit 1; }; \
    [ $$(grep -c '^FAIL' $(PIN_FAULT_DIR)/$(1).log) -eq 1 ] || { echo "check-pins-fault: the $(1) copy gave more than one difference"; exit 1; }

check-pins-fault:
	test -f $(PIN_FAULT_DEF) || { echo "check-pins-fault: $(PIN_FAULT_DEF) does not exist"; exit 1; }
	mkdir -p $(PIN_FAULT_DIR)
	rm -f $(PIN_FAULT_DIR)/*.def $(PIN_FAULT_DIR)/*.lef $(PIN_FAULT_DIR)/*.log

	python3 checks/pin_compare.py --plant move --source $(PIN_FAULT_DEF) --out $(PIN_FAULT_DIR)/moved.def \
	    --pin '$(PIN_FAULT_PIN)' --shift $(PIN_FAULT_SHIFT)
	$(call pin_fault,moved,--reference $(PIN_FAULT_DEF) --design $(PIN_FAULT_DIR)/moved.def,FAIL pin $(PIN_FAULT_PIN): placed at)
	rm -f $(PIN_FAULT_DIR)/moved.def

	python3 checks/pin_compare.py --plant resize --source $(PIN_FAULT_DEF) --out $(PIN_FAULT_DIR)/resized.def \
	    --pin '$(PIN_FAULT_PIN)' --shift $(PIN_FAULT_GROWTH)
	$(call pin_fault,resized,--reference $(PIN_FAULT_DEF) --design $(PIN_FAULT_DIR)/resized.def,FAIL pin $(PIN_FAULT_PIN): size)
	rm -f $(PIN_FAULT_DIR)/resized.def

	if [ -z "$(PIN_FAULT_LEF)" ]; then \
	  echo "check-pins-fault: no LEF view exists, so the LEF fault was not run"; \
	else \
	  python3 checks/pin_compare.py --plant move-lef --source $(PIN_FAULT_LEF) --out $(PIN_FAULT_DIR)/moved.lef \
	      --pin '$(PIN_FAULT_PIN)' --shift $(PIN_FAULT_SHIFT) || exit 1; \
	  $(call pin_fault,moved_lef,--reference $(PIN_FAULT_DEF) --design $(PIN_FAULT_DEF) \
	      --reference-lef $(PIN_FAULT_LEF) --design-lef $(PIN_FAULT_DIR)/moved.lef,FAIL lef pin $(PIN_FAULT_PIN): rectangle); \
	  echo "check-pins-fault: the moved LEF rectangle was found"; \
	fi
	@echo "check-pins-fault: the moved and the widened pin were found"

# ----------------------------------------------------------------------
# Run 30's outline and pins without the layout
# ----------------------------------------------------------------------

# The header, outline and PINS section of run 38's DEF, and its two
# supply nets without their wires, generated from that DEF once its
# SHA-1 is checked, so that a placement can be compared with run 38 where
# the block's layout is not built. check-pins-excerpt compares a DEF with
# it, and a moved pin in both the block and the grade then still fails.
.PHONY: pin-excerpt check-pins-excerpt
pin-excerpt:
	echo "$(PIN_REFERENCE_SHA1)  $(PIN_REFERENCE_DEF)" | sha1sum -c --quiet \
	  || { echo "pin-excerpt: $(PIN_REFERENCE_DEF) is not the DEF of run 38"; exit 1; }
	mkdir -p $(dir $(PIN_EXCERPT))
	{ echo "# Generated by make pin-excerpt from the DEF of run 38 (SHA-1 $(PIN_REFERENCE_SHA1))"; \
	  awk '{ print } /^DIEAREA /{ exit }' $(PIN_REFERENCE_DEF); \
	  awk '/^PINS /{ keep = 1 } keep { print } /^END PINS/{ exit }' $(PIN_REFERENCE_DEF); \
	  echo "SPECIALNETS 2 ;"; \
	  awk '/^SPECIALNETS/{ keep = 1 } keep && /^    - (VDD|VSS) / { print $$0 " ;" } /^END SPECIALNETS/{ exit }' $(PIN_REFERENCE_DEF); \
	  echo "END SPECIALNETS"; echo "END DESIGN"; } > $(PIN_EXCERPT)

PIN_EXCERPT_DESIGN ?= $(PIN_DESIGN_DEF)
check-pins-excerpt:
	test -f $(PIN_EXCERPT_DESIGN) || { echo "check-pins-excerpt: $(PIN_EXCERPT_DESIGN) does not exist"; exit 1; }
	$(PIN_COMPARE) --reference $(PIN_EXCERPT) --design $(PIN_EXCERPT_DESIGN)
