# ----------------------------------------------------------------------
# setup.tcl
# Block settings of dfc by flow stage
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set aspect_ratio        1.5       ;# die width over height, long edge south
set core_margin         20.0      ;# um
set target_utilization  0.45      ;# cells, taps and macros over the core
set band_density        0.60      ;# most logic area over a band's area
set min_row_gap         14.0      ;# a narrower gap gets no tap, so the macro goes flush
set min_band            40.0      ;# routing room at an SRAM's pin edges
set macro_halo          5.0       ;# um kept free of rows around every macro
set pin_strip           15.0      ;# rows along an SRAM edge left outside a unit region
set channel_mouth       80.0      ;# depth of the soft blockage at each channel mouth
set result_logic_gap    80.0      ;# below the FIFO, for the result link's registers
set sram_track_period   6.9       ;# SRAM top edges sit this far apart plus the offset
set sram_track_offset   0.8

# Outline and macro positions frozen with the RTL, as the layout of run 19
# has them. The derivation above is still made and reported, but a new
# synthesis of the same RTL no longer moves the die, the pins or a macro.
set frozen_die          {3040.14 2026.76}
set frozen_macros {
    u_align.u_delay_int.u_macro               257.60   612.36  R0
    u_align.u_delay_key.u_macro               257.60  1543.86  MX
    u_egress.u_fifo.u_macro                  2540.12   107.00  MX
    u_ensemble.u_node[0].u_sram.u_macro      1178.52  1081.56  R0
    u_ensemble.u_node[1].u_sram.u_macro      1178.52  1543.86  MX
    u_ensemble.u_node[2].u_sram.u_macro      2098.98  1081.56  R0
    u_ensemble.u_node[3].u_sram.u_macro      2098.98  1543.86  MX
    u_ensemble.u_node[4].u_sram.u_macro      1619.20   108.66  R0
}

# Measured on the first placements of the block. Tap cells take this
# share of the free core, and placement adds this share to the cell area
# of the scan netlist, almost all of it buffers that hold the 0.5 ns slew
# limit on nets across the macro columns.
set tap_share           0.0164
set placement_growth    0.25

# Macros and logic by instance name prefix. A band is filled from the
# units whose prefixes it lists, and a share splits one unit between
# bands. Cells that no band names go to the south band.
set macro_prefix(delay_key) u_align.u_delay_key.
set macro_prefix(delay_int) u_align.u_delay_int.
set macro_prefix(node)      {u_ensemble.u_node[%d].}
set macro_prefix(fifo)      u_egress.u_fifo.
set engine_prefix           {u_ensemble.u_engine[%d].}
set ensemble_prefix         u_ensemble.

# West column logic: the association sits between the two delay SRAMs'
# read ports, and the delay line's write side splits over the outer bands.
set west_middle_units {u_assoc. 1.0 u_align. 0.5}
set west_lower_units  {u_align. 0.3}
set west_upper_units  {u_align. 0.2}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_pin_layer     met2
set west_pin_layer      met3
set pin_pitch           4.6       ;# ten met2 tracks
set clock_pin_pitch     13.8
set west_pin_pitch      13.6

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.48
set met4_strap_width    1.6
set met4_strap_pitch    108.56    ;# four times the cells' 27.14 um, to keep met4 for signals
set met5_strap_width    1.6
set met5_strap_pitch    54.4

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.60
set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set tie_cell            sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set setup_margin        0.10      ;# ns kept for the routed wires
set hold_margin         0.10      ;# ns kept for extraction at the fast corner
set routed_setup_margin 0.05      ;# ns kept by the repair on extracted wires
set fast_hold_margin    0.04      ;# ns kept on the fast corner's extraction (specification 8.6)

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set layer_adjustment    0.20      ;# share of every layer's tracks kept from global routing
set diode_cell          sky130_fd_sc_hd__diode_2
set antenna_margin      30        ;# percent kept below each antenna ratio
set fill_cells          {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan_enable_port    scan_en
set constant_ports      {scan_en test_mode}   ;# held by case analysis in every mode
set scan_chain_clocks   {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk report_clk}
set scan_row_height     40.0      ;# stitching runs in serpentine strips this high
set asynchronous_ports  {core_rst_n report_rst_n}
