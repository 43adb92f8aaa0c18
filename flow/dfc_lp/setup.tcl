# ----------------------------------------------------------------------
# setup.tcl
# Settings of dfc_lp by flow stage
# ----------------------------------------------------------------------

# The revision takes the block's settings with their values and reasons:
# its outline, pins, macro positions, bands, grid, repair margins and
# routing are the block's (specification, section 13).
source [file join [file dirname [info script]] .. dfc setup.tcl]

# Each SRAM port's clock gate stands in a square of this side in front of
# its macro's clock pin, outside the macro's halo, so that the gated clock
# net is a few microns long and the gate's insertion delay is its own
# (specification, section 13)
set sram_gate_box       20.0      ;# um
