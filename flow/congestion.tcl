# ----------------------------------------------------------------------
# congestion.tcl
# Crowded places of a placed design, from a global route of a copy
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $config_dir/setup.tcl

load_stage place
set dir [stage_dir place]
set_global_routing_layer_adjustment $::env(FLOW_MIN_ROUTING_LAYER)-$::env(FLOW_MAX_ROUTING_LAYER) $layer_adjustment
set clean [check_routability -allow_congestion -report_file $dir/crowded.rpt]
puts "congestion: the placed design [expr {$clean ? {routes clean} : {does not route clean}}]"
