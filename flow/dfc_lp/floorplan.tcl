# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, macro columns, channels, pins and SRAM port clock gates of
# dfc_lp
# ----------------------------------------------------------------------

# The block's floorplan: its frozen outline, macro positions, bands, pin
# order and pin positions (specification, section 13)
source [file join [file dirname [info script]] .. dfc floorplan.tcl]

# ----------------------------------------------------------------------
# SRAM port clock gates
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. sram_gate_regions.tcl]
