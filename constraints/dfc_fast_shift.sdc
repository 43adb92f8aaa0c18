# ----------------------------------------------------------------------
# dfc_fast_shift.sdc
# Scan shift mode constraints of dfc_fast, the 90 MHz grade of dfc
#
# Scan shift runs at 20 MHz in every grade, so these are the block's shift
# constraints (dfc_shift.sdc) line for line.
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name core_clk   -period 50.0 [get_ports core_clk]
create_clock -name report_clk -period 50.0 [get_ports report_clk]

set_clock_uncertainty -setup 1.500 [get_clocks {core_clk report_clk}]
set_clock_uncertainty -hold  0.050 [get_clocks {core_clk report_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is on, so the scan muxes pass the chain data and every clock
# gate is held open.
set_case_analysis 1 [get_ports scan_en]

# Test mode is on, so the reset ports drive the registers directly and the
# SRAM chip selects are held inactive.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only. Their derates at each corner
# come from the standard-cell Liberty (dfc specification, section 8.4)
# and scale their arcs and their setup and hold checks. The sign-off timer
# names the corner's role. The flow's sessions hold both corners and name
# none, so they take the slow corner's late and the fast corner's early
# figures together. Checks are only ever made larger, the hold check by
# the early figure.
source [file join [file dirname [info script]] dfc_sram_derates.tcl]

if {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_figures [dict get $sram_derate_table $::env(SIGNOFF_ROLE)]
} else {
    set sram_figures [list \
        [lindex [dict get $sram_derate_table fast] 0] [lindex [dict get $sram_derate_table slow] 1] \
        [lindex [dict get $sram_derate_table fast] 2] [lindex [dict get $sram_derate_table slow] 3]]
}
lassign $sram_figures sram_early sram_late sram_check_early sram_check_late

set sram_cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
set_timing_derate -early $sram_early       -cell_delay $sram_cells
set_timing_derate -late  $sram_late        -cell_delay $sram_cells
set_timing_derate -early $sram_check_early -cell_check $sram_cells
set_timing_derate -late  $sram_check_late  -cell_check $sram_cells

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs]

set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {result_valid result_data[*]}]

# ----------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------

# Data nets keep to the cells' own 1.5 ns limit. The SRAM inputs are held
# to 0.5 ns by their views, and the clock networks to 0.5 ns here, against
# which the clock tree report measures every clock pin.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_outside   [at_mean_arrival core_clk]
set report_outside [at_mean_arrival report_clk]

# Every port takes 20% of the shift period

# Front end, core_clk
set front_end_inputs  [get_ports {normal_valid normal_data[*] oblique_valid oblique_data[*]}]
set front_end_outputs [get_ports {normal_ready oblique_ready}]

set_input_delay  {*}$core_outside -max 10.0 $front_end_inputs
set_input_delay  {*}$core_outside -min 0.0  $front_end_inputs
set_output_delay {*}$core_outside -max 10.0 $front_end_outputs
set_output_delay {*}$core_outside -min 0.0  $front_end_outputs

# Result link, report_clk
set result_inputs  [get_ports result_ready]
set result_outputs [get_ports {result_valid result_data[*]}]

set_input_delay  {*}$report_outside -max 10.0 $result_inputs
set_input_delay  {*}$report_outside -min 0.0  $result_inputs
set_output_delay {*}$report_outside -max 10.0 $result_outputs
set_output_delay {*}$report_outside -min 0.0  $result_outputs

# Scan and test ports
set core_test_inputs   [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set report_scan_input  [get_ports {scan_in[8]}]
set report_scan_output [get_ports {scan_out[8]}]

set_input_delay  {*}$core_outside   -max 10.0 $core_test_inputs
set_input_delay  {*}$core_outside   -min 0.0  $core_test_inputs
set_output_delay {*}$core_outside   -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside   -min 0.0  $core_scan_outputs
set_input_delay  {*}$report_outside -max 10.0 $report_scan_input
set_input_delay  {*}$report_outside -min 0.0  $report_scan_input
set_output_delay {*}$report_outside -max 10.0 $report_scan_output
set_output_delay {*}$report_outside -min 0.0  $report_scan_output

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

# The FIFO words cross inside the result SRAM, which has no timing arc
# between its two port clocks, so they need no exception here.

# Write pointer in Gray code into the report_clk synchronizer. The clocks
# are asynchronous, so the path is bounded to one shift period instead of
# timed against an edge pair.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_pins -hierarchical {*u_write_pointer_sync?stage1*/D}]

# Hold has no meaning between asynchronous clocks at a synchronizer's
# first stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_pins -hierarchical {*u_write_pointer_sync?stage1*/D}]

# Read pointer in Gray code into the core_clk synchronizer, bounded to one
# shift period for the same reason as the write pointer.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks report_clk] -to [get_pins -hierarchical {*u_read_pointer_sync?stage1*/D}]

# Hold has no meaning between asynchronous clocks at a synchronizer's
# first stage.
set_false_path -hold -from [get_clocks report_clk] -to [get_pins -hierarchical {*u_read_pointer_sync?stage1*/D}]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Both reset ports are asynchronous. In test mode they bypass the
# synchronizers and reach every register's clear, so they are bounded to
# one shift period from the port and have no input delay.
set_max_delay 50.0 -ignore_clock_latency -from [get_ports {core_rst_n report_rst_n}]

# The reset is held steady through a shift, so there is no hold or
# removal requirement from the ports.
set_false_path -hold -from [get_ports {core_rst_n report_rst_n}]
