# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, channels and pins of dfc_fast
# ----------------------------------------------------------------------

# The block's floorplan script with the grade's settings: the frozen
# outline, pin order and pin positions of the block
source [file join [file dirname [info script]] .. dfc floorplan.tcl]
