# ----------------------------------------------------------------------
# dfc_func_tt_025C_1v80.sdc
# Functional constraints that source the budget procedures
# ----------------------------------------------------------------------

create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_propagated_clock [all_clocks]

set_timing_derate -early 0.90 -cell_delay [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -late  1.10 -cell_delay [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -early 1.10 -cell_check [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -late  1.10 -cell_check [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]

# chip level: replace (input drivers)
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
# chip level: replace (output loads)
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {result_valid result_data[*]}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# chip level: replace (port delays)
set_output_delay {*}$core_outside -max 9.0 [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_outside -max 2.5 [get_ports {scan_in[0] scan_in[1]}]
