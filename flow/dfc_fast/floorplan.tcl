# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, channels and pins of dfc_fast
# ----------------------------------------------------------------------

# The block's floorplan: its frozen outline, macro positions, bands, pin
# order and pin positions, which the timing plan at 11.111 ns keeps
# (specification, section 12.4)
source [file join [file dirname [info script]] .. dfc floorplan.tcl]
