# ----------------------------------------------------------------------
# dfc.sdc
# Clocks of the clock tree fault case
# ----------------------------------------------------------------------

create_clock -name core_clk   -period 12.5 [get_ports core_clk]
create_clock -name report_clk -period 20.0 [get_ports report_clk]
