# ----------------------------------------------------------------------
# compact_eco.mk
# Revision 2 as a metal-only ECO on dfc_compact
# ----------------------------------------------------------------------

# The routed base of the derivative is read, never written. The patch of
# revision 2 (eco/rev2/patch.txt) goes onto its spare cells, the changed
# nets are routed with every other wire held, and the result is a full
# database of its own in build/dfc_compact_eco. The synth folder there
# belongs to rev2-synth.
COMPACT_ECO       := dfc_compact_eco
COMPACT_ECO_BUILD := build/$(COMPACT_ECO)
COMPACT_ECO_BASE  := $(COMPACT_BUILD)/final
COMPACT_ECO_FLOW  := flow/$(COMPACT_ECO)
COMPACT_ECO_PATCH := eco/rev2/patch.txt

# The router may use these layers for the patch. The rest, li1 and the
# power grid's met4 and met5 among them, hold the base's shapes.
COMPACT_ECO_MIN_LAYER := met1
COMPACT_ECO_MAX_LAYER := met3

# Settings of the derivative, with the ECO's own build folder for the
# copies of the SRAM views, so that no rule here writes into the base.
# The base's final database is taken as it stands (make -o), because its
# own rules would check and could redo every stage of the base.
COMPACT_ECO_SETTINGS = $(COMPACT_SETTINGS) KIT=$(COMPACT_ECO_BUILD)/kit -o $(COMPACT_ECO_BASE)/$(BLOCK).odb

.PHONY: compact-eco compact-eco-stages compact-eco-own-checks compact-eco-views check-compact-eco-views \
        signoff-compact-eco check-compact-eco-base-differs check-compact-eco-equivalence

compact-eco: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory compact-eco-stages $(COMPACT_ECO_SETTINGS)

compact-eco-stages: $(COMPACT_ECO_BUILD)/final/$(BLOCK).gds $(COMPACT_ECO_BUILD)/final/ports.rpt \
    $(COMPACT_ECO_BUILD)/final/ports_base.rpt

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# Every stage writes into the ECO's build folder and reads the base's
# final database through ECO_BASE_DIR
$(COMPACT_ECO_BUILD)/%: export FLOW_BUILD    = $(COMPACT_ECO_BUILD)
$(COMPACT_ECO_BUILD)/%: export ECO_BASE_DIR  = $(COMPACT_ECO_BASE)
$(COMPACT_ECO_BUILD)/%: export ECO_EDITS     = $(COMPACT_ECO_BUILD)/patch/edits.tsv
$(COMPACT_ECO_BUILD)/%: export ECO_MIN_LAYER = $(COMPACT_ECO_MIN_LAYER)
$(COMPACT_ECO_BUILD)/%: export ECO_MAX_LAYER = $(COMPACT_ECO_MAX_LAYER)

# Patch gates onto spares, and the connection edits
$(COMPACT_ECO_BUILD)/patch/inputs.sum: $(COMPACT_ECO_BASE)/$(BLOCK).def $(COMPACT_ECO_PATCH) \
    $(COMPACT_ECO_FLOW)/map_spares.py FORCE
	$(call stamp)

$(COMPACT_ECO_BUILD)/patch/edits.tsv: $(COMPACT_ECO_BUILD)/patch/inputs.sum
	python3 $(COMPACT_ECO_FLOW)/map_spares.py --def $(COMPACT_ECO_BASE)/$(BLOCK).def --lef $(CELL_LEF) \
	    --patch $(COMPACT_ECO_PATCH) --edits $@.new --report $(@D)/spares.tsv > $(@D)/map.log \
	    || { cat $(@D)/map.log; exit 1; }
	mv $@.new $@
	tail -1 $(@D)/map.log

# Connections on the base's own database
$(COMPACT_ECO_BUILD)/edit/inputs.sum: $(COMPACT_ECO_BASE)/$(BLOCK).odb $(COMPACT_ECO_BUILD)/patch/edits.tsv \
    $(COMPACT_ECO_FLOW)/edit.tcl $(FLOW_LIBRARY) $(KIT_FILES) $(KIT_INPUTS) FORCE
	$(call stamp)

$(COMPACT_ECO_BUILD)/edit/$(BLOCK).def: $(COMPACT_ECO_BUILD)/edit/inputs.sum
	$(call run_layout,$(COMPACT_ECO_FLOW)/edit.tcl,$(@D)/edit.log)

# Routing of the changed nets in a session where every other net is held
# as fixed wiring, and their wires spliced into the edited layout
$(COMPACT_ECO_BUILD)/route/inputs.sum: $(COMPACT_ECO_BUILD)/edit/$(BLOCK).def $(COMPACT_ECO_FLOW)/route.tcl \
    $(COMPACT_ECO_FLOW)/splice_nets.py $(FLOW_LIBRARY) $(KIT_FILES) $(KIT_INPUTS) FORCE
	$(call stamp,layers $(COMPACT_ECO_MIN_LAYER)-$(COMPACT_ECO_MAX_LAYER))

$(COMPACT_ECO_BUILD)/route/$(BLOCK).def: $(COMPACT_ECO_BUILD)/route/inputs.sum
	$(call run_layout,$(COMPACT_ECO_FLOW)/route.tcl,$(@D)/route.log)
	python3 $(COMPACT_ECO_FLOW)/splice_nets.py --layout $(COMPACT_ECO_BUILD)/edit/$(BLOCK).def \
	    --routed $(@D)/scratch.def --nets $(@D)/nets.txt --out $@.new > $(@D)/splice.log \
	    || { cat $(@D)/splice.log; exit 1; }
	mv $@.new $@
	tail -1 $(@D)/splice.log

# Final database, netlist, parasitics and timing
$(COMPACT_ECO_BUILD)/final/inputs.sum: $(COMPACT_ECO_BUILD)/route/$(BLOCK).def $(COMPACT_ECO_FLOW)/finish.tcl \
    flow/report.tcl $(FLOW_LIBRARY) $(SDC) $(KIT_FILES) $(KIT_INPUTS) FORCE
	$(call stamp)

$(COMPACT_ECO_BUILD)/final/$(BLOCK).odb: $(COMPACT_ECO_BUILD)/final/inputs.sum
	$(call run_layout,$(COMPACT_ECO_FLOW)/finish.tcl,$(@D)/final.log)

$(COMPACT_ECO_BUILD)/final/$(BLOCK).gds: $(COMPACT_ECO_BUILD)/final/$(BLOCK).odb flow/gds.py $(MACRO_LEF)
	$(call run_klayout,flow/gds.py,$(@D)/gds.log)

# Port slacks of the base and of the ECO in like sessions, and the ports
# whose slack moved
$(COMPACT_ECO_BUILD)/final/ports_base.rpt: $(COMPACT_ECO_BASE)/$(BLOCK).odb $(COMPACT_ECO_FLOW)/ports.tcl
	ECO_PORTS_DIR=$(COMPACT_ECO_BASE) ECO_PORTS_REPORT=$@ \
	    $(call run_layout,$(COMPACT_ECO_FLOW)/ports.tcl,$(@D)/ports_base.log)

$(COMPACT_ECO_BUILD)/final/ports.rpt: $(COMPACT_ECO_BUILD)/final/$(BLOCK).odb $(COMPACT_ECO_FLOW)/ports.tcl
	ECO_PORTS_DIR=$(@D) ECO_PORTS_REPORT=$@ \
	    $(call run_layout,$(COMPACT_ECO_FLOW)/ports.tcl,$(@D)/ports.log)
