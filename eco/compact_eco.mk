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

# The base is run 33: the derivative as laid out before the result link's
# read rule changed, rebuilt in a folder of its own from the derivative's
# settings with the egress of that time (eco/rev2/base/dfc_egress.sv). The
# patch makes the read rule of rtl/dfc_egress.sv on it with revision 2.
COMPACT_ECO_BASE_BUILD    := build/dfc_compact_base
COMPACT_ECO_BASE          := $(COMPACT_ECO_BASE_BUILD)/final
COMPACT_ECO_BASE_RTL      := $(patsubst rtl/dfc_egress.sv,eco/rev2/base/dfc_egress.sv,$(RTL))
COMPACT_ECO_BASE_SETTINGS  = $(COMPACT_SETTINGS) BUILD=$(COMPACT_ECO_BASE_BUILD) RTL="$(COMPACT_ECO_BASE_RTL)"
COMPACT_ECO_FLOW  := flow/$(COMPACT_ECO)
COMPACT_ECO_PATCH := eco/rev2/patch.txt

# The router may use these layers for the patch. The rest, li1 and the
# power grid's met4 and met5 among them, hold the base's shapes. New wire
# stays on met1 and met2, away from the clock trees on met3 and up, whose
# arrivals (and the port timing with them) moved by 2 ps where new met3
# wire ran beside them.
COMPACT_ECO_MIN_LAYER := met1
COMPACT_ECO_MAX_LAYER := met2

# Settings of the derivative, with the ECO's own build folder for the
# copies of the SRAM views, so that no rule here writes into the base.
# The base's final database is taken as it stands (make -o), because its
# own rules would check and could redo every stage of the base.
COMPACT_ECO_SETTINGS = $(COMPACT_ECO_BASE_SETTINGS) KIT=$(COMPACT_ECO_BUILD)/kit -o $(COMPACT_ECO_BASE)/$(BLOCK).odb

.PHONY: compact-eco compact-eco-base compact-eco-stages compact-eco-own-checks compact-eco-views check-compact-eco-views \
        signoff-compact-eco check-compact-eco-base-differs check-compact-eco-ports

compact-eco: $(ECO_KIT_CHECK) compact-eco-base
	$(MAKE) --no-print-directory compact-eco-stages $(COMPACT_ECO_SETTINGS)

# The base's layout to GDS, by the derivative's own stages
compact-eco-base: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory gds $(COMPACT_ECO_BASE_SETTINGS)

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

# Patch gates onto spares, and the connection edits. The patch may touch
# no more nets than the bound that the sign-off configuration gives as
# nets_rerouted (signoff/dfc_compact_eco.toml), which it derives.
COMPACT_ECO_NET_BOUND := 22
COMPACT_ECO_HELD_ROUTING := met5

$(COMPACT_ECO_BUILD)/patch/inputs.sum: $(COMPACT_ECO_BASE)/$(BLOCK).def $(COMPACT_ECO_PATCH) \
    $(COMPACT_ECO_FLOW)/map_spares.py FORCE
	$(call stamp,net bound $(COMPACT_ECO_NET_BOUND) held $(COMPACT_ECO_HELD_ROUTING))

$(COMPACT_ECO_BUILD)/patch/edits.tsv: $(COMPACT_ECO_BUILD)/patch/inputs.sum
	python3 $(COMPACT_ECO_FLOW)/map_spares.py --def $(COMPACT_ECO_BASE)/$(BLOCK).def --lef $(CELL_LEF) \
	    --patch $(COMPACT_ECO_PATCH) --max-nets $(COMPACT_ECO_NET_BOUND) --held-layers "$(COMPACT_ECO_HELD_ROUTING)" --edits $@.new \
	    --report $(@D)/spares.tsv --resolved $(@D)/patch.txt > $(@D)/map.log \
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
$(COMPACT_ECO_BUILD)/final/ports_base.sum: $(COMPACT_ECO_BASE)/$(BLOCK).odb $(COMPACT_ECO_BASE)/$(BLOCK).spef \
    $(COMPACT_ECO_BASE)/$(BLOCK)_min.spef $(COMPACT_ECO_FLOW)/ports.tcl $(FLOW_LIBRARY) $(SDC) FORCE
	$(call stamp)

$(COMPACT_ECO_BUILD)/final/ports_base.rpt: $(COMPACT_ECO_BUILD)/final/ports_base.sum
	ECO_PORTS_DIR=$(COMPACT_ECO_BASE) ECO_PORTS_REPORT=$@ \
	    $(call run_layout,$(COMPACT_ECO_FLOW)/ports.tcl,$(@D)/ports_base.log)

$(COMPACT_ECO_BUILD)/final/ports.rpt: $(COMPACT_ECO_BUILD)/final/$(BLOCK).odb $(COMPACT_ECO_FLOW)/ports.tcl
	ECO_PORTS_DIR=$(@D) ECO_PORTS_REPORT=$@ \
	    $(call run_layout,$(COMPACT_ECO_FLOW)/ports.tcl,$(@D)/ports.log)

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# The views of the ECO database, written with the derivative's settings
# by the same rules as the base's
COMPACT_ECO_VIEWS      := $(COMPACT_ECO_BUILD)/views
COMPACT_ECO_VIEWS_WORK := $(COMPACT_ECO_BUILD)/views_work

$(eval $(call view_rules,$(COMPACT_ECO_VIEWS),$(COMPACT_ECO_VIEWS_WORK),$(COMPACT_ECO_BUILD)/final,$(VIEW_KIT),$(VIEW_LIBERTY_DIR),$(TECH_LEF),$(VIEW_RC_RULES)))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rules,$(COMPACT_ECO_VIEWS),$(COMPACT_ECO_VIEWS_WORK),$(mode))))

compact-eco-views: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory $(COMPACT_ECO_VIEWS)/manifest.json $(COMPACT_ECO_SETTINGS) \
	    VIEW_CONFIGURATION=$(COMPACT_ECO)

check-compact-eco-views:
	python3 checks/views_check.py --views $(COMPACT_ECO_VIEWS) --def $(COMPACT_ECO_BUILD)/final/$(BLOCK).def \
	    --derates $(VIEWS_DERATES)

# ----------------------------------------------------------------------
# The block's own checks on the ECO layout
# ----------------------------------------------------------------------

# The derivative's checks on the files of the base
COMPACT_ECO_BASE_CHECK_SETTINGS = $(subst $(COMPACT_BUILD)/,$(COMPACT_ECO_BASE_BUILD)/,$(COMPACT_CHECK_SETTINGS))

# Revision 2's sources, in the simulator's order
COMPACT_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rev2/design.json"))["files"]))')

# The derivative's checks on the ECO's files: scan and clock trees are the
# base's own, the final netlist is proved against revision 2's RTL. The
# base's placement is taken as it stands (make -o), as above.
COMPACT_ECO_CHECK_SETTINGS = $(COMPACT_CHECK_SETTINGS) KIT=$(COMPACT_ECO_BUILD)/kit CHECKS_DIR=build/checks/compact_eco \
    OWN_DIR=build/checks/own_compact_eco PLACED_DEF=$(COMPACT_ECO_BUILD)/final/dfc.def \
    SYNTH_NETLIST=$(COMPACT_ECO_BUILD)/synth/dfc.v SCAN_NETLIST=$(COMPACT_ECO_BUILD)/final/dfc.v \
    CLOCK_TREE_DEF=$(COMPACT_ECO_BUILD)/final/dfc.def CLOCK_TREE_SPEF=$(COMPACT_ECO_BUILD)/final/dfc.spef \
    CLOCK_TREE_FAST_SPEF=$(COMPACT_ECO_BUILD)/final/dfc_min.spef \
    SRAM_SLEW_DEF=$(COMPACT_ECO_BUILD)/final/dfc.def SRAM_SLEW_VIEWS=$(COMPACT_ECO_VIEWS) \
    EQUIVALENCE_STAGES=$(COMPACT_ECO_BUILD)/synth/stages EQUIVALENCE_DEF=$(COMPACT_ECO_BUILD)/final/dfc.def \
    EQUIVALENCE_RTL="$(COMPACT_ECO_RTL)" BANNED_NETLIST=$(COMPACT_ECO_BUILD)/final/dfc.v \
    SIGNOFF_CONFIG=signoff/dfc_compact_eco.toml \
    SPARE_DEF=$(COMPACT_ECO_BUILD)/final/dfc.def SPARE_PLAN=$(COMPACT_ECO_BASE_BUILD)/place/spares.tsv \
    SCAN_CHAIN_REPORT=$(COMPACT_ECO_BASE_BUILD)/place/place.log \
    -o $(COMPACT_ECO_BASE_BUILD)/place/$(BLOCK).odb -o $(COMPACT_ECO_BASE_BUILD)/place/$(BLOCK).png

# The spares that the patch took, as the mapping recorded them
compact_eco_used = $(shell sed -n 's/^\# used //p' $(COMPACT_ECO_BUILD)/patch/spares.tsv 2>/dev/null)

COMPACT_ECO_STEPS := check-floorplan check-scan check-xprop-netlist check-clock-tree check-sram-slew \
                     check-banned-cells check-equivalence check-spares

compact-eco-own-checks: $(ECO_KIT_CHECK)
	test -f $(COMPACT_ECO_BUILD)/patch/spares.tsv
	failed=""; \
	for step in $(COMPACT_ECO_STEPS); do \
	  $(MAKE) --no-print-directory $$step $(COMPACT_ECO_BASE_SETTINGS) $(COMPACT_ECO_CHECK_SETTINGS) \
	      SPARE_USED="$(compact_eco_used)" || failed="$$failed $$step"; \
	done; \
	for step in check-compact-eco-base-differs check-compact-eco-ports compact-eco-gatesim compact-eco-masks; do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-eco-own-checks: failed:$$failed"; exit 1; fi; \
	echo "compact-eco-own-checks: every check passed"

# The ECO's netlist on revision 2's testbench with the cell models
.PHONY: compact-eco-gatesim
compact-eco-gatesim:
	$(MAKE) --no-print-directory rev2-gatesim NETLIST=$(COMPACT_ECO_BUILD)/final/$(BLOCK).v

# The base's final netlist against revision 2's RTL: equivalence must fail,
# at the class bit's register, the two identity bits of the readback
# register and the 20 points that the FIFO read drives (the read port's
# select, read_pending and the read pointer in binary and Gray code)
# alone. Each is then mended by its own gates of the patch in a copy of
# the netlist, which must take those points away and no other.

check-compact-eco-base-differs: $(ECO_KIT_CHECK)
	test -f $(COMPACT_ECO_BUILD)/patch/patch.txt
	rm -rf build/checks/compact_eco_base/equivalence
	if $(MAKE) --no-print-directory check-equivalence $(COMPACT_ECO_BASE_SETTINGS) $(COMPACT_ECO_BASE_CHECK_SETTINGS) \
	      KIT=$(COMPACT_ECO_BUILD)/kit CHECKS_DIR=build/checks/compact_eco_base EQUIVALENCE_RTL="$(COMPACT_ECO_RTL)" \
	      -o $(COMPACT_ECO_BASE_BUILD)/place/$(BLOCK).odb -o $(COMPACT_ECO_BASE_BUILD)/place/$(BLOCK).png; then \
	  echo "check-compact-eco-base-differs: the base netlist passed as revision 2"; exit 1; fi
	python3 tools/equivalence_points.py build/checks/compact_eco_base/equivalence \
	    --patch $(COMPACT_ECO_BUILD)/patch/patch.txt \
	    --mend class='u_ensemble.result_word[29]$$_DFF_P_/D=u_ensemble\.result_word\[29\]' \
	    --mend identity0='u_ingress.readback_data[0]$$_DFFE_PN0P_/D=u_ingress\.readback_data\[0\]' \
	    --mend identity1='u_ingress.readback_data[1]$$_DFFE_PN0P_/D=u_ingress\.readback_data\[1\]' \
	    --mend read:20='u_egress._0570_/C=^u_egress\.(u_fifo\.u_macro\.csb1|read_pending\$$_DFF_PN0_:data|read_pointer(_gray)?\[[0-8]\]\$$_DFF_PN0_:data)$$'

# Port slacks of the ECO against the base: a move of more than a
# picosecond, the reports' last digit, fails. The result link's ports are
# the patch's own: the read rule puts result_ready on the paths to the
# FIFO read, and the output register's net and the words' nets beside it
# are rerouted or gain neighbours, so theirs are reported and must stay
# positive.
COMPACT_ECO_CHANGED_PORTS := ^result_(ready|valid|data\[[0-9]+\])$$

check-compact-eco-ports:
	test -f $(COMPACT_ECO_BUILD)/final/ports_base.rpt
	test -f $(COMPACT_ECO_BUILD)/final/ports.rpt
	python3 $(COMPACT_ECO_FLOW)/port_moves.py --tolerance 0.001 --changed '$(COMPACT_ECO_CHANGED_PORTS)' \
	    $(COMPACT_ECO_BUILD)/final/ports_base.rpt $(COMPACT_ECO_BUILD)/final/ports.rpt

# ----------------------------------------------------------------------
# Masks
# ----------------------------------------------------------------------

# The ECO's GDS against the base's, layer by layer, flattened with the
# cells. The held layers must not change. li1 is held although the patch
# adds li1-to-met1 vias, because the li1 square of each lies inside the
# li1 of the cell pin it lands on, so the li1 mask stays the same.
COMPACT_ECO_HELD_MASKS := via3 met4 via4 met5 li1
COMPACT_ECO_MASKS_DIR  := build/checks/compact_eco_masks

# $(call compact_eco_masks,BASE_GDS,ECO_GDS,REPORT,WHOLE_LAYER_AREAS)
compact_eco_masks = $(KLAYOUT) -zz -rd base=$(1) -rd eco=$(2) -rd report=$(3) -rd areas=$(4) \
    -rd held="$(COMPACT_ECO_HELD_MASKS)" -rd threads=$(CHECK_THREADS) -r $(COMPACT_ECO_FLOW)/masks.py

.PHONY: compact-eco-masks check-compact-eco-masks-fault
compact-eco-masks:
	test -f $(COMPACT_ECO_BASE)/$(BLOCK).gds
	test -f $(COMPACT_ECO_BUILD)/final/$(BLOCK).gds
	$(call compact_eco_masks,$(COMPACT_ECO_BASE)/$(BLOCK).gds,$(COMPACT_ECO_BUILD)/final/$(BLOCK).gds,$(COMPACT_ECO_BUILD)/final/masks.rpt,1)

# Copies of the ECO's GDS with a 0.5 um square added: on met4 and on li1
# at the top, each clear of every shape of its layer, and on li1 inside a
# cell's own layout. The check must fail on each and name the layer. The
# whole-layer areas are left out here, since they take two minutes and
# play no part in finding a planted shape.
COMPACT_ECO_MASK_FAULTS := met4:top li1:top li1:sky130_fd_sc_hd__tapvpwrvgnd_1

check-compact-eco-masks-fault:
	mkdir -p $(COMPACT_ECO_MASKS_DIR)
	for fault in $(COMPACT_ECO_MASK_FAULTS); do \
	  layer=$${fault%%:*}; cell=$${fault#*:}; copy=$(COMPACT_ECO_MASKS_DIR)/$$layer-$$cell; \
	  $(KLAYOUT) -zz -rd eco=$(COMPACT_ECO_BUILD)/final/$(BLOCK).gds -rd plant_layer=$$layer \
	      -rd plant_cell=$$(test $$cell = top || echo $$cell) -rd out=$$copy.gds -r $(COMPACT_ECO_FLOW)/masks.py \
	      > $$copy.plant 2>&1 || { cat $$copy.plant; exit 1; }; \
	  if $(call compact_eco_masks,$(COMPACT_ECO_BASE)/$(BLOCK).gds,$$copy.gds,$$copy.rpt,0) > $$copy.log 2>&1; then \
	    echo "check-compact-eco-masks-fault: the copy with a $$layer square in $$cell passed"; exit 1; fi; \
	  rm -f $$copy.gds; \
	  if [ $$cell = top ]; then expected="FAIL masks: $$layer is held and changed"; \
	  else expected="FAIL masks: cell $$cell differs (shape on $$layer)"; fi; \
	  grep -F "$$expected" $$copy.log \
	    || { echo "check-compact-eco-masks-fault: the $$layer square in $$cell failed without '$$expected'"; \
	         tail -5 $$copy.log; exit 1; }; \
	done
	@echo "check-compact-eco-masks-fault: the met4 and li1 squares at the top and the li1 square in a cell were found"

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# Revision 2's design file names the patched copy, and the reference
# netlist is the synthesis of it
signoff-compact-eco: $(ECO_KIT_CHECK)
	$(MAKE) --no-print-directory rev2 rev2-synth compact-eco
	signoff run signoff/dfc_compact_eco.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_THREADS) --out build/signoff/dfc_compact_eco
