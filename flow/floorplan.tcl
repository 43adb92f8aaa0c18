# ----------------------------------------------------------------------
# floorplan.tcl
# Floorplan, taps, power grid and scan flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/common.tcl
source $config_dir/setup.tcl

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

read_libraries
read_verilog $build_dir/synth/$block_name.v
link_design $block_name
read_sdc $::env(FLOW_SDC)
read_wire_values

# ----------------------------------------------------------------------
# Outline, macros and pins
# ----------------------------------------------------------------------

source $config_dir/floorplan.tcl
set_layers

# ----------------------------------------------------------------------
# Taps and power grid
# ----------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
source [file dirname [info script]]/pdn.tcl

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

source [file dirname [info script]]/scan_swap.tcl

report_design_area
save_stage floorplan
