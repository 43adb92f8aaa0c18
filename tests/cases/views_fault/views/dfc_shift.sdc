# ----------------------------------------------------------------------
# dfc_shift.sdc
# Shift constraints of the planted views fault
# ----------------------------------------------------------------------

create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_en]

# chip level: replace (port delays)
set_input_delay  -clock core_clk -max 10.0 [get_ports {scan_in[*]}]
set_output_delay -clock core_clk -max 10.0 [get_ports {result_valid result_data[*]}]
