# ----------------------------------------------------------------------
# dfc_compact_eco.toml
# Sign-off of revision 2, a metal-only ECO on the derivative's run 33
# ----------------------------------------------------------------------

include = "signoff/dfc_compact.limits.toml"
design  = "eco/rev2/design.json"
name    = "dfc_compact_eco"

# The reference netlist is the synthesis of the revision 2 RTL. The layout
# is the derivative's routed base of run 33, rebuilt from the egress of
# that time, with the patch on its spare cells: revision 2 and the result
# link's read rule.
[files]
synth = "build/dfc_compact_eco/synth/dfc.v"
def   = "build/dfc_compact_eco/final/dfc.def"
gds   = "build/dfc_compact_eco/final/dfc.gds"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# As the derivative: the technology LEF, Liberty and extraction rules of
# the kit-update script, the cell LEF and GDS of the kit itself
[platform]
lef = ["build/kit_update/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]
gds = ["$FLOW_HOME/platforms/sky130hd/gds/sky130_fd_sc_hd.gds"]

[[corner]]
name = "ss_100C_1v60"
lib  = ["build/kit_update/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx  = "build/kit_update/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib  = ["build/kit_update/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx  = "build/kit_update/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib  = ["build/kit_update/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx  = "build/kit_update/rules.openrcx.sky130A.min.calibre"

# ----------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------

# A metal-only change: every cell of the base stays where it is with its
# own master, fill and taps too, and the patch lives on spare cells that
# the base already holds. The router may use met1 and met2 only, so met4,
# met5 and the vias above met3 keep the base's shapes. met3 and via2 are
# not held: a net that gains a spare input is routed again whole, and
# loses the met3 wire that it had.
#
# li1 is not held. Every spare output was open in the base, so each new
# driver is reached by a new li1-to-met1 via on its output pin, and the
# via's li1 square counts as a new li1 shape here although it lies inside
# the pin's own li1.
[frozen]
start  = "build/dfc_compact_base/final/dfc.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["met4", "via3", "met5", "via4"]

[[goal]]
figure = "cells_changed"
value  = "cells_added + cells_removed + cells_moved + cells_resized"
max    = 0

# A net is rerouted where the patch touches it: the output net of each
# spare taken, each existing net that gains a spare input (the index 6
# select or the two nets that rebuild it, the register read load, the
# paired flag, result_ready and result_valid), each net that hands a pin
# to a spare (the 3 register D nets and result_valid at the read count's
# maj3), and the tie net of each spare group used, whose wire reached the
# inputs that leave it. The patch (eco/rev2/patch.txt) takes at most 8
# spares, and with up to 6 nets that gain an input, 4 that lose a pin
# (result_valid counted again) and the tie nets of at most 4 groups that
# is 22 nets. The mapping counts its own nets and stops over this bound
# (COMPACT_ECO_NET_BOUND in eco/compact_eco.mk). The spares used are
# checked by the spare cell check of the block's own checks, since no
# figure here counts them.
[[goal]]
figure = "nets_rerouted"
max    = 22

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfc_shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

# The ECO's own run-time copies of the SRAM LEFs, equal to the base's
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/dfc_compact_eco/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfc_compact_eco/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, the end of their tables, which no cell meets; the flow holds them to 0.5 ns, the limit of the macros' other inputs, which the own SRAM slew check of make signoff measures on the final layout at every corner, and the constraints hold them to the cells' 1.5 ns"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; scan_out is tied low in the RTL, and scan_en and test_mode are low in functional operation"

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.write_gray", "u_egress.read_pointer_gray"]
reason = "FIFO pointers in Gray code, each into a two-flop synchronizer on the other clock"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "report_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer on both clocks"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "report_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the ports drive the register clears directly and are held inactive while shifting"

# The FIFO words cross inside the result SRAM, written on core_clk and read
# on report_clk only after their write pointer has crossed. The crossing
# check does not look inside a macro, so they have no entry here.

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
