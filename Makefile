# ----------------------------------------------------------------------
# Makefile
# Implementation flow of the dfc block
# ----------------------------------------------------------------------

BLOCK   ?= dfc
ENGINES ?= 10
THREADS ?= 8

# A configuration is one layout of the block: its settings and floorplan
# stand in flow/$(CONFIG), its build in build/$(CONFIG). dfc is the block
# as released; dfc_compact is the compact derivative (make compact-TARGET).
CONFIG  := $(BLOCK)
BUILD   ?= build/$(CONFIG)

RTL        ?= $(sort $(wildcard rtl/*.sv))
PARAMETERS ?= ENGINES=$(ENGINES)
KEEP_MODULES ?= dfc_ingress dfc_align dfc_assoc dfc_feature dfc_ensemble dfc_tree_engine dfc_egress
# Constraints of each mode stand in MODE_SDC_PREFIX_MODE.sdc
MODE_SDC_PREFIX ?= constraints/$(BLOCK)
SDC        ?= $(MODE_SDC_PREFIX)_func.sdc
SDC_INCLUDE_DIR ?= /opt/signoff

# Signals stay on met1 to met4, and met5 carries only the power grid
MIN_ROUTING_LAYER := met1
MAX_ROUTING_LAYER := met4
MIN_CLOCK_LAYER   := met3

include tools/tools.mk
-include checks/checks.mk
include checks/pins.mk

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
KIT          := $(BUILD)/kit

# Kit files that the build writes itself, such as the updated kit of the
# compact derivative, join the stamps of every stage.
KIT_INPUTS   :=

TECH_LEF        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF        := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIBERTY    := $(CELL_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYPICAL_LIBERTY := $(CELL_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
FAST_LIBERTY    := $(CELL_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

MACROS        := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
MACRO_LEF     := $(MACROS:%=$(KIT)/%.lef)
MACRO_LIBERTY := $(MACROS:%=$(KIT)/%.lib)
MACRO_GDS     := $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
CELL_GDS      := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
RCX_DIR       := $(PDK_ROOT)/sky130A/libs.tech/openlane
SET_RC        := $(PLATFORM_DIR)/setRC.tcl

# Probe cells carry shapes on every layer, and the low-power cells
# need supplies that the block does not have.
DONT_USE := sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

# Run-time copies of the SRAM views. The Liberty states 0.5 ns as its
# default limit, which the timer applies to outputs only, so every input
# gets it as its own limit. The address and mask pins lose their 0.04 ns
# limit, which no cell can meet. The LEF gains a gate area on every input
# pin so that antenna repair sees the nets into the macros.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib Makefile
	@mkdir -p $(@D)
	awk '/max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ { print "        max_transition : 0.5 ;" }' $< > $@

$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef Makefile
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< \
	    | sed -e 's/^VERSION 5\.4 ;/VERSION 5.7 ;/' > $@

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A stage depends on the stamp of its inputs. The stamp is rewritten only
# when the content of an input or a setting changes, so that a new date
# alone never redoes a stage. Inputs are named without their folder, so a
# build folder that is moved or linked elsewhere keeps its stamps.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do \
	     echo "$$(sha1sum < $$file | cut -c1-40)  $$(basename $$file)"; \
	   done; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# A recipe that fails leaves no target behind
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------

export FLOW_BLOCK           = $(BLOCK)
export FLOW_CONFIG          = $(CONFIG)
export FLOW_BUILD           = $(BUILD)
export FLOW_THREADS         = $(THREADS)
export FLOW_SDC             = $(SDC)
export FLOW_CLOCK_SCRIPT    = $(CLOCK_SCRIPT)
export FLOW_PLATFORM_DIR    = $(PLATFORM_DIR)
export FLOW_RCX_DIR         = $(RCX_DIR)
export FLOW_SET_RC          = $(SET_RC)
export FLOW_TECH_LEF        = $(TECH_LEF)
export FLOW_CELL_LEF        = $(CELL_LEF)
export FLOW_MACRO_LEF       = $(MACRO_LEF)
export FLOW_SLOW_LIBERTY    = $(SLOW_LIBERTY)
export FLOW_TYPICAL_LIBERTY = $(TYPICAL_LIBERTY)
export FLOW_FAST_LIBERTY    = $(FAST_LIBERTY)
export FLOW_MACRO_LIBERTY   = $(MACRO_LIBERTY)
export FLOW_CELL_GDS        = $(CELL_GDS)
export FLOW_MACRO_GDS       = $(MACRO_GDS)
export FLOW_DONT_USE        = $(DONT_USE)
export FLOW_MIN_ROUTING_LAYER = $(MIN_ROUTING_LAYER)
export FLOW_MAX_ROUTING_LAYER = $(MAX_ROUTING_LAYER)
export FLOW_MIN_CLOCK_LAYER   = $(MIN_CLOCK_LAYER)

FLOW_LIBRARY := flow/common.tcl flow/$(CONFIG)/setup.tcl $(FLOW_LAYOUT_HOOK)
KIT_FILES    := $(MACRO_LEF) $(MACRO_LIBERTY)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

.PHONY: synth
synth: $(BUILD)/synth/$(BLOCK).v

$(BUILD)/synth/inputs.sum: $(RTL) $(SDC) tools/synth.tcl $(KIT_FILES) $(KIT_INPUTS) FORCE
	$(call stamp,$(PARAMETERS) $(DONT_USE) $(KEEP_MODULES))

$(BUILD)/synth/$(BLOCK).v: $(BUILD)/synth/inputs.sum flow/cell_report.tcl
	rm -rf $(BUILD)/synth/stages
	$(call run_synthesis,$(BUILD)/synth)
	tclsh flow/cell_report.tcl $@ | tee $(BUILD)/synth/cell_report.txt

# ----------------------------------------------------------------------
# Floorplan, power grid and scan flops
# ----------------------------------------------------------------------

.PHONY: floorplan
floorplan: $(BUILD)/floorplan/$(BLOCK).odb

# Shared scripts that a configuration's floorplan script sources
FLOORPLAN_SCRIPTS ?=

FLOORPLAN_INPUTS := $(BUILD)/synth/$(BLOCK).v $(FLOW_LIBRARY) flow/floorplan.tcl \
    flow/pdn.tcl flow/scan_swap.tcl flow/$(CONFIG)/floorplan.tcl flow/$(BLOCK)/pin_order.txt \
    $(FLOORPLAN_SCRIPTS)

# Settings of the floorplan script that a configuration takes from make
FLOORPLAN_SETTINGS :=
export FLOW_FLOORPLAN_SETTINGS = $(FLOORPLAN_SETTINGS)

$(BUILD)/floorplan/inputs.sum: $(FLOORPLAN_INPUTS) $(SDC) $(KIT_FILES) $(KIT_INPUTS) FORCE
	$(call stamp,$(if $(FLOORPLAN_SETTINGS),floorplan settings: $(FLOORPLAN_SETTINGS)))

$(BUILD)/floorplan/$(BLOCK).odb: $(BUILD)/floorplan/inputs.sum
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan/floorplan.log)

# ----------------------------------------------------------------------
# Placement and scan stitching
# ----------------------------------------------------------------------

.PHONY: place
place: $(BUILD)/place/$(BLOCK).odb $(BUILD)/place/$(BLOCK).png

PLACE_INPUTS := $(BUILD)/floorplan/$(BLOCK).odb $(FLOW_LIBRARY) flow/place.tcl \
    flow/scan_stitch.tcl flow/report.tcl

$(BUILD)/place/inputs.sum: $(PLACE_INPUTS) $(SDC) $(KIT_INPUTS) FORCE
	$(call stamp)

$(BUILD)/place/$(BLOCK).odb: $(BUILD)/place/inputs.sum
	$(call run_layout,flow/place.tcl,$(BUILD)/place/place.log)

$(BUILD)/place/$(BLOCK).png: $(BUILD)/place/$(BLOCK).odb flow/picture.tcl
	FLOW_PICTURE_STAGE=place $(call run_viewer,flow/picture.tcl,$(BUILD)/place/picture.log)

# ----------------------------------------------------------------------
# Clock trees and timing repair
# ----------------------------------------------------------------------

.PHONY: cts
cts: $(BUILD)/cts/$(BLOCK).odb

# The clock plan; flow/$(BLOCK)/clock_regions.tcl is the region trial of
# release 1.1. CLOCK_PLAN names parts of the plan to build beside the
# kept ones, as the trials of release 1.2 did (flow/$(BLOCK)/clock.tcl).
CLOCK_SCRIPT ?= flow/$(BLOCK)/clock.tcl
CLOCK_PLAN   ?=
export FLOW_CLOCK_PLAN = $(CLOCK_PLAN)

CTS_INPUTS := $(BUILD)/place/$(BLOCK).odb $(FLOW_LIBRARY) flow/cts.tcl $(CLOCK_SCRIPT) flow/report.tcl

$(BUILD)/cts/inputs.sum: $(CTS_INPUTS) $(SDC) $(KIT_INPUTS) FORCE
	$(call stamp,clock plan: $(CLOCK_PLAN))

$(BUILD)/cts/$(BLOCK).odb: $(BUILD)/cts/inputs.sum
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts/cts.log)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

.PHONY: route
route: $(BUILD)/route/$(BLOCK).odb

ROUTE_INPUTS := $(BUILD)/cts/$(BLOCK).odb $(FLOW_LIBRARY) flow/route.tcl flow/report.tcl

$(BUILD)/route/inputs.sum: $(ROUTE_INPUTS) $(SDC) $(KIT_INPUTS) FORCE
	$(call stamp)

$(BUILD)/route/$(BLOCK).odb: $(BUILD)/route/inputs.sum
	$(call run_layout,flow/route.tcl,$(BUILD)/route/route.log)

# ----------------------------------------------------------------------
# Fill, extraction and GDS
# ----------------------------------------------------------------------

.PHONY: final gds
final: $(BUILD)/final/$(BLOCK).odb $(BUILD)/final/$(BLOCK).png
gds: $(BUILD)/final/$(BLOCK).gds

FINAL_INPUTS := $(BUILD)/route/$(BLOCK).odb $(FLOW_LIBRARY) flow/finish.tcl flow/report.tcl

$(BUILD)/final/inputs.sum: $(FINAL_INPUTS) $(SDC) $(KIT_INPUTS) FORCE
	$(call stamp)

$(BUILD)/final/$(BLOCK).odb: $(BUILD)/final/inputs.sum
	$(call run_layout,flow/finish.tcl,$(BUILD)/final/final.log)

$(BUILD)/final/$(BLOCK).gds: $(BUILD)/final/$(BLOCK).odb flow/gds.py $(MACRO_LEF)
	$(call run_klayout,flow/gds.py,$(BUILD)/final/gds.log)

$(BUILD)/final/$(BLOCK).png: $(BUILD)/final/$(BLOCK).odb flow/picture.tcl
	FLOW_PICTURE_STAGE=final $(call run_viewer,flow/picture.tcl,$(BUILD)/final/picture.log)

include flow/views.mk

# ----------------------------------------------------------------------
# Housekeeping
# ----------------------------------------------------------------------

.PHONY: clean
clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final $(VIEWS) $(KIT)

include eco/eco.mk
include eco/rev2.mk
include eco/compact_eco.mk

# ----------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------

# dfc_compact is the same RTL, ports, pin order, clocks and constraints in
# a compact outline, built on the updated kit from synthesis on. Any
# target of this Makefile runs for it as compact-TARGET, for example
# 'make compact-place' or 'make compact-gds'. Its own scripts stand in
# flow/dfc_compact, and the generic stages are the block's.
COMPACT       := dfc_compact
COMPACT_BUILD := build/$(COMPACT)
COMPACT_KIT_INPUTS = $(ECO_TECH_LEF) $(ECO_KIT)/setRC.tcl \
    $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(ECO_KIT)/sky130_fd_sc_hd__$(corner).lib) \
    $(foreach rc,min nom max,$(ECO_KIT)/rules.openrcx.sky130A.$(rc).calibre)
# The cells that the kit update bans, from its own list, are also kept
# from every step of the derivative, although its Liberty no longer has them
BANNED_CELLS := $(shell cd eco && python3 -c 'from kit_update import BANNED; print(" ".join(BANNED))')

COMPACT_SETTINGS = CONFIG=$(COMPACT) BUILD=$(COMPACT_BUILD) DONT_USE="$(DONT_USE) $(BANNED_CELLS)" \
    TECH_LEF=$(ECO_TECH_LEF) SET_RC=$(ECO_KIT)/setRC.tcl RCX_DIR=$(ECO_KIT) \
    SLOW_LIBERTY=$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) \
    TYPICAL_LIBERTY=$(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY)) \
    FAST_LIBERTY=$(ECO_KIT)/$(notdir $(FAST_LIBERTY)) \
    KIT_INPUTS="$(COMPACT_KIT_INPUTS)" \
    VIEW_KIT=updated VIEW_LIBERTY_DIR=$(ECO_KIT) VIEW_RC_RULES=$(ECO_KIT) VIEW_CONFIGURATION=$(COMPACT) \
    CLOCK_TREE_RC=$(ECO_KIT)/setRC.tcl

.PHONY: compact compact-own-checks check-compact-views signoff-compact
compact: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory gds views $(COMPACT_SETTINGS)

compact-%: $(ECO_KIT_CHECK) FORCE
	$(MAKE) --no-print-directory $* $(COMPACT_SETTINGS)

# Crowded places of the placed design and their picture, for comparing
# arrangements (FLOORPLAN_SETTINGS and COMPACT_BUILD name a trial)
.PHONY: congestion
congestion: $(BUILD)/place/$(BLOCK).odb flow/congestion.tcl flow/congestion_map.py
	$(call run_layout,flow/congestion.tcl,$(BUILD)/place/congestion.log)
	python3 flow/congestion_map.py --def $(BUILD)/place/$(BLOCK).def --crowded $(BUILD)/place/crowded.rpt \
	    --lef $(MACRO_LEF) --out $(BUILD)/place/$(BLOCK)_congestion.ppm
	convert $(BUILD)/place/$(BLOCK)_congestion.ppm $(BUILD)/place/$(BLOCK)_congestion.png

# The early sign-off of the derivative on its own placement, for CI
.PHONY: compact-signoff-early
compact-signoff-early: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory place $(COMPACT_SETTINGS)
	signoff run signoff/dfc_compact.toml -j $(CHECK_THREADS) --early $(COMPACT_BUILD)/place/$(BLOCK).def \
	    --out $(CHECKS_DIR)/compact/signoff-early

# The block's own checks on the derivative's layout: scan shift through
# every chain, four-state reset on the final netlist, clock trees,
# floorplan, pins and utilization at placement, no banned cell, the spare
# groups, and the final netlist against the RTL
COMPACT_CHECK_SETTINGS = CHECKS_DIR=build/checks/compact OWN_DIR=build/checks/own_compact \
    PLACED_DEF=$(COMPACT_BUILD)/place/dfc.def SYNTH_NETLIST=$(COMPACT_BUILD)/synth/dfc.v \
    SCAN_NETLIST=$(COMPACT_BUILD)/final/dfc.v SCAN_CHAIN_REPORT=$(COMPACT_BUILD)/place/place.log \
    CLOCK_TREE_DEF=$(COMPACT_BUILD)/final/dfc.def CLOCK_TREE_SPEF=$(COMPACT_BUILD)/final/dfc.spef \
    CLOCK_TREE_FAST_SPEF=$(COMPACT_BUILD)/final/dfc_min.spef TARGET_UTILIZATION=65 \
    EQUIVALENCE_STAGES=$(COMPACT_BUILD)/synth/stages EQUIVALENCE_DEF=$(COMPACT_BUILD)/final/dfc.def \
    BANNED_NETLIST=$(COMPACT_BUILD)/final/dfc.v SIGNOFF_CONFIG=signoff/dfc_compact.toml \
    CELL_LIB=$(abspath $(ECO_KIT)/$(notdir $(SLOW_LIBERTY)))

compact-own-checks: $(ECO_KIT_CHECK)
	failed=""; \
	for step in check-floorplan check-scan check-xprop-netlist check-clock-tree check-sram-slew check-banned-cells check-spares check-equivalence; do \
	  $(MAKE) --no-print-directory $$step $(COMPACT_SETTINGS) $(COMPACT_CHECK_SETTINGS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-own-checks: failed:$$failed"; exit 1; fi; \
	echo "compact-own-checks: every check passed"

check-compact-views: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory check-views $(COMPACT_SETTINGS)

signoff-compact: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory compact-gds
	signoff run signoff/dfc_compact.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_compact

# ----------------------------------------------------------------------
# 90 MHz grade
# ----------------------------------------------------------------------

# dfc_fast is the block at 90 MHz in its outline and pin positions, built
# on the updated kit from synthesis on. Any target of this Makefile runs
# for it as fast-TARGET. Its RTL is the file list of design_fast.json: the
# frozen files, with the grade's changed modules from rtl/fast in place of
# their frozen namesakes. Its constraints are constraints/dfc_fast_MODE.sdc,
# its own scripts stand in flow/dfc_fast, and the generic stages are the
# block's.
FAST       := dfc_fast
FAST_BUILD := build/$(FAST)
FAST_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_fast.json"))["files"]))')

FAST_SETTINGS = CONFIG=$(FAST) BUILD=$(FAST_BUILD) DONT_USE="$(DONT_USE) $(BANNED_CELLS)" \
    TECH_LEF=$(ECO_TECH_LEF) SET_RC=$(ECO_KIT)/setRC.tcl RCX_DIR=$(ECO_KIT) \
    SLOW_LIBERTY=$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) \
    TYPICAL_LIBERTY=$(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY)) \
    FAST_LIBERTY=$(ECO_KIT)/$(notdir $(FAST_LIBERTY)) \
    KIT_INPUTS="$(COMPACT_KIT_INPUTS)" \
    VIEW_KIT=updated VIEW_LIBERTY_DIR=$(ECO_KIT) VIEW_RC_RULES=$(ECO_KIT) VIEW_CONFIGURATION=$(FAST) \
    CLOCK_TREE_RC=$(ECO_KIT)/setRC.tcl RTL="$(FAST_RTL)" MODE_SDC_PREFIX=constraints/$(FAST)

.PHONY: fast fast-own-checks check-fast-views signoff-fast fast-signoff-early fast-signoff-bench
fast: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory gds views $(FAST_SETTINGS)

fast-%: $(ECO_KIT_CHECK) FORCE
	$(MAKE) --no-print-directory $* $(FAST_SETTINGS)

# The early sign-off of the grade on its own placement, and its lock,
# design and bench checks on its own RTL, for CI
fast-signoff-early: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory place $(FAST_SETTINGS)
	signoff run signoff/dfc_fast.toml -j $(CHECK_THREADS) --early $(FAST_BUILD)/place/$(BLOCK).def \
	    --out $(CHECKS_DIR)/fast/signoff-early

fast-signoff-bench:
	signoff run signoff/dfc_fast.toml -j $(CHECK_THREADS) --only lock,design,bench --out $(CHECKS_DIR)/fast/signoff-bench

# The pin check's planted faults on the grade's placement, for CI, which
# has no LEF view of its own: the LEF fault takes the hand-made views
# folder's LEF, whose pins include core_clk
.PHONY: check-fast-pins-fault check-fast-pins-placed
check-fast-pins-fault: fast-signoff-early
	$(MAKE) --no-print-directory check-pins-fault PIN_FAULT_DEF=$(FAST_BUILD)/place/$(BLOCK).def \
	    PIN_FAULT_LEF=$(VIEWS_FAULT_CASE)/views/dfc.lef PIN_FAULT_PIN=core_clk CHECKS_DIR=$(CHECKS_DIR)/fast

# The grade's placed outline and pins against run 38's, from the committed
# excerpt of its DEF, for CI
check-fast-pins-placed: fast-signoff-early
	$(MAKE) --no-print-directory check-pins-excerpt PIN_EXCERPT_DESIGN=$(FAST_BUILD)/place/$(BLOCK).def

# The block's own checks on the grade's layout: floorplan, pins and
# utilization at placement, scan shift through every chain, four-state
# reset on the final netlist, clock trees, no banned cell, the final
# netlist against the grade's RTL, and the outline, pins and LEF view
# against the block's run 38
FAST_CHECK_SETTINGS = CHECKS_DIR=build/checks/fast OWN_DIR=build/checks/own_fast \
    PLACED_DEF=$(FAST_BUILD)/place/dfc.def SYNTH_NETLIST=$(FAST_BUILD)/synth/dfc.v \
    SCAN_NETLIST=$(FAST_BUILD)/final/dfc.v SCAN_CHAIN_REPORT=$(FAST_BUILD)/place/place.log \
    CLOCK_TREE_DEF=$(FAST_BUILD)/final/dfc.def CLOCK_TREE_SPEF=$(FAST_BUILD)/final/dfc.spef \
    CLOCK_TREE_FAST_SPEF=$(FAST_BUILD)/final/dfc_min.spef \
    EQUIVALENCE_STAGES=$(FAST_BUILD)/synth/stages EQUIVALENCE_DEF=$(FAST_BUILD)/final/dfc.def \
    EQUIVALENCE_RTL="$(FAST_RTL)" \
    BANNED_NETLIST=$(FAST_BUILD)/final/dfc.v SIGNOFF_CONFIG=signoff/dfc_fast.toml \
    CELL_LIB=$(abspath $(ECO_KIT)/$(notdir $(SLOW_LIBERTY))) \
    PIN_DESIGN_DEF=$(FAST_BUILD)/final/dfc.def PIN_DESIGN_LEF=$(FAST_BUILD)/views/dfc.lef PLACEMENT_GOAL_NS=0.556

fast-own-checks: $(ECO_KIT_CHECK)
	failed=""; \
	for step in check-placement-goal check-floorplan check-scan check-xprop-netlist check-clock-tree check-sram-slew check-banned-cells check-equivalence check-pins; do \
	  $(MAKE) --no-print-directory $$step $(FAST_SETTINGS) $(FAST_CHECK_SETTINGS) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "fast-own-checks: failed:$$failed"; exit 1; fi; \
	echo "fast-own-checks: every check passed"

check-fast-views: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory check-views $(FAST_SETTINGS)

signoff-fast: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory fast-gds
	signoff run signoff/dfc_fast.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_fast

# ----------------------------------------------------------------------
# Low-power revision
# ----------------------------------------------------------------------

# dfc_lp is the block at 80 MHz in its outline and pin positions with its
# SRAM ports' clocks gated, built on the updated kit from synthesis on. Any
# target of this Makefile runs for it as lp-TARGET. Its RTL is the file
# list of design_lp.json: the frozen files, with the revision's changed
# modules from rtl/lp in place of their frozen namesakes. Its constraints
# are the block's, its own scripts stand in flow/dfc_lp, and the generic
# stages are the block's.
LP       := dfc_lp
LP_BUILD := build/$(LP)
LP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_lp.json"))["files"]))')

LP_SETTINGS = CONFIG=$(LP) BUILD=$(LP_BUILD) DONT_USE="$(DONT_USE) $(BANNED_CELLS)" \
    TECH_LEF=$(ECO_TECH_LEF) SET_RC=$(ECO_KIT)/setRC.tcl RCX_DIR=$(ECO_KIT) \
    SLOW_LIBERTY=$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) \
    TYPICAL_LIBERTY=$(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY)) \
    FAST_LIBERTY=$(ECO_KIT)/$(notdir $(FAST_LIBERTY)) \
    KIT_INPUTS="$(COMPACT_KIT_INPUTS)" \
    VIEW_KIT=updated VIEW_LIBERTY_DIR=$(ECO_KIT) VIEW_RC_RULES=$(ECO_KIT) VIEW_CONFIGURATION=$(LP) \
    CLOCK_TREE_RC=$(ECO_KIT)/setRC.tcl RTL="$(LP_RTL)" FLOORPLAN_SCRIPTS=flow/sram_gate_regions.tcl

.PHONY: lp lp-signoff-early lp-signoff-bench
lp: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory gds views $(LP_SETTINGS)

lp-%: $(ECO_KIT_CHECK) FORCE
	$(MAKE) --no-print-directory $* $(LP_SETTINGS)

# The early sign-off of the revision on its own placement, and its lock,
# design and bench checks on its own RTL, for CI
lp-signoff-early: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory place $(LP_SETTINGS)
	signoff run signoff/dfc_lp.toml -j $(CHECK_THREADS) --early $(LP_BUILD)/place/$(BLOCK).def \
	    --out $(CHECKS_DIR)/lp/signoff-early

lp-signoff-bench:
	signoff run signoff/dfc_lp.toml -j $(CHECK_THREADS) --only lock,design,bench --out $(CHECKS_DIR)/lp/signoff-bench

include tb_lp/lp_bench.mk

# The pin check's planted faults on the revision's placement, and its
# placed outline and pins against run 38's from the committed excerpt, for
# CI, as for the grade
.PHONY: check-lp-pins-fault check-lp-pins-placed
check-lp-pins-fault: lp-signoff-early
	$(MAKE) --no-print-directory check-pins-fault PIN_FAULT_DEF=$(LP_BUILD)/place/$(BLOCK).def \
	    PIN_FAULT_LEF=$(VIEWS_FAULT_CASE)/views/dfc.lef PIN_FAULT_PIN=core_clk CHECKS_DIR=$(CHECKS_DIR)/lp

check-lp-pins-placed: lp-signoff-early
	$(MAKE) --no-print-directory check-pins-excerpt PIN_EXCERPT_DESIGN=$(LP_BUILD)/place/$(BLOCK).def

# The block's own checks on the revision's layout: the placement goal,
# floorplan, pins and utilization at placement, scan shift through every
# chain, four-state reset on the final netlist, clock trees, no banned
# cell, the final netlist against the revision's RTL, the outline, pins and
# LEF view against run 38, and the lock-step comparison with the frozen RTL
LP_CHECK_SETTINGS = CHECKS_DIR=build/checks/lp OWN_DIR=build/checks/own_lp \
    PLACED_DEF=$(LP_BUILD)/place/dfc.def SYNTH_NETLIST=$(LP_BUILD)/synth/dfc.v \
    SCAN_NETLIST=$(LP_BUILD)/final/dfc.v SCAN_CHAIN_REPORT=$(LP_BUILD)/place/place.log \
    CLOCK_TREE_DEF=$(LP_BUILD)/final/dfc.def CLOCK_TREE_SPEF=$(LP_BUILD)/final/dfc.spef \
    CLOCK_TREE_FAST_SPEF=$(LP_BUILD)/final/dfc_min.spef \
    EQUIVALENCE_STAGES=$(LP_BUILD)/synth/stages EQUIVALENCE_DEF=$(LP_BUILD)/final/dfc.def \
    EQUIVALENCE_RTL="$(LP_RTL)" \
    BANNED_NETLIST=$(LP_BUILD)/final/dfc.v SIGNOFF_CONFIG=signoff/dfc_lp.toml \
    CELL_LIB=$(abspath $(ECO_KIT)/$(notdir $(SLOW_LIBERTY))) \
    PIN_DESIGN_DEF=$(LP_BUILD)/final/dfc.def PIN_DESIGN_LEF=$(LP_BUILD)/views/dfc.lef PLACEMENT_GOAL_NS=0.625

# The SRAM port gates' enables at placement, less the estimated lead of
# the gates' clock (specification, section 13.3), and a lead far beyond it,
# which must fail
GATE_LEAD_NS ?= 1.0

.PHONY: check-lp-gate-enables check-lp-gate-enables-fault
check-lp-gate-enables: $(ECO_KIT_CHECK)
	@mkdir -p $(LP_BUILD)/analysis
	$(MAKE) --no-print-directory layout-script $(LP_SETTINGS) SCRIPT=flow/gate_enables.tcl \
	    LOG=$(LP_BUILD)/analysis/gate_enables.log GATE_LEAD_NS=$(GATE_LEAD_NS) PLACEMENT_GOAL_NS=0.625
	grep '^PASS gate enables' $(LP_BUILD)/analysis/gate_enables.log

check-lp-gate-enables-fault: $(ECO_KIT_CHECK)
	@mkdir -p $(LP_BUILD)/analysis
	! $(MAKE) --no-print-directory layout-script $(LP_SETTINGS) SCRIPT=flow/gate_enables.tcl \
	    LOG=$(LP_BUILD)/analysis/gate_enables_fault.log GATE_LEAD_NS=20 PLACEMENT_GOAL_NS=0.625 > /dev/null
	grep -q '^FAIL gate enables' $(LP_BUILD)/analysis/gate_enables_fault.log
	@echo "check-lp-gate-enables-fault: a lead far beyond the estimate fails the goal"

.PHONY: lp-own-checks check-lp-views signoff-lp
lp-own-checks: $(ECO_KIT_CHECK)
	failed=""; \
	for step in check-placement-goal check-floorplan check-scan check-xprop-netlist check-clock-tree check-sram-slew check-banned-cells check-equivalence check-pins; do \
	  $(MAKE) --no-print-directory $$step $(LP_SETTINGS) $(LP_CHECK_SETTINGS) || failed="$$failed $$step"; \
	done; \
	for step in check-lp-gate-enables check-lp-gate-enables-fault; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	$(MAKE) --no-print-directory lp-lockstep-long || failed="$$failed lp-lockstep-long"; \
	$(MAKE) --no-print-directory lp-duty || failed="$$failed lp-duty"; \
	if [ -n "$$failed" ]; then echo "lp-own-checks: failed:$$failed"; exit 1; fi; \
	echo "lp-own-checks: every check passed"

check-lp-views: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory check-views $(LP_SETTINGS)

signoff-lp: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory lp-gds
	signoff run signoff/dfc_lp.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_lp

# ----------------------------------------------------------------------
# Derivative with a 1,024-event delay line
# ----------------------------------------------------------------------

# dfc_deep is the low-power revision with its delay line doubled to 1,024
# entries in four SRAMs, in an outline of its own at 45% derived from its
# synthesis, built on the updated kit. Any target of this Makefile runs for
# it as deep-TARGET. Its RTL is the file list of design_deep.json: the
# revision's files, with the derivative's changed modules from rtl/deep.
DEEP       := dfc_deep
DEEP_BUILD := build/$(DEEP)
DEEP_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_deep.json"))["files"]))' 2>/dev/null)

DEEP_SETTINGS = CONFIG=$(DEEP) BUILD=$(DEEP_BUILD) DONT_USE="$(DONT_USE) $(BANNED_CELLS)" \
    TECH_LEF=$(ECO_TECH_LEF) SET_RC=$(ECO_KIT)/setRC.tcl RCX_DIR=$(ECO_KIT) \
    SLOW_LIBERTY=$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) \
    TYPICAL_LIBERTY=$(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY)) \
    FAST_LIBERTY=$(ECO_KIT)/$(notdir $(FAST_LIBERTY)) \
    KIT_INPUTS="$(COMPACT_KIT_INPUTS)" \
    VIEW_KIT=updated VIEW_LIBERTY_DIR=$(ECO_KIT) VIEW_RC_RULES=$(ECO_KIT) VIEW_CONFIGURATION=$(DEEP) \
    CLOCK_TREE_RC=$(ECO_KIT)/setRC.tcl RTL="$(DEEP_RTL)" FLOORPLAN_SCRIPTS=flow/sram_gate_regions.tcl

.PHONY: deep deep-signoff-early deep-signoff-bench deep-sources
deep-sources:
	@test -n "$(filter rtl/deep/%,$(DEEP_RTL))" \
	  || { echo "FAIL dfc_deep: design_deep.json names no rtl/deep file"; exit 1; }

deep: $(ECO_KIT_CHECK) deep-sources
	$(MAKE) --no-print-directory gds views $(DEEP_SETTINGS)

deep-%: $(ECO_KIT_CHECK) deep-sources FORCE
	$(MAKE) --no-print-directory $* $(DEEP_SETTINGS)

# The early sign-off of the derivative on its own placement, and its lock,
# design and bench checks on its own RTL, for CI
deep-signoff-early: $(ECO_KIT_CHECK) deep-sources
	$(MAKE) --no-print-directory place $(DEEP_SETTINGS)
	signoff run signoff/dfc_deep.toml -j $(CHECK_THREADS) --early $(DEEP_BUILD)/place/$(BLOCK).def \
	    --out $(CHECKS_DIR)/deep/signoff-early

deep-signoff-bench:
	signoff run signoff/dfc_deep.toml -j $(CHECK_THREADS) --only lock,design,bench --out $(CHECKS_DIR)/deep/signoff-bench

include tb_deep/cases.mk
include tb_deep/deep_bench.mk
include tb_deep/capacity.mk
include tb_deep/mutants.mk

# The block's own checks on the derivative's layout: the placement goal,
# floorplan, pins and utilization at placement, scan shift through every
# chain, four-state reset on the final netlist, clock trees, no banned
# cell and the final netlist against the derivative's RTL. Its pins are
# its own, so it has no pin check against run 38. The clock tree check
# reports core_clk against the clock plan's aim (specification, section
# 14.6) and fails where it is missed.
DEEP_CHECK_SETTINGS = CHECKS_DIR=build/checks/deep OWN_DIR=build/checks/own_deep \
    PLACED_DEF=$(DEEP_BUILD)/place/dfc.def SYNTH_NETLIST=$(DEEP_BUILD)/synth/dfc.v \
    SCAN_NETLIST=$(DEEP_BUILD)/final/dfc.v SCAN_CHAIN_REPORT=$(DEEP_BUILD)/place/place.log \
    CLOCK_TREE_DEF=$(DEEP_BUILD)/final/dfc.def CLOCK_TREE_SPEF=$(DEEP_BUILD)/final/dfc.spef \
    CLOCK_TREE_FAST_SPEF=$(DEEP_BUILD)/final/dfc_min.spef \
    EQUIVALENCE_STAGES=$(DEEP_BUILD)/synth/stages EQUIVALENCE_DEF=$(DEEP_BUILD)/final/dfc.def \
    EQUIVALENCE_RTL="$(DEEP_RTL)" \
    BANNED_NETLIST=$(DEEP_BUILD)/final/dfc.v SIGNOFF_CONFIG=signoff/dfc_deep.toml \
    CELL_LIB=$(abspath $(ECO_KIT)/$(notdir $(SLOW_LIBERTY))) PLACEMENT_GOAL_NS=0.625 \
    CLOCK_AIM_LEVELS=11 CLOCK_AIM_SS_NS=4.50 CLOCK_AIM_TT_NS=2.60 CLOCK_AIM_FF_NS=1.70

# The SRAM port gates' enables at placement, less the gates' estimated
# lead, as for the revision, and a lead far beyond it, which must fail
.PHONY: check-deep-gate-enables check-deep-gate-enables-fault
check-deep-gate-enables: $(ECO_KIT_CHECK) deep-sources
	@mkdir -p $(DEEP_BUILD)/analysis
	$(MAKE) --no-print-directory layout-script $(DEEP_SETTINGS) SCRIPT=flow/gate_enables.tcl \
	    LOG=$(DEEP_BUILD)/analysis/gate_enables.log GATE_LEAD_NS=$(GATE_LEAD_NS) PLACEMENT_GOAL_NS=0.625
	grep '^PASS gate enables' $(DEEP_BUILD)/analysis/gate_enables.log

check-deep-gate-enables-fault: $(ECO_KIT_CHECK) deep-sources
	@mkdir -p $(DEEP_BUILD)/analysis
	! $(MAKE) --no-print-directory layout-script $(DEEP_SETTINGS) SCRIPT=flow/gate_enables.tcl \
	    LOG=$(DEEP_BUILD)/analysis/gate_enables_fault.log GATE_LEAD_NS=20 PLACEMENT_GOAL_NS=0.625 > /dev/null
	grep -q '^FAIL gate enables' $(DEEP_BUILD)/analysis/gate_enables_fault.log
	@echo "check-deep-gate-enables-fault: a lead far beyond the estimate fails the goal"

# The derivative's cases on its final netlist, with the kit's cell models
.PHONY: deep-case-bench-final
deep-case-bench-final:
	$(MAKE) --no-print-directory deep-case-bench-netlist NETLIST=$(DEEP_BUILD)/final/dfc.v

.PHONY: deep-own-checks check-deep-views signoff-deep
deep-own-checks: $(ECO_KIT_CHECK) deep-sources
	failed=""; \
	for step in check-placement-goal check-floorplan check-scan check-xprop-netlist check-clock-tree check-sram-slew check-banned-cells check-equivalence; do \
	  $(MAKE) --no-print-directory $$step $(DEEP_SETTINGS) $(DEEP_CHECK_SETTINGS) || failed="$$failed $$step"; \
	done; \
	for step in check-deep-gate-enables check-deep-gate-enables-fault deep-lockstep-long deep-duty \
	            deep-case-bench deep-case-bench-final deep-capacity-bench check-deep-mutants; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "deep-own-checks: failed:$$failed"; exit 1; fi; \
	echo "deep-own-checks: every check passed"

check-deep-views: $(ECO_KIT_CHECK) deep-sources
	$(MAKE) --no-print-directory check-views $(DEEP_SETTINGS)

signoff-deep: $(ECO_KIT_CHECK) deep-sources
	$(MAKE) --no-print-directory deep-gds
	signoff run signoff/dfc_deep.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_deep


# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Every level from the sources to GDS, the ECO included, then the sign-off
# command and the block's own checks. The layouts and views are built
# first, one after another. Then each configuration's sign-off run, own
# checks and views check run in a group of their own, SIGNOFF_JOBS groups
# side by side, each sign-off run at SIGNOFF_GROUP_THREADS threads. Every
# step runs even when an earlier one fails, its log stands in
# build/signoff_steps, and the target fails at the end if any step did.
SIGNOFF_THREADS       ?= 10
SIGNOFF_JOBS          ?= 3
SIGNOFF_GROUP_THREADS ?= 5
SIGNOFF_FLAGS         ?=
SIGNOFF_STEP_LOGS     := build/signoff_steps

SIGNOFF_GROUP_deep        := signoff-deep deep-own-checks check-deep-views
SIGNOFF_GROUP_lp          := signoff-lp lp-own-checks check-lp-views
SIGNOFF_GROUP_block       := signoff-block check-scan check-xprop check-xprop-netlist check-clock-tree \
                             check-floorplan check-sram-slew check-sram-slew-fault check-views
SIGNOFF_GROUP_fast        := signoff-fast fast-own-checks check-fast-views
SIGNOFF_GROUP_compact     := signoff-compact compact-own-checks check-compact-views
SIGNOFF_GROUP_compact_eco := signoff-compact-eco compact-eco-own-checks check-compact-eco-views
SIGNOFF_GROUP_eco         := eco-check eco-own-checks check-eco-views signoff-eco
SIGNOFF_GROUPS            := deep lp block fast compact compact_eco eco

.PHONY: signoff signoff-block signoff-eco $(SIGNOFF_GROUPS:%=signoff-group-%)
signoff: gds views eco eco-views compact compact-eco compact-eco-views fast lp deep
	rm -rf $(SIGNOFF_STEP_LOGS)
	mkdir -p $(SIGNOFF_STEP_LOGS)
	$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(SIGNOFF_GROUPS:%=signoff-group-%) \
	    SIGNOFF_THREADS=$(SIGNOFF_GROUP_THREADS)
	@if ls $(SIGNOFF_STEP_LOGS)/*.failed > /dev/null 2>&1; then \
	  echo "make signoff: failed: $$(cat $(SIGNOFF_STEP_LOGS)/*.failed | tr '\n' ' ')"; exit 1; fi
	@echo "make signoff: every step passed"

$(SIGNOFF_GROUPS:%=signoff-group-%): signoff-group-%:
	@for step in $(SIGNOFF_GROUP_$*); do \
	  echo "make signoff: $$step started $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_STEP_LOGS)/$$step.log 2>&1; then \
	    echo "make signoff: $$step passed $$(date -u +%H:%M:%S), $$(tail -1 $(SIGNOFF_STEP_LOGS)/$$step.log)"; \
	  else \
	    echo "make signoff: $$step FAILED, see $(SIGNOFF_STEP_LOGS)/$$step.log"; \
	    echo $$step >> $(SIGNOFF_STEP_LOGS)/$*.failed; \
	  fi; \
	done

signoff-block: gds
	signoff run signoff/dfc.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc

signoff-eco: eco
	signoff run signoff/dfc_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_eco

check-clock-tree: CLOCK_TREE_DEF  = $(BUILD)/final/$(BLOCK).def
check-clock-tree: CLOCK_TREE_SPEF = $(BUILD)/final/$(BLOCK).spef
check-clock-tree: CLOCK_TREE_FAST_SPEF = $(BUILD)/final/$(BLOCK)_min.spef

# ----------------------------------------------------------------------
# Picture of the final layout for the README
# ----------------------------------------------------------------------

.PHONY: picture
picture: $(BUILD)/final/$(BLOCK).png
	mkdir -p doc/images
	convert $< -resize 760x -colors 64 -strip doc/images/$(CONFIG)_layout.png

# The clock nets of the final layout over the floorplan, for the
# specification's clock plan
.PHONY: clock-picture
clock-picture: $(BUILD)/final/$(BLOCK).odb flow/clock_picture.tcl
	mkdir -p doc/images
	FLOW_CLOCK_PICTURE=$(abspath $(BUILD))/final/$(BLOCK)_clock.png \
	    $(call run_viewer,flow/clock_picture.tcl,$(BUILD)/final/clock_picture.log)
	convert $(BUILD)/final/$(BLOCK)_clock.png -resize 760x -colors 64 -strip doc/images/$(BLOCK)_clock_tree.png

# Wire by layer and capacitance of the clock nets, by routing rule
.PHONY: clock-nets
clock-nets: $(BUILD)/final/$(BLOCK).odb flow/clock_nets.py
	python3 flow/clock_nets.py $(BUILD)/final/$(BLOCK).def $(BUILD)/final/$(BLOCK).spef \
	    | tee $(BUILD)/final/clock_nets.txt

# Levels of the core clock's tree by band and clock gate on the final
# layout, with the gated depth, single-load buffers and upper nets
.PHONY: clock-depth
clock-depth: $(BUILD)/final/$(BLOCK).odb flow/clock_dump.tcl flow/clock_depth.py
	CHECK_LEFS="$(CHECK_LEFS)" CLOCK_TREE_DEF=$(BUILD)/final/$(BLOCK).def CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
	    CLOCK_TREE_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" CLOCK_TREE_SPEF=$(BUILD)/final/$(BLOCK).spef \
	    CLOCK_TREE_RC=$(CLOCK_TREE_RC) CLOCK_DEPTH_TABLE=$(BUILD)/final/clock_depth.tsv \
	    $(CHECK_OPENROAD) flow/clock_dump.tcl > $(BUILD)/final/clock_dump.log 2>&1 \
	    || { tail -20 $(BUILD)/final/clock_dump.log; exit 1; }
	python3 flow/clock_depth.py --table $(BUILD)/final/clock_depth.tsv --def $(BUILD)/final/$(BLOCK).def \
	    --lef $(MACRO_LEF) | tee $(BUILD)/final/clock_depth.rpt

# ----------------------------------------------------------------------
# Setup endpoints by unit and path class
# ----------------------------------------------------------------------

# The worst setup slack of every endpoint under SLACK_MAX ns at the slow
# corner, by unit and path class with a histogram, on the placement before
# its timing repair (replayed), the placement, the clock-tree stage and
# the final layout
SLACK_STAGES ?= unsized place cts final
SLACK_MAX    ?= 1.0

.PHONY: slack-classes
slack-classes: $(BUILD)/final/$(BLOCK).odb flow/slack_classes.tcl flow/slack_classes.py
	@mkdir -p $(BUILD)/analysis
	for stage in $(SLACK_STAGES); do \
	  SLACK_STAGE=$$stage SLACK_MAX=$(SLACK_MAX) SLACK_TABLE=$(BUILD)/analysis/slack_$$stage.tsv \
	    $(call run_layout,flow/slack_classes.tcl,$(BUILD)/analysis/slack_$$stage.log) || exit 1; \
	done
	python3 flow/slack_classes.py $(SLACK_STAGES:%=$(BUILD)/analysis/slack_%.tsv) | tee $(BUILD)/analysis/slack_classes.rpt

# The classifier against endpoints whose class is known, and a copy with
# one class changed, which must fail
.PHONY: check-slack-classes
check-slack-classes:
	mkdir -p $(CHECKS_DIR)/faults
	python3 flow/slack_classes.py --expect tests/cases/slack_classes/classes.tsv > $(CHECKS_DIR)/slack_classes.log \
	    || { grep -v '^PASS' $(CHECKS_DIR)/slack_classes.log; exit 1; }
	sed -e '2s/node-walk address$$/SRAM inputs, other/' tests/cases/slack_classes/classes.tsv > $(CHECKS_DIR)/faults/slack_classes.tsv
	! python3 flow/slack_classes.py --expect $(CHECKS_DIR)/faults/slack_classes.tsv > $(CHECKS_DIR)/faults/slack_classes.log
	grep -q '^FAIL .*addr1\[7\].*expected .SRAM inputs, other.' $(CHECKS_DIR)/faults/slack_classes.log
	@echo "check-slack-classes: every known endpoint in its class, and the changed class was found"

# Worst setup and hold slack into and out of every SRAM pin group on the
# final layout, setup at the slow corner and hold at the fast one, each on
# its own extraction
# (SRAM_PATHS_SLOW_SPEF and SRAM_PATHS_FAST_SPEF can name the sign-off
# run's extraction instead)
SRAM_PATHS_SLOW_SPEF ?= $(BUILD)/final/$(BLOCK).spef
SRAM_PATHS_FAST_SPEF ?= $(BUILD)/final/$(BLOCK)_min.spef

.PHONY: sram-paths
sram-paths: $(BUILD)/final/$(BLOCK).odb flow/sram_paths.tcl
	@mkdir -p $(BUILD)/analysis
	SIGNOFF_ROLE=slow SRAM_PATHS_ODB=$(BUILD)/final/$(BLOCK).odb SRAM_PATHS_SPEF=$(SRAM_PATHS_SLOW_SPEF) \
	    SRAM_PATHS_SDC=$(SDC) SRAM_PATHS_LIBERTY="$(SLOW_LIBERTY) $(MACRO_LIBERTY)" \
	    SRAM_PATHS_REPORT=$(BUILD)/analysis/sram_paths_slow.rpt \
	    $(call run_layout,flow/sram_paths.tcl,$(BUILD)/analysis/sram_paths_slow.log)
	SIGNOFF_ROLE=fast SRAM_PATHS_ODB=$(BUILD)/final/$(BLOCK).odb SRAM_PATHS_SPEF=$(SRAM_PATHS_FAST_SPEF) \
	    SRAM_PATHS_SDC=$(SDC) SRAM_PATHS_LIBERTY="$(FAST_LIBERTY) $(MACRO_LIBERTY)" \
	    SRAM_PATHS_REPORT=$(BUILD)/analysis/sram_paths_fast.rpt \
	    $(call run_layout,flow/sram_paths.tcl,$(BUILD)/analysis/sram_paths_fast.log)
	paste $(BUILD)/analysis/sram_paths_slow.rpt $(BUILD)/analysis/sram_paths_fast.rpt \
	    | awk 'NR > 1 { print $$1, $$2, $$3, "setup_ss", $$4, "hold_ff", $$10 }' | column -t \
	    | tee $(BUILD)/analysis/sram_paths.rpt

# The window of each SRAM clock pin at every corner, from the SRAM path
# reports on a sign-off run's extraction of each corner (SRAM_WINDOW_RUN,
# its folder)
SRAM_WINDOW_RUN ?= build/signoff/$(CONFIG)

.PHONY: sram-windows
sram-windows: $(BUILD)/final/$(BLOCK).odb flow/sram_paths.tcl flow/sram_windows.py
	@mkdir -p $(BUILD)/analysis
	for corner in ss_100C_1v60:slow:$(SLOW_LIBERTY) tt_025C_1v80:typical:$(TYPICAL_LIBERTY) \
	    ff_n40C_1v95:fast:$(FAST_LIBERTY); do \
	  name=$${corner%%:*}; rest=$${corner#*:}; role=$${rest%%:*}; liberty=$${rest#*:}; \
	  SIGNOFF_ROLE=$$role SRAM_PATHS_ODB=$(BUILD)/final/$(BLOCK).odb \
	    SRAM_PATHS_SPEF=$(SRAM_WINDOW_RUN)/parasitics/$$name.spef \
	    SRAM_PATHS_SDC=$(SDC) SRAM_PATHS_LIBERTY="$$liberty $(MACRO_LIBERTY)" \
	    SRAM_PATHS_REPORT=$(BUILD)/analysis/sram_paths_$$name.rpt \
	    $(call run_layout,flow/sram_paths.tcl,$(BUILD)/analysis/sram_paths_$$name.log) || exit 1; \
	done
	python3 flow/sram_windows.py ss_100C_1v60=$(BUILD)/analysis/sram_paths_ss_100C_1v60.rpt \
	    tt_025C_1v80=$(BUILD)/analysis/sram_paths_tt_025C_1v80.rpt \
	    ff_n40C_1v95=$(BUILD)/analysis/sram_paths_ff_n40C_1v95.rpt | tee $(BUILD)/analysis/sram_windows.rpt

# ----------------------------------------------------------------------
# Power by unit, kind and SRAM port
# ----------------------------------------------------------------------

# The instance power of a sign-off run (POWER_RUN, its folder) grouped by
# unit and kind, with each SRAM port's clock edges and accesses on the
# workload, written beside the run
POWER_RUN ?= build/signoff/$(CONFIG)

.PHONY: power-groups check-power-groups
power-groups: flow/power_groups.py
	python3 flow/power_groups.py --netlist $(POWER_RUN)/layout/final.v \
	    --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --liberty $(POWER_RUN)/power/macro0.lib $(POWER_RUN)/power/macro1.lib \
	    --report $(POWER_RUN)/report.json > $(POWER_RUN)/power_groups.rpt.new
	mv $(POWER_RUN)/power_groups.rpt.new $(POWER_RUN)/power_groups.rpt
	cat $(POWER_RUN)/power_groups.rpt

# The grouping against a small netlist whose groups are known, then a
# table with one group changed and a copy of the script that takes SRAM
# port gates for register gates, each of which must fail
check-power-groups: flow/power_groups.py
	mkdir -p $(CHECKS_DIR)/faults
	python3 flow/power_groups.py --netlist tests/cases/power_groups/netlist.v \
	    --expect tests/cases/power_groups/groups.tsv > $(CHECKS_DIR)/power_groups.log \
	    || { grep -v '^PASS' $(CHECKS_DIR)/power_groups.log; exit 1; }
	sed -e 's/^hold12\ttop\tlogic$$/hold12\ttop\tclock buffer/' tests/cases/power_groups/groups.tsv \
	    > $(CHECKS_DIR)/faults/power_groups.tsv
	! cmp -s tests/cases/power_groups/groups.tsv $(CHECKS_DIR)/faults/power_groups.tsv
	! python3 flow/power_groups.py --netlist tests/cases/power_groups/netlist.v \
	    --expect $(CHECKS_DIR)/faults/power_groups.tsv > $(CHECKS_DIR)/faults/power_groups_table.log
	grep -q '^FAIL hold12: grouped top / logic, expected top / clock buffer' $(CHECKS_DIR)/faults/power_groups_table.log
	sed -e 's/network\[inst\] = "SRAM port gate"/network[inst] = "clock gate"/' flow/power_groups.py \
	    > $(CHECKS_DIR)/faults/power_groups.py
	! cmp -s flow/power_groups.py $(CHECKS_DIR)/faults/power_groups.py
	! python3 $(CHECKS_DIR)/faults/power_groups.py --netlist tests/cases/power_groups/netlist.v \
	    --expect tests/cases/power_groups/groups.tsv > $(CHECKS_DIR)/faults/power_groups_script.log
	grep -q '^FAIL u_align.u_delay_key.u_gate0.u_cell: grouped u_align / clock gate' $(CHECKS_DIR)/faults/power_groups_script.log
	@echo "check-power-groups: every known instance in its group, and both planted wrong groupings were found"

# ----------------------------------------------------------------------
# A script of one's own in a stage's setting, for analysis
# ----------------------------------------------------------------------

.PHONY: layout-script
layout-script:
	$(call run_layout,$(SCRIPT),$(LOG))
