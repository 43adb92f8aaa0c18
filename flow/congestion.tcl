# ----------------------------------------------------------------------
# congestion.tcl
# Crowded places of a placed design, from a global route of a copy
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $config_dir/setup.tcl

load_stage place
set dir [stage_dir place]
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $layer_adjustment
# The layout tool's own routability check writes the crowded places
if {![info exists ::env(FLOW_ROUTABILITY_HOOK)] || $::env(FLOW_ROUTABILITY_HOOK) eq ""} {
    error "congestion: no routability check is set for this tool"
}
source $::env(FLOW_ROUTABILITY_HOOK)
set clean [report_crowded_places $dir/crowded.rpt]
puts "congestion: the placed design [expr {$clean ? {routes clean} : {does not route clean}}]"
