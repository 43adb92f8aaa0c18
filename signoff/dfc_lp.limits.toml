# ----------------------------------------------------------------------
# dfc_lp.limits.toml
# Sign-off limits of dfc_lp, the low-power revision of dfc,
# built on the updated kit
# ----------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 40000                                  # twice the 20,000 that trial synthesis gave

# ----------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc   = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc   = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = "report_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["core_clk", "report_clk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# front end
[[timing.port]]
name      = ["normal_*", "oblique_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

# result link
[[timing.port]]
name      = ["result_*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# scan ports, and every port in shift mode
[[timing.port]]
name       = "*"
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver     = "sky130_fd_sc_hd__buf_2"
load_ff    = 10

# ----------------------------------------------------------------------
# Layout and power
# ----------------------------------------------------------------------

[limits]
ir_drop_pct = 3

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# sustained workload, from the bench's line 'FIGURE cycles_per_pair N'
[[goal]]
figure = "bench_cycles_per_pair"
max    = 8.0

# the block's frozen outline, 3040.14 x 2026.76 um, so that the revision
# takes the block's place in the chip
[[goal]]
figure = "die_area_um2"
max    = 6161700

# power on the sustained workload at 80 MHz, 10% below the 101.616 mW of
# the block on the updated kit (run 31), with the SRAMs at 5 mW each
[[goal]]
figure = "power_mw"
max    = 91.4
