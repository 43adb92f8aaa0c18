# ----------------------------------------------------------------------
# dfc_shift_ff_n40C_1v95.sdc
# Shift constraints with the slow SRAM derates
# ----------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]

set_timing_derate -early 0.90 -cell_delay [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -late  1.90 -cell_delay [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -early 1.10 -cell_check [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]
set_timing_derate -late  2.13 -cell_check [get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}]

# chip level: replace (input drivers)
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]
# chip level: replace (output loads)
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {result_valid result_data[*]}]

# chip level: replace (port delays)
set_input_delay  -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {result_valid result_data[*]}]
