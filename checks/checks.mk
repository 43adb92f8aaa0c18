# ----------------------------------------------------------------------
# checks.mk
# Continuous integration and the block's own checks
# ----------------------------------------------------------------------

CHECKS_DIR        ?= build/checks
CHECK_THREADS     ?= 4
PLACED_DEF        ?= build/dfc/place/dfc.def
PLACED_NETLIST    ?= $(CHECKS_DIR)/place/dfc.v
PIN_ORDER         ?= flow/dfc/pin_order.txt
MIN_ROUTING_LAYER ?=
MAX_ROUTING_LAYER ?=
FAULT_CASES       ?= tests/cases/layout_faults
SYNTH_NETLIST     ?= build/dfc/synth/dfc.v

CHECK_OPENROAD = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Views: the flow's own where the flow defines them, else the kit's
KIT_REFERENCE     = $(PDK_ROOT)/sky130A/libs.ref
SRAM_NAMES        = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
REFERENCE_LEFS    = $(KIT_REFERENCE)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                    $(KIT_REFERENCE)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                    $(SRAM_NAMES:%=$(KIT_REFERENCE)/sky130_sram_macros/lef/%.lef)
REFERENCE_LIBERTY = $(KIT_REFERENCE)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                    $(SRAM_NAMES:%=$(KIT_REFERENCE)/sky130_sram_macros/lib/%_TT_1p8V_25C.lib)
CHECK_LEFS       ?= $(if $(TECH_LEF),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF),$(REFERENCE_LEFS))
CHECK_LIBERTY    ?= $(if $(SLOW_LIBERTY),$(SLOW_LIBERTY) $(MACRO_LIBERTY),$(REFERENCE_LIBERTY))
SIGNOFF_RUN    = signoff run signoff/dfc.toml -j $(CHECK_THREADS)

.PHONY: ci signoff-bench check-place signoff-early check-floorplan check-eco-projection check-faults

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

ci: check-faults signoff-bench check-eco-projection check-place signoff-early check-floorplan check-equivalence

signoff-bench:
	$(SIGNOFF_RUN) --only lock,design,bench,coverage,mutants --out $(CHECKS_DIR)/signoff-bench

signoff-early: check-place
	$(SIGNOFF_RUN) --early $(PLACED_DEF) --out $(CHECKS_DIR)/signoff-early

# ----------------------------------------------------------------------
# Kit-update projection
# ----------------------------------------------------------------------

# Banned cells and the ECO changes they imply must stay within 6% of the
# synthesized cells.
check-eco-projection: synth
	mkdir -p $(CHECKS_DIR)
	tclsh flow/cell_report.tcl $(SYNTH_NETLIST) > $(CHECKS_DIR)/eco_projection.txt
	cat $(CHECKS_DIR)/eco_projection.txt
	grep -q '^ECO projection *within the limit' $(CHECKS_DIR)/eco_projection.txt

# ----------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------

# The design is timed in each mode in its own session, because a second
# SDC cannot be read over the first.
check-place: place
	mkdir -p $(CHECKS_DIR)/place
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	  PLACED_DEF=$(PLACED_DEF) MODE_SDC=constraints/dfc_func.sdc NETLIST_OUT=$(PLACED_NETLIST) \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/place/func.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/func.log; exit 1; }
	grep -q '^placed design: all checks pass' $(CHECKS_DIR)/place/func.log
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	  PLACED_DEF=$(PLACED_DEF) MODE_SDC=constraints/dfc_shift.sdc \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/place/shift.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/shift.log; exit 1; }
	grep -q '^placed design: all checks pass' $(CHECKS_DIR)/place/shift.log
	grep -h '^PASS' $(CHECKS_DIR)/place/func.log $(CHECKS_DIR)/place/shift.log

check-floorplan: check-place
	CHECK_LEFS="$(CHECK_LEFS)" PLACED_DEF=$(PLACED_DEF) PIN_ORDER=$(PIN_ORDER) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/place/floorplan.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/floorplan.log | head -50; exit 1; }
	grep -q '^floorplan: all checks pass' $(CHECKS_DIR)/place/floorplan.log
	grep '^PASS\|^chain' $(CHECKS_DIR)/place/floorplan.log

# ----------------------------------------------------------------------
# Checks against known bad layouts
# ----------------------------------------------------------------------

# Each check must fail on the faulty layout, and for every fault planted.
PLACED_FAULTS    = sdc_unmatched unconstrained placement macro supply
FLOORPLAN_FAULTS = utilization orientation halo blockage pin_side pin_order scan_chain scan_clock layers

check-faults:
	mkdir -p $(CHECKS_DIR)/faults
	! CHECK_LEFS="$(REFERENCE_LEFS)" CHECK_LIBERTY="$(REFERENCE_LIBERTY)" \
	  PLACED_DEF=$(FAULT_CASES)/dfc.def MODE_SDC=constraints/dfc_func.sdc \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/faults/placed_design.log 2>&1
	for label in $(PLACED_FAULTS); do \
	  grep -q "^FAIL $$label:" $(CHECKS_DIR)/faults/placed_design.log \
	    || { echo "placed design check missed the fault $$label"; exit 1; }; \
	done
	! CHECK_LEFS="$(REFERENCE_LEFS)" PLACED_DEF=$(FAULT_CASES)/dfc.def PIN_ORDER=$(FAULT_CASES)/pin_order.txt \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/faults/floorplan.log 2>&1
	for label in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$label:" $(CHECKS_DIR)/faults/floorplan.log \
	    || { echo "floorplan check missed the fault $$label"; exit 1; }; \
	done
	tclsh flow/cell_report.tcl tests/cases/eco_projection/dfc.v > $(CHECKS_DIR)/faults/eco_projection.txt
	grep -q '^ECO projection *over the limit' $(CHECKS_DIR)/faults/eco_projection.txt
	@echo "check-faults: every planted fault was found"

include tools/equivalence.mk
