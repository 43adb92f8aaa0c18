# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the block and of its ECO database
# ----------------------------------------------------------------------

RUN ?= unrecorded

VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_SIBLINGS := $(wildcard constraints/*.tcl)

# Extraction corner and timing role of each Liberty corner
extraction.ss_100C_1v60 := max
extraction.tt_025C_1v80 := nom
extraction.ff_n40C_1v95 := min
role.ss_100C_1v60       := slow
role.tt_025C_1v80       := typical
role.ff_n40C_1v95       := fast

# eco.mk is read after this file, so its folders are set here as well
ECO_DIR ?= build/eco
ECO_KIT ?= build/kit_update

VIEWS          := $(BUILD)/views
VIEWS_WORK     := $(BUILD)/views_work
ECO_VIEWS      := $(ECO_DIR)/views
ECO_VIEWS_WORK := $(ECO_DIR)/views_work

# view_files,FOLDER
view_files = $(addprefix $(1)/$(BLOCK), .gds .lef .v .pg.v _pin_order.txt \
    $(VIEW_CORNERS:%=_%.lib) $(foreach corner,$(VIEW_CORNERS),_$(extraction.$(corner)).spef) \
    $(VIEW_MODES:%=_%.sdc))

.PHONY: views eco-views clean-views
views: $(VIEWS)/manifest.json
eco-views: $(ECO_VIEWS)/manifest.json

clean: clean-views
clean-views:
	rm -rf $(VIEWS) $(VIEWS_WORK)

# ----------------------------------------------------------------------
# Rules of one views folder
# ----------------------------------------------------------------------

# $(call view_rules,VIEWS,WORK,DATABASE,KIT,LIBERTY_DIR,TECH_LEF,RC_RULES_DIR)
#
# The views follow the database through a stamp of its files, and never
# through the rules that made it, so that writing views cannot start the
# flow or the ECO again.
define view_rules
$(2)/database.sum: FORCE
	@mkdir -p $(2)
	@(cd $(3) && sha1sum $(addprefix $(BLOCK),.odb .def .v .gds)) > $$@.new \
	    || { echo "the database in $(3) is incomplete"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "stamp $$@ changed"; fi

$(2)/timing.sdc: $(SDC) $(VIEW_SIBLINGS) flow/views_sdc.py
	python3 flow/views_sdc.py --timing $(SDC) > $$@.new
	mv $$@.new $$@

# One session a corner. The slow session also writes the abstract and
# the netlists.
$(1)/$(BLOCK)_%.lib: $(2)/database.sum $(2)/timing.sdc flow/views.tcl flow/common.tcl \
    $(KIT_FILES) $(5)/sky130_fd_sc_hd__%.lib $(6) $(foreach rc,max nom min,$(7)/rules.openrcx.sky130A.$(rc).calibre)
	@mkdir -p $(1)
	FLOW_VIEW_CORNER=$$* FLOW_VIEW_EXTRACTION=$$(extraction.$$*) FLOW_VIEW_ROLE=$$(role.$$*) \
	FLOW_VIEW_LIBERTY=$(5)/sky130_fd_sc_hd__$$*.lib FLOW_TECH_LEF=$(6) \
	FLOW_VIEW_RULES=$(7)/rules.openrcx.sky130A.$$(extraction.$$*).calibre \
	FLOW_VIEW_DATABASE=$(3)/$(BLOCK).odb FLOW_VIEW_DIR=$(1) FLOW_VIEW_SDC=$(2)/timing.sdc \
	FLOW_VIEW_LAYOUT=$$(if $$(filter ss_%,$$*),yes) \
	$$(call run_layout,flow/views.tcl,$(2)/views_$$*.log)
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@ $(1)/$(BLOCK)_$$(extraction.$$*).spef \
	    $$(if $$(filter ss_%,$$*),$(addprefix $(1)/$(BLOCK),.lef .v .pg.v))

$(1)/$(BLOCK)_max.spef: $(1)/$(BLOCK)_ss_100C_1v60.lib
$(1)/$(BLOCK)_nom.spef: $(1)/$(BLOCK)_tt_025C_1v80.lib
$(1)/$(BLOCK)_min.spef: $(1)/$(BLOCK)_ff_n40C_1v95.lib
$(addprefix $(1)/$(BLOCK),.lef .v .pg.v): $(1)/$(BLOCK)_ss_100C_1v60.lib
$(addprefix $(1)/$(BLOCK),.lef .v .pg.v _max.spef _nom.spef _min.spef):
	@test -f $$@ || { echo "$$@ is missing: remove $$< to write it again"; exit 1; }

$(1)/$(BLOCK).gds: $(2)/database.sum flow/views_gds.py
	@mkdir -p $(1)
	VIEW_GDS_IN=$(3)/$(BLOCK).gds VIEW_GDS_OUT=$$@ $$(call run_klayout,flow/views_gds.py,$(2)/gds.log)
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/$(BLOCK)_%.sdc: constraints/$(BLOCK)_%.sdc $(VIEW_SIBLINGS) flow/views_sdc.py
	@mkdir -p $(1)
	python3 flow/views_sdc.py $$< > $$@.new
	mv $$@.new $$@
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/$(BLOCK)_pin_order.txt: flow/$(BLOCK)/pin_order.txt
	@mkdir -p $(1)
	cp $$< $$@
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/manifest.json: $(call view_files,$(1)) flow/manifest.py
	python3 flow/manifest.py write --views $(1) --work $(2) --block $(BLOCK) --kit $(4) --run $(RUN)
endef

# ----------------------------------------------------------------------
# Block and ECO database
# ----------------------------------------------------------------------

$(eval $(call view_rules,$(VIEWS),$(VIEWS_WORK),$(BUILD)/final,original,$(CELL_DIR)/lib,$(TECH_LEF),$(VIEW_RC_RULES)))

$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_VIEWS_WORK),$(ECO_DIR),updated,$(ECO_KIT),$(ECO_KIT)/$(notdir $(TECH_LEF)),$(ECO_KIT)))
