# ----------------------------------------------------------------------
# setup.tcl
# Settings of dfc_compact, the dfc block in a compact outline on the
# updated kit, by flow stage
# ----------------------------------------------------------------------

# The specification derives each value here (section 10, Compact
# derivative). Settings that the derivative shares with the block keep
# the block's values and reasons (flow/dfc/setup.tcl).

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set aspect_ratio        1.5       ;# die width over height, long edge south
set core_margin         20.0      ;# um
set target_utilization  0.65      ;# cells, taps and macros over the core
set band_density        0.60      ;# most logic area over a band's area
set min_row_gap         14.0      ;# a narrower gap gets no tap
set min_band            40.0      ;# routing room at an SRAM's pin edges
set macro_halo          5.0       ;# um kept free of rows around every macro
set pin_strip           15.0      ;# rows along an SRAM edge left outside a unit region
set channel_mouth       60.0      ;# depth of the soft blockage at each channel mouth
set result_logic_gap    80.0      ;# below the FIFO, for the result link's registers
set sram_track_period   6.9       ;# SRAM top edges sit this far apart plus the offset
set sram_track_offset   0.8

# Routing supply of a channel: vertical tracks per micron on met2 (0.46 um
# pitch) and met4 (0.92 um pitch), less the share that global routing
# keeps back (layer_adjustment below)
set channel_tracks_per_um [expr {(1.0 / 0.46 + 1.0 / 0.92) * (1.0 - 0.20)}]

# Macro arrangement: the column of the delay-line pair, whose middle band
# holds the association ("west" as in the block, or "centre"). The
# comparison of both is recorded in the implementation runs; make passes
# FLOORPLAN_SETTINGS="arrangement=west" to build the other one.
set arrangement         centre

# Unit regions for global placement. The engines are left free by
# default; 1 keeps each engine in the band on its SRAM port's edge. The
# south units are kept in the delay column's south band. The spare height
# of a node column goes to its bands evenly, or by the SRAM pins that face
# each band ("pins").
set engine_regions      0
set south_units         {}
set band_share          pins

# Units kept in the west inner channel beside the lower delay SRAM, so
# that the feature unit's gated clocks do not go round that SRAM
set channel_units       {}

# Placement adds this share to the cell area of the scan netlist (380,006
# over 348,345 um2 in the derivative's first placement, the block's took
# 25%), and taps take this share of the free core.
set tap_share           0.0164
set placement_growth    0.09

# Macros and logic by instance name prefix, as in the block
set macro_prefix(delay_key) u_align.u_delay_key.
set macro_prefix(delay_int) u_align.u_delay_int.
set macro_prefix(node)      {u_ensemble.u_node[%d].}
set macro_prefix(fifo)      u_egress.u_fifo.
set engine_prefix           {u_ensemble.u_engine[%d].}
set ensemble_prefix         u_ensemble.

# The delay column's logic: the association between the two delay SRAMs'
# read ports, the delay line's write side over the outer bands
set field_units  {u_assoc. 1.0 u_align. 0.5}
set lower_units  {u_align. 0.3}
set upper_units  {u_align. 0.2}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set south_pin_layer     met2
set west_pin_layer      met3
set pin_pitch           4.6       ;# ten met2 tracks
set clock_pin_pitch     13.8
set west_pin_pitch      13.6
set pin_order_file      [file join [file dirname [info script]] .. dfc pin_order.txt]

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width          0.48
set met4_strap_width    1.6
set met5_strap_width    1.6
set met5_strap_pitch    54.4      ;# crosses every SRAM's met4 supply pins several times
set grid_drop_share     0.10      ;# the block's share of the 3% drop limit, the rest is the chip's

# The met4 strap pitch is derived in the floorplan script from the current
# density. Power per um2 of cell area on the sustained workload: 63.78 mW
# (internal, switching, leakage) over 396,827 um2 of cells in the sign-off
# run of the derivative's trial 32f. The figure holds the SRAMs' own
# Liberty power too, so it overstates the cells' current.
set cell_power_density  [expr {63.78e-3 / 396827.0}]   ;# W/um2
set grid_power_scale    1.0
set supply_voltage      1.8
set rail_sheet_ohms     0.125     ;# met1, ohm per square
set met4_sheet_ohms     0.047     ;# ohm per square
set macro_power         5.0e-3    ;# W for each SRAM, as the limits take it

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density       0.60
set tap_cell            sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance        14
set tie_cell            sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------

# One group holds what a small fix of this logic needs, and the groups
# cover the logic bands within the reach that a fix can afford at ss
# (specification section 10). The flop is held in reset by the tie.
set spare_mix {
    sky130_fd_sc_hd__inv_2     3
    sky130_fd_sc_hd__nand2_1   3
    sky130_fd_sc_hd__nor2_1    3
    sky130_fd_sc_hd__a21oi_1   2
    sky130_fd_sc_hd__mux2_1    1
    sky130_fd_sc_hd__buf_4     2
    sky130_fd_sc_hd__dfrtp_1   1
}
set spare_tie           sky130_fd_sc_hd__conb_1
set spare_free_masters  {sky130_fd_sc_hd__dfrtp_1}
set spare_share         0.01      ;# of the final cell area, shared by logic area
set spare_later_growth  0.07      ;# cells added after the spares (6.1% in the first build with them)
set spare_share_limits  {0.01 0.02}
set spare_reach         231.0     ;# um, Manhattan, from any logic cell to its nearest group (flow/spare_reach.py)
set spare_allowance     16.0      ;# um of the reach kept for the 6 um sampling of the bands and legalization

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# The feature unit's gated clock spans about 1 mm here, and its top net
# reached 0.53 ns of slew at ss_100C_1v60 against the 0.5 ns limit
set clock_net_repair    1

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

set setup_margin        0.10      ;# ns kept for the routed wires
set hold_margin         0.10      ;# ns kept for extraction at the fast corner
set routed_setup_margin 0.05      ;# ns kept by the repair on extracted wires
set fast_hold_margin    0.04      ;# ns kept on the fast corner's extraction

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
set constant_ports      {scan_en test_mode}
set scan_chain_clocks   {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk report_clk}
set scan_row_height     40.0
set asynchronous_ports  {core_rst_n report_rst_n}

# ----------------------------------------------------------------------
# Settings from make
# ----------------------------------------------------------------------

if {[info exists ::env(FLOW_FLOORPLAN_SETTINGS)]} {
    foreach setting $::env(FLOW_FLOORPLAN_SETTINGS) {
        if {![regexp {^(\w+)=(\S*)$} $setting -> name value] \
                || $name ni {arrangement engine_regions south_units band_share channel_units grid_power_scale}} {
            error "setup: FLOORPLAN_SETTINGS holds '$setting', not arrangement, engine_regions, south_units, band_share, channel_units or grid_power_scale=VALUE"
        }
        set $name [split $value ,]
    }
}
