# ----------------------------------------------------------------------
# setup.tcl
# Settings of dfc_deep by flow stage
# ----------------------------------------------------------------------

# The derivative takes the revision's settings with their values and
# reasons (flow/dfc/setup.tcl, flow/dfc_lp/setup.tcl). Its outline and
# macro positions are derived, not frozen (specification, section 14).
source [file join [file dirname [info script]] .. dfc_lp setup.tcl]

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# One macro column per delay-line bank, key SRAM above and payload SRAM
# below, both port 1 edges facing the middle band between them
set macro_prefix(delay_key) {u_align.u_bank[%d].u_delay_key.}
set macro_prefix(delay_int) {u_align.u_bank[%d].u_delay_int.}
set delay_banks         2

# The association sits in a region centred on the channel between the
# delay columns, and half the delay line's logic shares the middle band
# with it. The delay line's write side splits over the outer bands.
set delay_region_units  {u_assoc. 1.0}
set delay_middle_units  {u_assoc. 1.0 u_align. 0.5}
set delay_lower_units   {u_align. 0.3}
set delay_upper_units   {u_align. 0.2}

# Channels. An edge channel holds a 20 um gate square beside its macro's
# halo and a tap row. The inner channels, from the west, are weighted by
# the vertical routing demand of the first layout (trial 37a): the channel
# between the delay and node columns needed 308 tracks where 272 fitted,
# the other two had room (specification, section 14.3).
set edge_channel        80.0      ;# um
set channel_weights     {1.0 1.3 1.0}

# Height kept between the delay and node columns' lower macros for the
# association's nets to the ensemble and the feature unit. The 66 um of
# trial 37b was 8 tracks short at both ends (specification, section 14.3).
set delay_corridor      150.0     ;# um

# The die may not exceed the specification's outline goal
set die_area_limit      7520000.0 ;# um2

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# The ensemble's logic gathers under the centre column's lower macro,
# where the association's nets turn east around its corner, and at the
# block's density of 0.60 the route stage's global routing found 27 tracks
# short there (trial 37b). The derivative's south band is 3.4% full, so the
# cells spread at a lower density cost little wire. The association's
# region is sized at this density too, because its cells cannot leave it.
set place_density       0.50

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

# Each SRAM port gate needs its clock 0.30 to 0.40 ns ahead of the
# registers' mean. Under the block's 0.20 ns skew limit the builder keeps
# the gated pins at the mean and pads every other branch with single-load
# buffers high in the tree, which made run 36's tree 2 to 3 levels deeper
# than the frozen RTL's. At 0.30 ns it leaves a gated pin up to 0.3 ns late
# instead (specification, section 14.6).
set clock_max_skew      0.30      ;# ns
