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
