# ----------------------------------------------------------------------
# setup.tcl
# Settings of dfc_fast, the 90 MHz grade of dfc in the block's outline
# and pin positions on the updated kit, by flow stage
# ----------------------------------------------------------------------

# The grade starts from the block's settings (flow/dfc/setup.tcl) with
# their values and reasons; the lines below change only what the grade's
# timing plan derives (specification, section 12).
source [file join [file dirname [info script]] .. dfc setup.tcl]
