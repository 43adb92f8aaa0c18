# ----------------------------------------------------------------------
# dfc_eco.toml
# Sign-off configuration of the kit-update ECO
# ----------------------------------------------------------------------

include = "signoff/dfc.limits.toml"
design  = "design.json"
name    = "dfc_eco"

# The banned cells have no Liberty in the updated kit, so the reference
# netlist is the ECO's own, written right after the cell swap.
[files]
synth = "build/eco/dfc_swap.v"
def   = "build/eco/dfc.def"
gds   = "build/eco/dfc.gds"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# The cell LEF and GDS are the kit's own. The banned cells stay in the
# LEF so that the frozen DEF can be read.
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
# Frozen design
# ----------------------------------------------------------------------

# Logic and placement change where the banned cells are rebuilt, so only
# the boundary and the clock tree are held.
[frozen]
start = "build/dfc/final/dfc.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# Standard cells added, removed, resized or moved, over the frozen count
[[goal]]
figure = "eco_changed_pct"
value  = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 10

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

# The same run-time SRAM copies as the frozen design
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/dfc/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfc/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit these pins to 0.04 ns, the end of their tables, which no cell meets; the ECO's repair holds them to 0.5 ns, the limit of the macros' other inputs, which the own SRAM slew check of make signoff measures on the ECO's layout at every corner, and the constraints hold them to the cells' 1.5 ns"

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

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
workload = "test=workload"
