# ----------------------------------------------------------------------
# dfc_func_ss_100C_1v60.sdc
# Functional constraints of the planted views fault
# ----------------------------------------------------------------------

create_clock -name core_clk -period 12.5 [get_ports core_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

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
set_input_delay  -clock core_clk -max 9.0 [get_ports result_ready]
set_output_delay -clock core_clk -max 9.0 [get_ports {result_valid result_data[*]}]
set_input_delay  -clock core_clk -max 2.5 [get_ports {scan_in[0] scan_in[1]}]

set_max_delay 12.5 -ignore_clock_latency -from [get_ports {core_rst_n}]
