# ----------------------------------------------------------------------
# dfc_lp.toml
# Sign-off configuration of dfc_lp, the low-power revision of the block at
# 80 MHz in its outline and pin positions, built on the updated kit from
# synthesis on
# ----------------------------------------------------------------------

include = "signoff/dfc_lp.limits.toml"
design  = "design_lp.json"
name    = "dfc_lp"

[files]
synth = "build/dfc_lp/synth/dfc.v"
def   = "build/dfc_lp/final/dfc.def"
gds   = "build/dfc_lp/final/dfc.gds"

# ----------------------------------------------------------------------
# Updated kit
# ----------------------------------------------------------------------

# The technology LEF, Liberty and extraction rules are the updated kit's,
# written by the kit-update script; the cell LEF and GDS are the kit's own.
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

# The layout is made with run-time copies of the SRAM LEFs, which give
# every input pin a gate area so that antenna repair sees the nets.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/dfc_lp/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfc_lp/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
