# ----------------------------------------------------------------------
# views.tcl
# Parasitics, abstract, netlists and timing model, one corner
# ----------------------------------------------------------------------

# Each timing view is written in a session that holds only its own
# corner, because with several corners loaded a view can take another
# corner's clock-to-output and hide hold misses at the next level.
source [file dirname [info script]]/common.tcl

set step       $::env(FLOW_VIEW_STEP)
set corner     $::env(FLOW_VIEW_CORNER)
set extraction $::env(FLOW_VIEW_EXTRACTION)
set dir        $::env(FLOW_VIEW_DIR)
set spef       $dir/${block_name}_$extraction.spef

if {$step ni {parasitics model}} {
    error "FLOW_VIEW_STEP is '$step', not parasitics or model"
}

read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEF) {
    read_lef $lef
}
read_liberty $::env(FLOW_VIEW_LIBERTY)
foreach macro_liberty $::env(FLOW_MACRO_LIBERTY) {
    read_liberty $macro_liberty
}
read_db $::env(FLOW_VIEW_DATABASE)

# ----------------------------------------------------------------------
# Extraction, abstract and netlists
# ----------------------------------------------------------------------

if {$step eq "parasitics"} {
    # The rules files hold no via resistance, so each cut takes the value
    # of the sign-off extraction, in ohms.
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 $extraction
    extract_parasitics -ext_model_file $::env(FLOW_VIEW_RULES)

    if {$::env(FLOW_VIEW_LAYOUT) ne ""} {
        write_abstract_lef -bloat_occupied_layers $dir/$block_name.lef
        write_verilog $dir/$block_name.v
        write_verilog -include_pwr_gnd $dir/$block_name.pg.v
    }

    # The parasitics are written last, because make takes them as the
    # sign that the session has finished.
    write_spef $spef
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The constraints are the hand-off SDC of the corner without the input
# drivers, which the model would otherwise count into every arc from a
# port. Their port delays and SRAM derates are already resolved.
if {$step eq "model"} {
    read_spef $spef
    read_sdc $::env(FLOW_VIEW_SDC)

    # The model is written last, because make takes it as the sign that
    # the session has finished.
    write_timing_model -library_name ${block_name}_$corner -cell_name $block_name $dir/${block_name}_$corner.lib
}
