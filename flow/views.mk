# ----------------------------------------------------------------------
# views.mk
# Hand-off views of the block and of its ECO database
# ----------------------------------------------------------------------

RUN ?= unrecorded

VIEW_CORNERS  := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES    := func shift
VIEW_RC_RULES ?= $(PDK_ROOT)/sky130A/libs.tech/openlane

# Kit of the block's own views: its name in the manifest and the folder of
# its cell Liberty (the updated kit's for the compact derivative)
VIEW_KIT         ?= original
VIEW_LIBERTY_DIR ?= $(CELL_DIR)/lib
VIEW_CONFIGURATION ?=
VIEW_SIBLINGS := $(wildcard constraints/*.tcl)

# Extraction corner and timing role of each Liberty corner, and the
# corner of each extraction
extraction.ss_100C_1v60 := max
extraction.tt_025C_1v80 := nom
extraction.ff_n40C_1v95 := min
role.ss_100C_1v60       := slow
role.tt_025C_1v80       := typical
role.ff_n40C_1v95       := fast
corner.max              := ss_100C_1v60
corner.nom              := tt_025C_1v80
corner.min              := ff_n40C_1v95

# The timing models are of the functional mode. The constraints source
# the sign-off command's budget procedures, which the copies in the views
# replace with the references resolved on the layout.
VIEW_MODEL_MODE := func
VIEW_PROCEDURES := $(SDC_INCLUDE_DIR)/sdc.tcl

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
    $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=_$(mode)_%.sdc)))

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
#
# A new database clears both folders before anything is written, and a
# file of the views folder that no rule writes is removed, so that a
# reused build folder ends with the same views as a fresh one.
define view_rules
$(2)/database.sum: FORCE
	@mkdir -p $(1) $(2)
	@(cd $(3) && sha1sum $(addprefix $(BLOCK),.odb .def .v .gds)) > $$@.new \
	    || { echo "the database in $(3) is incomplete"; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else \
	    find $(1) $(2) -mindepth 1 -maxdepth 1 ! -name database.sum.new -exec rm -rf {} +; \
	    mv $$@.new $$@; echo "stamp $$@ changed: $(1) and $(2) cleared"; fi
	@for file in $(1)/* $(1)/.[!.]*; do \
	    [ -e "$$$$file" ] || continue; \
	    case " $(call view_files,$(1)) $(1)/manifest.json " in \
	      *" $$$$file "*) ;; \
	      *) rm -rf "$$$$file"; echo "removed $$$$file, which no rule of the views writes";; \
	    esac; \
	done

# Parasitics, one session a corner. The slow session also writes the
# abstract and the netlists.
$(1)/$(BLOCK)_%.spef: $(2)/database.sum flow/views.tcl flow/common.tcl $(KIT_FILES) $(6) \
    $(VIEW_CORNERS:%=$(5)/sky130_fd_sc_hd__%.lib) $(7)/rules.openrcx.sky130A.%.calibre
	@mkdir -p $(1)
	FLOW_VIEW_STEP=parasitics FLOW_VIEW_CORNER=$$(corner.$$*) FLOW_VIEW_EXTRACTION=$$* \
	FLOW_VIEW_LIBERTY=$(5)/sky130_fd_sc_hd__$$(corner.$$*).lib FLOW_TECH_LEF=$(6) \
	FLOW_VIEW_RULES=$(7)/rules.openrcx.sky130A.$$*.calibre \
	FLOW_VIEW_DATABASE=$(3)/$(BLOCK).odb FLOW_VIEW_DIR=$(1) \
	FLOW_VIEW_LAYOUT=$$(if $$(filter max,$$*),yes) \
	$$(call run_layout,flow/views.tcl,$(2)/parasitics_$$*.log)
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@ \
	    $$(if $$(filter max,$$*),$(addprefix $(1)/$(BLOCK),.lef .v .pg.v))

$(addprefix $(1)/$(BLOCK),.lef .v .pg.v): $(1)/$(BLOCK)_max.spef
	@test -f $$@ || { echo "$$@ is missing: remove $$< to write it again"; exit 1; }

# Port-delay references of each mode, in one session with every corner
# and its parasitics
$(2)/references_%.txt: $(2)/database.sum $(MODE_SDC_PREFIX)_%.sdc $(VIEW_SIBLINGS) flow/views_resolve.tcl \
    flow/common.tcl $(KIT_FILES) $(6) $(VIEW_CORNERS:%=$(5)/sky130_fd_sc_hd__%.lib) \
    $(foreach corner,$(VIEW_CORNERS),$(1)/$(BLOCK)_$(extraction.$(corner)).spef)
	FLOW_VIEW_LIBERTIES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(5)/sky130_fd_sc_hd__$(corner).lib)" \
	FLOW_VIEW_PARASITICS="$(foreach corner,$(VIEW_CORNERS),$(corner) $(1)/$(BLOCK)_$(extraction.$(corner)).spef)" \
	FLOW_TECH_LEF=$(6) FLOW_VIEW_DATABASE=$(3)/$(BLOCK).odb \
	FLOW_VIEW_SDC=$(MODE_SDC_PREFIX)_$$*.sdc FLOW_VIEW_REFERENCES=$$@ \
	$$(call run_layout,flow/views_resolve.tcl,$(2)/references_$$*.log)
	grep 'mean latency' $(2)/references_$$*.log

# Constraints of the timing model, one file a corner
$(2)/timing_%.sdc: $(MODE_SDC_PREFIX)_$(VIEW_MODEL_MODE).sdc $(2)/references_$(VIEW_MODEL_MODE).txt \
    $(VIEW_SIBLINGS) flow/views_sdc.py
	python3 flow/views_sdc.py --timing --corner $$* --role $$(role.$$*) \
	    --references $(2)/references_$(VIEW_MODEL_MODE).txt --procedures $(VIEW_PROCEDURES) --output $$@ $$<

# Timing model, one session a corner, whose constraints stay for review
.SECONDARY: $(VIEW_CORNERS:%=$(2)/timing_%.sdc)
$(1)/$(BLOCK)_%.lib: $(2)/timing_%.sdc $(2)/database.sum flow/views.tcl flow/common.tcl \
    $(KIT_FILES) $(5)/sky130_fd_sc_hd__%.lib $(6) $(foreach corner,$(VIEW_CORNERS),$(1)/$(BLOCK)_$(extraction.$(corner)).spef)
	FLOW_VIEW_STEP=model FLOW_VIEW_CORNER=$$* FLOW_VIEW_EXTRACTION=$$(extraction.$$*) \
	FLOW_VIEW_LIBERTY=$(5)/sky130_fd_sc_hd__$$*.lib FLOW_TECH_LEF=$(6) \
	FLOW_VIEW_DATABASE=$(3)/$(BLOCK).odb FLOW_VIEW_DIR=$(1) FLOW_VIEW_SDC=$$< \
	$$(call run_layout,flow/views.tcl,$(2)/model_$$*.log)
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/$(BLOCK).gds: $(2)/database.sum flow/views_gds.py
	@mkdir -p $(1)
	VIEW_GDS_IN=$(3)/$(BLOCK).gds VIEW_GDS_OUT=$$@ $$(call run_klayout,flow/views_gds.py,$(2)/gds.log)
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/$(BLOCK)_pin_order.txt: flow/$(BLOCK)/pin_order.txt
	@mkdir -p $(1)
	cp $$< $$@
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@

$(1)/manifest.json: $(call view_files,$(1)) flow/manifest.py
	python3 flow/manifest.py write --views $(1) --work $(2) --block $(BLOCK) --kit $(4) --run $(RUN) \
	    $(if $(VIEW_CONFIGURATION),--configuration $(VIEW_CONFIGURATION))
endef

# Hand-off constraints, one file a mode and corner
# $(call view_sdc_rules,VIEWS,WORK,MODE)
define view_sdc_rules
$(1)/$(BLOCK)_$(3)_%.sdc: $(MODE_SDC_PREFIX)_$(3).sdc $(2)/references_$(3).txt $(VIEW_SIBLINGS) flow/views_sdc.py
	@mkdir -p $(1)
	python3 flow/views_sdc.py --corner $$* --role $$(role.$$*) \
	    --references $(2)/references_$(3).txt --procedures $(VIEW_PROCEDURES) --output $$@ $$<
	python3 flow/manifest.py record --work $(2) --run $(RUN) $$@
endef

# ----------------------------------------------------------------------
# Block and ECO database
# ----------------------------------------------------------------------

$(eval $(call view_rules,$(VIEWS),$(VIEWS_WORK),$(BUILD)/final,$(VIEW_KIT),$(VIEW_LIBERTY_DIR),$(TECH_LEF),$(VIEW_RC_RULES)))

$(eval $(call view_rules,$(ECO_VIEWS),$(ECO_VIEWS_WORK),$(ECO_DIR),updated,$(ECO_KIT),$(ECO_KIT)/$(notdir $(TECH_LEF)),$(ECO_KIT)))

$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rules,$(VIEWS),$(VIEWS_WORK),$(mode))))
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rules,$(ECO_VIEWS),$(ECO_VIEWS_WORK),$(mode))))
