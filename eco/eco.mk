# ----------------------------------------------------------------------
# eco.mk
# Kit update and the ECO on the frozen design
# ----------------------------------------------------------------------

ECO_KIT       ?= build/kit_update
ECO_DIR       ?= build/eco
ECO_START_DEF ?= $(BUILD)/final/$(BLOCK).def
ECO_SCRIPT    ?= flow/$(BLOCK)/eco.tcl
ECO_THREADS   ?= 4

ECO_TECH_LEF  := $(ECO_KIT)/$(notdir $(TECH_LEF))
ECO_CELL_GDS  ?= $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
ECO_KIT_CHECK := $(ECO_KIT)/kit_check.log

.PHONY: kit-update eco eco-check

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

kit-update: $(ECO_KIT_CHECK)

# The kit is used only once its check has passed
$(ECO_KIT_CHECK): eco/kit_update.py eco/kit_check.py
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/kit_update.py --out $(ECO_KIT)
	PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) python3 eco/kit_check.py --kit $(ECO_KIT) > $@.new \
	    || { cat $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

# ----------------------------------------------------------------------
# ECO on the frozen database
# ----------------------------------------------------------------------

eco: $(ECO_DIR)/$(BLOCK).gds

# The ECO stage writes to the folder eco of FLOW_BUILD, on the views of
# the updated kit.
ECO_TARGET := $(ECO_DIR)/$(BLOCK).odb
$(ECO_TARGET): THREADS := $(ECO_THREADS)
$(ECO_TARGET): export FLOW_BUILD           = $(patsubst %/,%,$(dir $(ECO_DIR)))
$(ECO_TARGET): export FLOW_TECH_LEF        = $(ECO_TECH_LEF)
$(ECO_TARGET): export FLOW_SLOW_LIBERTY    = $(ECO_KIT)/$(notdir $(SLOW_LIBERTY))
$(ECO_TARGET): export FLOW_TYPICAL_LIBERTY = $(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY))
$(ECO_TARGET): export FLOW_FAST_LIBERTY    = $(ECO_KIT)/$(notdir $(FAST_LIBERTY))
$(ECO_TARGET): export ECO_KIT              := $(ECO_KIT)
$(ECO_TARGET): export ECO_START_DEF        := $(ECO_START_DEF)

$(ECO_TARGET): $(ECO_START_DEF) $(ECO_KIT_CHECK) $(ECO_SCRIPT) flow/common.tcl flow/report.tcl $(SDC) $(KIT_FILES)
	@test "$(notdir $(ECO_DIR))" = eco || { echo "ECO_DIR must end in /eco"; exit 1; }
	mkdir -p $(ECO_DIR)
	$(call run_layout,$(ECO_SCRIPT),$(ECO_DIR)/eco.log)

# The technology file names the LEFs relative to the DEF's folder
$(ECO_DIR)/$(BLOCK).lyt: $(PLATFORM_DIR)/sky130hd.lyt $(ECO_KIT_CHECK)
	mkdir -p $(ECO_DIR)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --reference-dir $(ECO_DIR) --lef-files $(ECO_TECH_LEF) $(CELL_LEF) $(MACRO_LEF)

$(ECO_DIR)/$(BLOCK).gds: $(ECO_TARGET) $(ECO_DIR)/$(BLOCK).lyt
	$(KLAYOUT) -zz -rd design_name=$(BLOCK) -rd in_def=$(ECO_DIR)/$(BLOCK).def \
	    -rd in_files="$(ECO_CELL_GDS) $(MACRO_GDS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(ECO_DIR)/$(BLOCK).lyt -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -30 $(ECO_DIR)/gds.log; exit 1; }

# ----------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------

eco-check: $(ECO_TARGET) $(ECO_KIT_CHECK)
	tclsh checks/eco_acceptance.tcl $(ECO_START_DEF) $(ECO_DIR)/$(BLOCK).def $(ECO_KIT)/dont_use.txt \
	    > $(ECO_DIR)/acceptance.txt || { cat $(ECO_DIR)/acceptance.txt; exit 1; }
	cat $(ECO_DIR)/acceptance.txt

# ----------------------------------------------------------------------
# The block's own checks on the ECO layout
# ----------------------------------------------------------------------

# Scan shift, four-state reset, clock trees, floorplan and pins, on the
# updated kit's views. Only checks that read the ECO's files run here,
# because a flow stage made with these settings would mix the two kits.
.PHONY: eco-own-checks
eco-own-checks: $(ECO_TARGET)
	$(MAKE) --no-print-directory check-scan check-xprop-netlist check-clock-tree check-sram-slew check-floorplan-def \
	    OWN_DIR=build/checks/own_eco CHECKS_DIR=build/checks/eco \
	    SRAM_SLEW_DEF=$(ECO_DIR)/$(BLOCK).def SRAM_SLEW_VIEWS=$(ECO_DIR)/views \
	    SCAN_NETLIST=$(ECO_DIR)/$(BLOCK).v PLACED_DEF=$(ECO_DIR)/$(BLOCK).def \
	    CLOCK_TREE_DEF=$(ECO_DIR)/$(BLOCK).def CLOCK_TREE_SPEF=$(ECO_DIR)/$(BLOCK)_slow.spef \
	    CLOCK_TREE_FAST_SPEF=$(ECO_DIR)/$(BLOCK)_fast.spef \
	    SLOW_LIBERTY=$(ECO_KIT)/$(notdir $(SLOW_LIBERTY)) \
	    TYPICAL_LIBERTY=$(ECO_KIT)/$(notdir $(TYPICAL_LIBERTY)) \
	    FAST_LIBERTY=$(ECO_KIT)/$(notdir $(FAST_LIBERTY)) TECH_LEF=$(ECO_TECH_LEF)
