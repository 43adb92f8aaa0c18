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

# The association sits in one region across the middle bands of both
# delay columns and the channel between them. The delay line's write side
# splits over the outer bands of both columns.
set delay_middle_units  {u_assoc. 1.0 u_align. 0.5}
set delay_lower_units   {u_align. 0.3}
set delay_upper_units   {u_align. 0.2}
