# ----------------------------------------------------------------------
# dfc.toml
# Sign-off configuration of the dfc block
# ----------------------------------------------------------------------

include = "signoff/dfc.limits.toml"
design  = "design.json"

[files]
synth = "build/dfc/synth/dfc.v"
def   = "build/dfc/final/dfc.def"
gds   = "build/dfc/final/dfc.gds"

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
lef  = "build/dfc/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfc/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
