# ----------------------------------------------------------------------
# pdn.tcl
# Power grid with macro grids over the SRAMs
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

# The met5 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $met4_strap_width \
    -pitch $met4_strap_pitch -offset [expr {$met4_strap_pitch / 2.0}]
add_pdn_stripe -grid core_grid -layer met5 -width $met5_strap_width \
    -pitch $met5_strap_pitch -offset [expr {$met5_strap_pitch / 2.0}]
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------

# The SRAMs bring their supplies up on met4 at both side edges, and have
# no obstruction on met5. The core grid's met5 straps therefore run on
# over every SRAM, and its macro grid puts the vias where they cross the
# met4 supply pins.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sram_masters [[$inst getMaster] getName]
    }
}
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
    -cells [lsort -unique $sram_masters] -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
