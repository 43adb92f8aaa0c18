# ----------------------------------------------------------------------
# setup.tcl
# Settings of dfc_fast by flow stage
# ----------------------------------------------------------------------

# The grade takes the block's settings with their values and reasons. The
# timing plan at 11.111 ns (specification, section 12) leaves every one of
# them as it is: the outline, pins and macro positions are the block's,
# and the bands, channels, grid, repair margins and routing follow from
# them and not from the period.
source [file join [file dirname [info script]] .. dfc setup.tcl]

# Clock nets longer than a buffer's reach get buffers, as in the compact
# derivative. Without it the grade's tree left a leaf of core_clk that
# joins two sinks 450 um apart through about 700 um of wire, whose far
# clock pins reached 151.5 ps of slew at tt_025C_1v80 at sign-off against
# 150 ps.
set clock_net_repair    1
