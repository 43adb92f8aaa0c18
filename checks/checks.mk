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
TARGET_UTILIZATION ?= 45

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
SIGNOFF_CONFIG ?= signoff/dfc.toml
SIGNOFF_RUN    = signoff run $(SIGNOFF_CONFIG) -j $(CHECK_THREADS)

.PHONY: ci signoff-bench check-place signoff-early check-floorplan check-eco-projection check-faults

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The steps run in groups, CI_JOBS groups side by side, each group's steps
# one after another and every step at CI_THREADS threads, so that CI asks
# for no more threads than the machine has cores. A layout is the same at
# any thread count. A group holds a configuration's layout with the steps
# that read it, and no folder is written by two groups. The inputs that
# steps of several groups read are built once, before the groups start.
# Every step runs even when an earlier one fails, its log and time stand
# in build/ci_steps, and the target fails at the end unless every step
# passed.
CI_JOBS      ?= 5
CI_THREADS   ?= 3
CI_STEP_LOGS := build/ci_steps

# Shared inputs: the updated kit, the renamed frozen copies of both
# lock-step benches, and the quiet SRAM models and patched testbench of the
# own simulations
CI_SHARED = $(ECO_KIT_CHECK) $(LP_FROZEN_COPY)/files.f $(DEEP_FROZEN_COPY)/files.f $(SRAM_MODELS) \
            $(DEEP_CASE_TB) $(DEEP_CASE_MODELS)

# Groups, longest first. A step may read what an earlier step of its
# group built, such as a placement. The block's group also holds the
# compact derivative's placement and the checks on known bad inputs,
# because its spare and scan length checks write into build/checks/faults
# and build/checks/own beside them.
CI_GROUP_block         := place check-eco-projection check-place signoff-early check-floorplan check-equivalence \
                          check-scan check-scan-faults check-placement-goal check-placement-goal-fault \
                          compact-signoff-early check-spares-placed check-spares-fault check-scan-lengths-fault \
                          check-faults check-xprop check-xprop-fault check-clock-tree-fault check-views-fault \
                          check-sram-derates check-sram-derates-fault check-banned-cells-fault check-slack-classes \
                          check-power-groups
CI_GROUP_deep          := deep-signoff-early check-deep-gate-enables check-deep-gate-enables-fault deep-signoff-bench
CI_GROUP_lp            := lp-signoff-early check-lp-pins-placed check-lp-gate-enables check-lp-gate-enables-fault \
                          lp-signoff-bench
CI_GROUP_fast          := fast-signoff-early check-fast-pins-fault check-fast-pins-placed fast-signoff-bench
CI_GROUP_signoff_bench := signoff-bench check-compact-eco-bench
CI_GROUP_lp_benches    := lp-benches
CI_GROUP_deep_benches  := deep-benches
CI_GROUP_deep_cases    := check-model-block-cases-fault check-deep-case-bench-fault deep-capacity-bench \
                          check-deep-capacity-fault check-deep-mutants check-deep-mutants-fault
CI_GROUPS              := block deep lp fast signoff_bench lp_benches deep_benches deep_cases

CI_STEPS = $(foreach group,$(CI_GROUPS),$(CI_GROUP_$(group)))

.PHONY: $(CI_GROUPS:%=ci-group-%)

# The model's byte-for-byte checks at both capacities take seconds and
# run before the groups.
ci: check-model-block-cases check-deep-cases
	@test $(words $(CI_STEPS)) -eq $(words $(sort $(CI_STEPS))) \
	  || { echo "make ci: a step is named in more than one group"; exit 1; }
	rm -rf $(CI_STEP_LOGS)
	mkdir -p $(CI_STEP_LOGS)
	$(MAKE) --no-print-directory $(CI_SHARED)
	@echo "make ci: $(words $(CI_STEPS)) steps in $(words $(CI_GROUPS)) groups, $(CI_JOBS) side by side at $(CI_THREADS) threads"
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_GROUPS:%=ci-group-%)
	@sort -n -r $(CI_STEP_LOGS)/groups.txt | awk '{ printf "make ci: group %-14s %5d s\n", $$2, $$1 }'
	@failed=""; \
	for step in $(CI_STEPS); do \
	  test -f $(CI_STEP_LOGS)/$$step.passed || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make ci: failed or not run:$$failed"; exit 1; fi; \
	echo "make ci: all $(words $(CI_STEPS)) steps passed"

# Each step's own make runs alone (-j1) at the group's thread count and
# takes every earlier step of its group as done (-o), so that a pin check,
# for example, does not run its configuration's early sign-off again.
$(CI_GROUPS:%=ci-group-%): ci-group-%:
	@group_start=$$(date +%s); done=""; \
	for step in $(CI_GROUP_$*); do \
	  log=$(CI_STEP_LOGS)/$$step.log; start=$$(date +%s); \
	  echo "make ci: $$step started $$(date -u +%H:%M:%S) in group $*"; \
	  if OMP_NUM_THREADS=$(CI_THREADS) $(MAKE) --no-print-directory -j1 $$step $$done \
	       THREADS=$(CI_THREADS) CHECK_THREADS=$(CI_THREADS) CASE_JOBS=$(CI_THREADS) > $$log 2>&1; then \
	    touch $(CI_STEP_LOGS)/$$step.passed; verdict=passed; \
	    echo "make ci: $$step passed in $$(($$(date +%s) - start)) s, $$(tail -1 $$log | cut -c1-100)"; \
	  else \
	    verdict=FAILED; \
	    echo "make ci: $$step FAILED in $$(($$(date +%s) - start)) s, see $$log"; \
	    tail -15 $$log | sed 's/^/    /'; \
	  fi; \
	  echo "$* $$step $$(($$(date +%s) - start)) $$verdict" >> $(CI_STEP_LOGS)/steps.txt; \
	  done="$$done -o $$step"; \
	done; \
	echo "$$(($$(date +%s) - group_start)) $*" >> $(CI_STEP_LOGS)/groups.txt

# The committed SRAM derates against their derivation from the kit's
# Liberty, and a copy with one slow figure changed, which must fail
.PHONY: check-sram-derates check-sram-derates-fault
check-sram-derates:
	python3 constraints/sram_derates.py --check > $(CHECKS_DIR)/sram_derates.log 2>&1 \
	    || { tail -3 $(CHECKS_DIR)/sram_derates.log; exit 1; }
	tail -1 $(CHECKS_DIR)/sram_derates.log

check-sram-derates-fault:
	mkdir -p $(CHECKS_DIR)/faults
	! python3 constraints/sram_derates.py --check --out tests/cases/sram_derates_fault/dfc_sram_derates.tcl \
	    > $(CHECKS_DIR)/faults/sram_derates.log 2>&1
	grep -q '^FAIL' $(CHECKS_DIR)/faults/sram_derates.log
	@echo "check-sram-derates-fault: the changed derate was found"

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
	  PLACED_DEF=$(PLACED_DEF) MODE_SDC=$(MODE_SDC_PREFIX)_func.sdc NETLIST_OUT=$(PLACED_NETLIST) \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/place/func.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/func.log; exit 1; }
	grep -q '^placed design: all checks pass' $(CHECKS_DIR)/place/func.log
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBERTY="$(CHECK_LIBERTY)" \
	  PLACED_DEF=$(PLACED_DEF) MODE_SDC=$(MODE_SDC_PREFIX)_shift.sdc \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/place/shift.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/shift.log; exit 1; }
	grep -q '^placed design: all checks pass' $(CHECKS_DIR)/place/shift.log
	grep -h '^PASS\|^spare registers:' $(CHECKS_DIR)/place/func.log $(CHECKS_DIR)/place/shift.log

check-floorplan: check-place check-floorplan-def

# The floorplan, pin and scan checks on a DEF alone, which also serve a
# layout that this build did not place
.PHONY: check-floorplan-def
check-floorplan-def:
	mkdir -p $(CHECKS_DIR)/place
	CHECK_LEFS="$(CHECK_LEFS)" PLACED_DEF=$(PLACED_DEF) PIN_ORDER=$(PIN_ORDER) TARGET_UTILIZATION=$(TARGET_UTILIZATION) \
	  MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/place/floorplan.log 2>&1 \
	  || { grep '^FAIL' $(CHECKS_DIR)/place/floorplan.log | head -50; exit 1; }
	grep -q '^floorplan: all checks pass' $(CHECKS_DIR)/place/floorplan.log
	grep '^PASS\|^chain\|^spare registers:' $(CHECKS_DIR)/place/floorplan.log

# ----------------------------------------------------------------------
# Placement goal
# ----------------------------------------------------------------------

# The slow-corner worst setup slack of the placement stage's own report,
# with ideal clocks, may be no worse than 5% of the core period below
# zero; a copy of the report with the slack past the goal must fail.
PLACEMENT_GOAL_NS ?= 0.625
PLACEMENT_SUMMARY ?= $(BUILD)/place/summary.rpt

placement_goal = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
    found = re.search(r"^setup WNS at slow \(ns\) +(-?[0-9.]+)$$", text, re.M); \
    found or sys.exit("FAIL placement goal: %s has no setup WNS line" % sys.argv[1]); \
    slack = float(found.group(1)); goal = float(sys.argv[2]); \
    print("%s placement goal: worst setup slack %+.3f ns, goal %+.3f ns or better" % ("PASS" if slack >= -goal else "FAIL", slack, -goal)); \
    sys.exit(slack < -goal)' $(1) $(PLACEMENT_GOAL_NS)

.PHONY: check-placement-goal check-placement-goal-fault
check-placement-goal:
	$(call placement_goal,$(PLACEMENT_SUMMARY))

check-placement-goal-fault:
	mkdir -p $(CHECKS_DIR)/faults
	sed -e 's/^\(setup WNS at slow (ns) *\).*/\1-1$(PLACEMENT_GOAL_NS)/' $(PLACEMENT_SUMMARY) > $(CHECKS_DIR)/faults/place_summary.rpt
	! $(call placement_goal,$(CHECKS_DIR)/faults/place_summary.rpt)
	@echo "check-placement-goal-fault: a slack past the goal was found"

# ----------------------------------------------------------------------
# Checks against known bad layouts
# ----------------------------------------------------------------------

# Each check must fail on the faulty layout, and for every fault planted.
PLACED_FAULTS    = sdc_unmatched unconstrained placement macro supply
FLOORPLAN_FAULTS = utilization orientation halo blockage pin_side pin_order scan_chain scan_clock layers

# The checks read a copy of the faulty layout with a tie and three reset
# flops added. spare_90_dfrtp_1_0 has its clock, reset and data on the
# tie and must pass as a spare. spare_90_dfrtp_1_1 is clocked from
# core_clk and spare_90_dfrtp_1_2 has a tied clock but its reset on
# core_rst_n, so neither is a spare and both must fail.
FAULT_LAYOUT = $(CHECKS_DIR)/faults/layout_faults.def

# $(call spare_registers,DEF,CLOCK NET,RESET NET,COPY)
spare_registers = python3 checks/spare_cells.py --def $(1) --plant spare_registers --clock-net $(2) --reset-net $(3) \
    --lef $(REFERENCE_LEFS) --out $(4) > $(4:.def=.plant) || { cat $(4:.def=.plant); exit 1; }

# $(call held_spare_only,LOG,COUNT LINE): the held flop is counted and in no failure
held_spare_only = grep -q '^$(2)' $(1) || { echo "$(1): no line '$(2)'"; exit 1; }; \
    ! grep '^FAIL.*spare_90_dfrtp_1_0' $(1)

check-faults:
	mkdir -p $(CHECKS_DIR)/faults
	$(call spare_registers,$(FAULT_CASES)/dfc.def,core_clk,core_rst_n,$(FAULT_LAYOUT))
	! CHECK_LEFS="$(REFERENCE_LEFS)" CHECK_LIBERTY="$(REFERENCE_LIBERTY)" \
	  PLACED_DEF=$(FAULT_LAYOUT) MODE_SDC=constraints/dfc_func.sdc \
	  $(CHECK_OPENROAD) checks/placed_design.tcl > $(CHECKS_DIR)/faults/placed_design.log 2>&1
	for label in $(PLACED_FAULTS); do \
	  grep -q "^FAIL $$label:" $(CHECKS_DIR)/faults/placed_design.log \
	    || { echo "placed design check missed the fault $$label"; exit 1; }; \
	done
	grep -q '^FAIL check_setup: unclocked register/latch pins: spare_90_dfrtp_1_2/CLK$$' $(CHECKS_DIR)/faults/placed_design.log \
	  || { echo "placed design check missed the spare flop with a free reset"; exit 1; }
	$(call held_spare_only,$(CHECKS_DIR)/faults/placed_design.log,spare registers: 1 with)
	! CHECK_LEFS="$(REFERENCE_LEFS)" PLACED_DEF=$(FAULT_LAYOUT) PIN_ORDER=$(FAULT_CASES)/pin_order.txt \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met5 \
	  $(CHECK_OPENROAD) checks/floorplan.tcl > $(CHECKS_DIR)/faults/floorplan.log 2>&1
	for label in $(FLOORPLAN_FAULTS); do \
	  grep -q "^FAIL $$label:" $(CHECKS_DIR)/faults/floorplan.log \
	    || { echo "floorplan check missed the fault $$label"; exit 1; }; \
	done
	for flop in spare_90_dfrtp_1_1 spare_90_dfrtp_1_2; do \
	  grep -q "^FAIL scan_chain: register $$flop is on no chain$$" $(CHECKS_DIR)/faults/floorplan.log \
	    || { echo "floorplan check missed the unchained $$flop"; exit 1; }; \
	done
	$(call held_spare_only,$(CHECKS_DIR)/faults/floorplan.log,spare registers: 1 with)
	tclsh flow/cell_report.tcl tests/cases/eco_projection/dfc.v > $(CHECKS_DIR)/faults/eco_projection.txt
	grep -q '^ECO projection *over the limit' $(CHECKS_DIR)/faults/eco_projection.txt
	@echo "check-faults: every planted fault was found"

include tools/equivalence.mk

# ----------------------------------------------------------------------
# Banned cells
# ----------------------------------------------------------------------

# No cell that the updated kit bans in a netlist built on it, and a copy
# of a netlist with one banned cell planted, which must fail
BANNED_NETLIST ?= $(firstword $(wildcard build/dfc_compact/final/dfc.v) build/eco/dfc.v)

.PHONY: check-banned-cells check-banned-cells-fault
check-banned-cells:
	test -f $(BANNED_NETLIST)
	python3 checks/banned_cells.py $(BANNED_NETLIST)

check-banned-cells-fault:
	mkdir -p $(CHECKS_DIR)/faults
	! python3 checks/banned_cells.py tests/cases/banned_cells/dfc.v > $(CHECKS_DIR)/faults/banned_cells.log 2>&1
	cat $(CHECKS_DIR)/faults/banned_cells.log
	grep -q '^FAIL banned: u_feature.planted_xor3 is sky130_fd_sc_hd__xor3_1' $(CHECKS_DIR)/faults/banned_cells.log
	@echo "check-banned-cells-fault: the planted banned cell was found"

# ----------------------------------------------------------------------
# Scan shift, reset states and clock trees
# ----------------------------------------------------------------------

include tools/simulation.mk

OWN_DIR           ?= build/checks/own
SCAN_NETLIST      ?= $(firstword $(wildcard build/dfc/final/dfc.v) build/dfc/place/dfc.v)
SCAN_CHAIN_REPORT ?= build/dfc/place/place.log
SCAN_CHAINS       ?= 9
SCAN_FAULTS       ?= swap cut
XPROP_RTL         ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XPROP_SEEDS       ?= 1 2 3
XPROP_NETLIST     ?= $(SCAN_NETLIST)
CLOCK_TREE_DEF    ?= build/dfc/cts/dfc.def
CLOCK_TREE_SPEF   ?=
CLOCK_TREE_FAST_SPEF ?= $(CLOCK_TREE_SPEF)
CLOCK_TREE_SDC    ?= $(MODE_SDC_PREFIX)_func.sdc
CLOCK_SHIFT_SDC   ?= $(MODE_SDC_PREFIX)_shift.sdc

# The constraints' design-wide slew limit, which binds the clock paths too
CLOCK_SLEW_LIMIT  ?= 0.5
CLOCK_TREE_RC     ?= $(PLATFORM_DIR)/setRC.tcl

# An aim for the tree of one clock, off unless set: the most buffer levels
# to a clock pin and the latest insertion delay at each corner (ns). The
# functional-mode runs report against it and fail where it is missed.
CLOCK_AIM_CLOCK   ?= core_clk
CLOCK_AIM_LEVELS  ?=
CLOCK_AIM_SS_NS   ?=
CLOCK_AIM_TT_NS   ?=
CLOCK_AIM_FF_NS   ?=

.PHONY: check-scan check-scan-faults check-xprop check-xprop-netlist check-xprop-fault check-clock-tree check-clock-tree-fault

# The kit's SRAM models print every access unless VERBOSE is cleared
SRAM_MODELS = $(SRAM_NAMES:%=$(OWN_DIR)/models/%.v)

$(OWN_DIR)/models/%.v: $(KIT_REFERENCE)/sky130_sram_macros/verilog/%.v
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@

# Scan shift: every chain flushed, then a pseudo-random pattern through all
# of them, on the stitched netlist in shift mode.
# $(call scan_shift,NETLIST,DIR)
scan_shift = mkdir -p $(2) && \
    tclsh checks/scan_lengths.tcl $(SCAN_CHAIN_REPORT) $(1) $(SCAN_CHAINS) > $(2)/lengths.txt && \
    { $(call run_simulation,scan_tb,$(SRAM_MODELS) $(1) checks/scan_tb.sv,$$(cat $(2)/lengths.txt),$(2)/scan.log); \
      status=$$?; grep '^scan: chain\|^ERROR' $(2)/scan.log | head -20; \
      [ $$status -eq 0 ] && grep -q '^scan: all $(SCAN_CHAINS) chains pass' $(2)/scan.log; }

check-scan: $(SRAM_MODELS)
	test -f $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(OWN_DIR)/scan)
	@echo "check-scan: $(SCAN_CHAINS) chains of $(SCAN_NETLIST) shift"

# Four states from an unknown start: the control outputs must be known
# from the third clock edge after each reset is asserted.
# $(call xprop_runs,SOURCES,DIR)
xprop_runs = mkdir -p $(2) && failed=0 && \
    for seed in $(XPROP_SEEDS); do \
      $(call run_simulation,xprop_tb,$(SRAM_MODELS) $(1) checks/xprop_tb.sv,+seed=$$seed,$(2)/seed$$seed.log); \
      status=$$?; grep '^xprop:\|^ERROR' $(2)/seed$$seed.log | head -12; \
      [ $$status -eq 0 ] && grep -q '^xprop: pass' $(2)/seed$$seed.log || failed=1; \
    done; [ $$failed -eq 0 ]

check-xprop: $(SRAM_MODELS)
	test -n "$(XPROP_RTL)"
	$(call xprop_runs,$(XPROP_RTL),$(OWN_DIR)/xprop)
	@echo "check-xprop: no control output unknown after reset, seeds $(XPROP_SEEDS)"

# The same on the stitched netlist, where each scan output is driven by the
# last register of its chain.
check-xprop-netlist: $(SRAM_MODELS)
	test -f $(XPROP_NETLIST)
	$(call xprop_runs,$(XPROP_NETLIST),$(OWN_DIR)/xprop_netlist)
	@echo "check-xprop-netlist: no control output of $(XPROP_NETLIST) unknown after reset"

# Clock trees at the slow and fast corners. Register and SRAM clock pins
# are the sinks, and the table goes to clock_tree.rpt.
# $(call clock_tree,DEF,SDC,CORNER,LIBERTY,REPORT,LOG[,SPEF,AIM_LEVELS,AIM_NS])
clock_tree = CHECK_LEFS="$(CHECK_LEFS)" CLOCK_TREE_DEF=$(1) CLOCK_TREE_SDC=$(2) \
    CLOCK_TREE_CORNER=$(3) CLOCK_TREE_LIBERTY="$(4)" CLOCK_TREE_REPORT=$(5) \
    CLOCK_TREE_SPEF="$(if $(7),$(7),$(CLOCK_TREE_SPEF))" CLOCK_TREE_RC=$(CLOCK_TREE_RC) \
    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
    CLOCK_AIM_CLOCK=$(CLOCK_AIM_CLOCK) CLOCK_AIM_LEVELS="$(8)" CLOCK_AIM_INSERTION="$(9)" \
    $(CHECK_OPENROAD) checks/clock_tree.tcl > $(6) 2>&1

check-clock-tree:
	test -f $(CLOCK_TREE_DEF)
	mkdir -p $(OWN_DIR)/clock_tree
	rm -f $(OWN_DIR)/clock_tree.rpt $(OWN_DIR)/clock_tree_typical.rpt $(OWN_DIR)/clock_tree_shift.rpt $(OWN_DIR)/clock_tree/*.log
	touch $(OWN_DIR)/clock_tree.rpt
	failed=0; \
	$(call clock_tree,$(CLOCK_TREE_DEF),$(CLOCK_TREE_SDC),ss_100C_1v60,$(SLOW_LIBERTY) $(MACRO_LIBERTY),$(OWN_DIR)/clock_tree.rpt,$(OWN_DIR)/clock_tree/ss_100C_1v60.log,,$(CLOCK_AIM_LEVELS),$(CLOCK_AIM_SS_NS)) || failed=1; \
	$(call clock_tree,$(CLOCK_TREE_DEF),$(CLOCK_TREE_SDC),ff_n40C_1v95,$(FAST_LIBERTY) $(MACRO_LIBERTY),$(OWN_DIR)/clock_tree.rpt,$(OWN_DIR)/clock_tree/ff_n40C_1v95.log,$(CLOCK_TREE_FAST_SPEF),$(CLOCK_AIM_LEVELS),$(CLOCK_AIM_FF_NS)) || failed=1; \
	$(call clock_tree,$(CLOCK_TREE_DEF),$(CLOCK_TREE_SDC),tt_025C_1v80,$(TYPICAL_LIBERTY) $(MACRO_LIBERTY),$(OWN_DIR)/clock_tree_typical.rpt,$(OWN_DIR)/clock_tree/tt_025C_1v80.log,,$(CLOCK_AIM_LEVELS),$(CLOCK_AIM_TT_NS)) || failed=1; \
	for corner in ss_100C_1v60:$(SLOW_LIBERTY) tt_025C_1v80:$(TYPICAL_LIBERTY) ff_n40C_1v95:$(FAST_LIBERTY); do \
	  $(call clock_tree,$(CLOCK_TREE_DEF),$(CLOCK_SHIFT_SDC),$${corner%%:*},$${corner#*:} $(MACRO_LIBERTY),$(OWN_DIR)/clock_tree_shift.rpt,$(OWN_DIR)/clock_tree/shift_$${corner%%:*}.log) || failed=1; \
	done; \
	grep -h '^FAIL\|^clock tree:\|^clock slew:\|^clock aim:\|^spare registers:' $(OWN_DIR)/clock_tree/*.log; \
	cat $(OWN_DIR)/clock_tree.rpt; \
	[ $$failed -eq 0 ]
	grep -q '^clock tree: ss_100C_1v60 every clock pin reached' $(OWN_DIR)/clock_tree/ss_100C_1v60.log
	grep -q '^clock tree: ff_n40C_1v95 every clock pin reached' $(OWN_DIR)/clock_tree/ff_n40C_1v95.log

# ----------------------------------------------------------------------
# Scan, reset-state and clock-tree checks against known bad inputs
# ----------------------------------------------------------------------

# Two registers exchange their scan inputs, or one chain is cut, in a
# copy of the netlist. The shift must fail and name a chain.
# The chain lengths pass over the derivative's spare flops, whose clock and
# reset are tied, and fail on a copy whose spare flop has a free reset or
# takes the clock
.PHONY: check-scan-lengths-fault
SCAN_LENGTH_NETLIST ?= build/dfc_compact/place/dfc.v
SCAN_LENGTH_REPORT  ?= build/dfc_compact/place/place.log
check-scan-lengths-fault:
	mkdir -p $(OWN_DIR)/scan_lengths
	tclsh checks/scan_lengths.tcl $(SCAN_LENGTH_REPORT) $(SCAN_LENGTH_NETLIST) $(SCAN_CHAINS) > /dev/null
	for fault in RESET_B:core_rst_n CLK:core_clk; do \
	  copy=$(OWN_DIR)/scan_lengths/$${fault%%:*}.v; \
	  python3 checks/plant_spare_flop.py $(SCAN_LENGTH_NETLIST) $${fault%%:*} $${fault#*:} $$copy || exit 1; \
	  if tclsh checks/scan_lengths.tcl $(SCAN_LENGTH_REPORT) $$copy $(SCAN_CHAINS) > /dev/null 2> $$copy.log; then \
	    echo "check-scan-lengths-fault: the copy with $$fault passed"; exit 1; fi; \
	  grep -q '^FAIL scan lengths: register without scan' $$copy.log \
	    || { echo "check-scan-lengths-fault: the copy with $$fault failed for another reason"; cat $$copy.log; exit 1; }; \
	done
	@echo "check-scan-lengths-fault: both planted spare flops were found"

check-scan-faults: $(SRAM_MODELS)
	test -f $(SCAN_NETLIST)
	mkdir -p $(OWN_DIR)/scan_faults
	for fault in $(SCAN_FAULTS); do \
	  awk -v fault=$$fault -f tests/cases/scan_faults/plant.awk $(SCAN_NETLIST) $(SCAN_NETLIST) \
	    > $(OWN_DIR)/scan_faults/$$fault.v || exit 1; \
	  if $(call scan_shift,$(OWN_DIR)/scan_faults/$$fault.v,$(OWN_DIR)/scan_faults/$$fault); then \
	    echo "check-scan-faults: the $$fault fault shifted clean"; exit 1; fi; \
	  grep -q '^scan: chain .*FAIL' $(OWN_DIR)/scan_faults/$$fault/scan.log \
	    || { echo "check-scan-faults: the $$fault run failed without naming a chain"; exit 1; }; \
	done
	@echo "check-scan-faults: every planted scan fault was found"

# A copy of the RTL with the reset taken off the normal-stream ready flop
check-xprop-fault: $(SRAM_MODELS)
	rm -rf $(OWN_DIR)/xprop_fault
	mkdir -p $(OWN_DIR)/xprop_fault/source
	cp --parents $(XPROP_RTL) $(OWN_DIR)/xprop_fault/source
	patch -p1 -d $(OWN_DIR)/xprop_fault/source < tests/cases/xprop_fault/ready_reset.patch
	if $(call xprop_runs,$(addprefix $(OWN_DIR)/xprop_fault/source/,$(XPROP_RTL)),$(OWN_DIR)/xprop_fault); then \
	  echo "check-xprop-fault: the unreset ready flop passed"; exit 1; fi
	grep -q '^ERROR.*xprop: normal_ready is' $(OWN_DIR)/xprop_fault/seed*.log
	@echo "check-xprop-fault: the unknown ready output was found"

# A hand-written layout: core_clk has no tree and one report_clk register
# has its clock pin open. Its copy gains the three spare flops of
# check-faults, with the free reset on a logic net, and only the flop
# with the free reset may be reported.
check-clock-tree-fault:
	mkdir -p $(OWN_DIR)/clock_tree_fault
	rm -f $(OWN_DIR)/clock_tree_fault/clock_tree.rpt
	touch $(OWN_DIR)/clock_tree_fault/clock_tree.rpt
	$(call spare_registers,tests/cases/clock_tree_fault/dfc.def,core_clk,core_data,$(OWN_DIR)/clock_tree_fault/dfc.def)
	! $(call clock_tree,$(OWN_DIR)/clock_tree_fault/dfc.def,tests/cases/clock_tree_fault/dfc.sdc,ss_100C_1v60,$(SLOW_LIBERTY),$(OWN_DIR)/clock_tree_fault/clock_tree.rpt,$(OWN_DIR)/clock_tree_fault/clock_tree.log)
	grep -q '^FAIL .*core_clk has no tree' $(OWN_DIR)/clock_tree_fault/clock_tree.log
	grep -q '^FAIL .*no clock reaches report_open/CLK' $(OWN_DIR)/clock_tree_fault/clock_tree.log
	grep -q '^FAIL .*no clock reaches spare_90_dfrtp_1_2/CLK' $(OWN_DIR)/clock_tree_fault/clock_tree.log
	! grep '^FAIL .*spare_90_dfrtp_1_1' $(OWN_DIR)/clock_tree_fault/clock_tree.log
	$(call held_spare_only,$(OWN_DIR)/clock_tree_fault/clock_tree.log,spare registers: ss_100C_1v60 1 with)
	! $(MAKE) --no-print-directory CLOCK_SLEW_LIMIT=0.02 OWN_DIR=$(OWN_DIR)/clock_slew_fault clock-slew-fault-run
	grep -q '^FAIL .*slew .* ns over 0.02 ns' $(OWN_DIR)/clock_slew_fault/clock_tree.log
	! $(MAKE) --no-print-directory CLOCK_AIM_CLOCK=report_clk OWN_DIR=$(OWN_DIR)/clock_aim_fault clock-aim-fault-run
	grep -q '^clock aim: ss_100C_1v60 report_clk levels 1-1 against at most 0' $(OWN_DIR)/clock_aim_fault/clock_tree.log
	grep -q '^FAIL .*deepest clock pin of report_clk lies at buffer level 1, over its aim of 0$$' $(OWN_DIR)/clock_aim_fault/clock_tree.log
	grep -q '^FAIL .*last clock pin of report_clk is reached at .* ns, over its aim of 0.001 ns' $(OWN_DIR)/clock_aim_fault/clock_tree.log
	@echo "check-clock-tree-fault: the missing tree, the open clock pin, the spare flop with a free reset, a clock slew over its limit and a tree over its aim were found"

# ----------------------------------------------------------------------
# SRAM input slew
# ----------------------------------------------------------------------

# The largest slew at every input pin of every SRAM macro of a final
# layout (address, data, mask, selects, write enable, clocks), at each of
# the three corners on the views' extraction of that corner, against the
# 0.5 ns that the specification holds the SRAM inputs to. A missing file,
# a pin without a slew, an unconnected pin or a corner without its PASS
# line fails. The fault connects 100 more cell inputs to one address net
# of the block's final layout, which must fail at that pin.
SRAM_SLEW_LIMIT ?= 0.5
SRAM_SLEW_DEF   ?= $(BUILD)/final/$(BLOCK).def
SRAM_SLEW_VIEWS ?= $(BUILD)/views
SRAM_SLEW_SDC   ?= $(MODE_SDC_PREFIX)_func.sdc
SRAM_SLEW_CORNERS = ss_100C_1v60:$(SLOW_LIBERTY):max tt_025C_1v80:$(TYPICAL_LIBERTY):nom \
                    ff_n40C_1v95:$(FAST_LIBERTY):min

# $(call sram_slew,CORNER,CELL_LIBERTY,SPEF,LOG,FAULT_LOAD)
sram_slew = CHECK_LEFS="$(CHECK_LEFS)" SRAM_SLEW_DEF=$(SRAM_SLEW_DEF) SRAM_SLEW_CORNER=$(1) \
    SRAM_SLEW_LIBERTY="$(2) $(MACRO_LIBERTY)" SRAM_SLEW_SPEF=$(3) SRAM_SLEW_SDC=$(SRAM_SLEW_SDC) \
    SRAM_SLEW_LIMIT=$(SRAM_SLEW_LIMIT) SRAM_SLEW_FAULT_LOAD="$(5)" \
    $(CHECK_OPENROAD) checks/sram_slew.tcl > $(4) 2>&1

.PHONY: check-sram-slew check-sram-slew-fault
check-sram-slew:
	test -f $(SRAM_SLEW_DEF)
	mkdir -p $(OWN_DIR)/sram_slew
	rm -f $(OWN_DIR)/sram_slew/*.log
	failed=0; \
	for corner in $(SRAM_SLEW_CORNERS); do \
	  name=$${corner%%:*}; rest=$${corner#*:}; liberty=$${rest%%:*}; spef=$(SRAM_SLEW_VIEWS)/$(BLOCK)_$${rest#*:}.spef; \
	  if [ ! -f $$spef ]; then echo "FAIL sram slew: $$name $$spef is missing"; failed=1; continue; fi; \
	  $(call sram_slew,$$name,$$liberty,$$spef,$(OWN_DIR)/sram_slew/$$name.log) || failed=1; \
	  grep -q "^PASS sram slew: $$name " $(OWN_DIR)/sram_slew/$$name.log || failed=1; \
	done; \
	grep -h '^sram slew:\|^FAIL\|^PASS\|rror' $(OWN_DIR)/sram_slew/*.log; \
	[ $$failed -eq 0 ]
	@echo "check-sram-slew: every SRAM input of $(SRAM_SLEW_DEF) within $(SRAM_SLEW_LIMIT) ns at three corners"

check-sram-slew-fault:
	test -f $(SRAM_SLEW_DEF)
	mkdir -p $(OWN_DIR)/sram_slew_fault
	rm -f $(OWN_DIR)/sram_slew_fault/*.log
	! $(call sram_slew,ss_100C_1v60,$(SLOW_LIBERTY),$(SRAM_SLEW_VIEWS)/$(BLOCK)_max.spef,$(OWN_DIR)/sram_slew_fault/ss_100C_1v60.log,100)
	grep '^FAIL sram slew: ss_100C_1v60 .*/addr0\[0\] .* ns over the 0.500 ns limit' $(OWN_DIR)/sram_slew_fault/ss_100C_1v60.log
	! grep -q '^PASS' $(OWN_DIR)/sram_slew_fault/ss_100C_1v60.log
	@echo "check-sram-slew-fault: 100 more loads on one address net drive its SRAM pin over the limit, and the check fails there"

# The same faulty layout against a slew limit below its clock buffers' own
.PHONY: clock-slew-fault-run
clock-slew-fault-run:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/clock_tree.rpt
	touch $(OWN_DIR)/clock_tree.rpt
	$(call clock_tree,tests/cases/clock_tree_fault/dfc.def,tests/cases/clock_tree_fault/dfc.sdc,ss_100C_1v60,$(SLOW_LIBERTY),$(OWN_DIR)/clock_tree.rpt,$(OWN_DIR)/clock_tree.log)

# The same faulty layout against an aim of no buffer level and 1 ps
.PHONY: clock-aim-fault-run
clock-aim-fault-run:
	mkdir -p $(OWN_DIR)
	rm -f $(OWN_DIR)/clock_tree.rpt
	touch $(OWN_DIR)/clock_tree.rpt
	$(call clock_tree,tests/cases/clock_tree_fault/dfc.def,tests/cases/clock_tree_fault/dfc.sdc,ss_100C_1v60,$(SLOW_LIBERTY),$(OWN_DIR)/clock_tree.rpt,$(OWN_DIR)/clock_tree.log,,0,0.001)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEWS_FAULT_CASE ?= tests/cases/views_fault
VIEWS_DERATES    ?= constraints/dfc_sram_derates.tcl

.PHONY: check-views check-eco-views check-views-fault

check-views:
	python3 checks/views_check.py --views $(VIEWS) --def $(BUILD)/final/$(BLOCK).def --derates $(VIEWS_DERATES)

check-eco-views:
	python3 checks/views_check.py --views $(ECO_VIEWS) --def $(ECO_DIR)/$(BLOCK).def --derates $(VIEWS_DERATES)

# A hand-made views folder: one LEF pin renamed, one Liberty bus a bit
# wider, an SDC port that the netlist lacks, a manifest that lists a file
# the folder lacks and leaves out one it holds, and no layout or
# parasitics at all. Its SDCs source the budget procedures, call one of
# them, read the environment, give an output delay without a clock, and
# carry the slow SRAM derates at the fast corner. The check must fail and
# name each of them.
VIEWS_FAULTS = 'FAIL files: .*dfc\.gds, dfc_max\.spef, dfc_min\.spef, dfc_nom\.spef' \
               'FAIL lef_def: LEF pins not in the DEF: core_reset_n' \
               'FAIL lef_def: DEF pins missing from the LEF: core_rst_n' \
               'FAIL liberty: dfc_tt_025C_1v80\.lib has result_data as output \[4:0\]' \
               'FAIL sdc: dfc_func_ss_100C_1v60\.sdc names no port of the netlist: result_ready' \
               'FAIL sdc_standalone: dfc_func_tt_025C_1v80\.sdc sources /opt/signoff/sdc\.tcl, which is not in the views folder' \
               'FAIL sdc_standalone: dfc_func_tt_025C_1v80\.sdc calls at_mean_arrival' \
               'FAIL sdc_standalone: dfc_func_ff_n40C_1v95\.sdc calls mean_clock_arrival' \
               'FAIL sdc_standalone: dfc_shift_tt_025C_1v80\.sdc reads the environment' \
               'FAIL sdc_standalone: dfc_shift_ss_100C_1v60\.sdc has a port delay without -clock' \
               'FAIL sram_derates: dfc_shift_ff_n40C_1v95\.sdc derates the SRAMs late cell_delay by 1\.9 where the fast row gives 1\.1' \
               'FAIL manifest: dfc_min\.spef is listed but does not exist' \
               'FAIL manifest: dfc_shift_ss_100C_1v60\.sdc is in the folder but not listed'

check-views-fault:
	mkdir -p $(CHECKS_DIR)/faults
	! python3 checks/views_check.py --views $(VIEWS_FAULT_CASE)/views --def $(VIEWS_FAULT_CASE)/dfc.def \
	    --derates $(VIEWS_DERATES) > $(CHECKS_DIR)/faults/views.log 2>&1
	cat $(CHECKS_DIR)/faults/views.log
	for fault in $(VIEWS_FAULTS); do \
	  grep -q "^$$fault" $(CHECKS_DIR)/faults/views.log \
	    || { echo "check-views-fault: the check missed $$fault"; exit 1; }; \
	done
	@echo "check-views-fault: every planted fault was found"

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# Spare groups against the configuration's settings and the placement's
# plan: the mix and tie of every group, its tie net, its box, the reach
# from every logic cell, the area share and the groups that each band's
# logic needs. SPARE_USED names the spares that an ECO has connected, by
# comma or space, which must then be driven and have a load.
SPARE_DEF   ?= $(BUILD)/final/$(BLOCK).def
SPARE_PLAN  ?= $(BUILD)/place/spares.tsv
SPARE_BANDS ?= $(BUILD)/place/spare_bands.tsv
SPARE_SETUP ?= flow/$(CONFIG)/setup.tcl
SPARE_USED  ?=
SPARE_LEFS   = $(CELL_LEF) $(MACROS:%=$(SRAM_DIR)/lef/%.lef)

# $(call spare_check,DEF,PLAN,BANDS,SETUP,USED)
spare_check = python3 checks/spare_cells.py --def $(1) --plan $(2) --bands $(3) --setup $(4) --lef $(SPARE_LEFS) \
    $(if $(5),--used "$(5)")

.PHONY: check-spares check-spares-placed check-spares-fault
check-spares:
	mkdir -p $(CHECKS_DIR)
	$(call spare_check,$(SPARE_DEF),$(SPARE_PLAN),$(SPARE_BANDS),$(SPARE_SETUP),$(SPARE_USED)) > $(CHECKS_DIR)/spares_$(CONFIG).log 2>&1; \
	  status=$$?; cat $(CHECKS_DIR)/spares_$(CONFIG).log; exit $$status

# The same on the derivative's placement, which CI has just built
check-spares-placed:
	$(MAKE) --no-print-directory check-spares $(COMPACT_SETTINGS) SPARE_DEF=$(COMPACT_BUILD)/place/$(BLOCK).def

# Copies of the derivative's placement with one group removed, one spare
# input moved onto a logic net, a spare listed as used with an input left
# floating and its output open, and groups taken from the band with the
# most logic until it holds fewer than its logic needs. The check must
# fail on each and give every error that the planted fault implies.
SPARE_FAULT_DEF   ?= build/dfc_compact/place/dfc.def
SPARE_FAULT_PLAN  ?= build/dfc_compact/place/spares.tsv
SPARE_FAULT_BANDS ?= build/dfc_compact/place/spare_bands.tsv
SPARE_FAULT_SETUP ?= flow/dfc_compact/setup.tcl
SPARE_FAULTS       = missing_group moved_input used_open band_shortfall

check-spares-fault:
	mkdir -p $(CHECKS_DIR)/faults
	for fault in $(SPARE_FAULTS); do \
	  copy=$(CHECKS_DIR)/faults/spares_$$fault; \
	  python3 checks/spare_cells.py --def $(SPARE_FAULT_DEF) --plant $$fault --out $$copy.def \
	    --lef $(SPARE_LEFS) --setup $(SPARE_FAULT_SETUP) --bands $(SPARE_FAULT_BANDS) > $$copy.plant \
	    || { cat $$copy.plant; exit 1; }; \
	  sed -n 's/^expect: //p' $$copy.plant > $$copy.expect; \
	  test -s $$copy.expect || { echo "check-spares-fault: no $$fault fault was planted"; exit 1; }; \
	  used=$$(sed -n 's/^used: //p' $$copy.plant); \
	  if $(call spare_check,$$copy.def,$(SPARE_FAULT_PLAN),$(SPARE_FAULT_BANDS),$(SPARE_FAULT_SETUP),$$used) > $$copy.log 2>&1; then \
	    echo "check-spares-fault: the $$fault copy passed"; exit 1; fi; \
	  while read -r expected; do \
	    grep -qxF "$$expected" $$copy.log \
	      || { echo "check-spares-fault: the $$fault copy failed without '$$expected'"; grep '^ERROR\|^FAIL' $$copy.log | head; exit 1; }; \
	    echo "$$fault: $$expected"; \
	  done < $$copy.expect || exit 1; \
	  rm -f $$copy.def; \
	done
	@echo "check-spares-fault: the missing group, the moved input, the floating used spare and the short band were found"
