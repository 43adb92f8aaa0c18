# ----------------------------------------------------------------------
# tools.mk
# Tool commands of the implementation flow
# ----------------------------------------------------------------------

SYNTHESIS := gatesyn
LAYOUT    := laypnr
SIMULATOR := poppy
VIEWER    := openroad
KLAYOUT   := klayout

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# $(call run_synthesis,OUTPUT_DIR)
run_synthesis = mkdir -p $(1) && \
    SYNTH_TOP='$(BLOCK)' \
    SYNTH_OUT='$(1)' \
    SYNTH_THREADS='$(THREADS)' \
    SYNTH_SOURCES='$(RTL)' \
    SYNTH_PARAMETERS='$(PARAMETERS)' \
    SYNTH_KEEP='$(KEEP_MODULES)' \
    SYNTH_LIBERTY='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' \
    SYNTH_TECH_LEF='$(TECH_LEF)' \
    SYNTH_DONT_USE='$(DONT_USE)' \
    SYNTH_SDC='$(SDC)' \
    SYNTH_SDC_DIR='$(SDC_INCLUDE_DIR)' \
    $(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || \
    { tail -20 $(1)/synth.log; exit 1; }

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

# Options that the flow's OpenROAD scripts take from this tool
export FLOW_LAYOUT_HOOK := tools/layout.tcl

# The routability check of this tool, for the congestion map
export FLOW_ROUTABILITY_HOOK := tools/routability.tcl

# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || \
    { tail -30 $(2); exit 1; }

# ----------------------------------------------------------------------
# Pictures and GDS
# ----------------------------------------------------------------------

# $(call run_viewer,SCRIPT,LOG)
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 || \
    { tail -30 $(2); exit 1; }

# $(call run_klayout,SCRIPT,LOG)
run_klayout = $(KLAYOUT) -zz -r $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
