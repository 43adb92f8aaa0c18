# ----------------------------------------------------------------------
# dfc_deep.limits.toml
# Sign-off limits of dfc_deep, the derivative of dfc with a
# 1,024-event delay line, built on the updated kit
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

# the derivative's own outline: a 3:2 rectangle, long edge south, at 45%
# utilization (cells, taps and ten macros over the core at placement),
# about 3,350 x 2,233 um. The block's derivation with the two added macros
# gives 7,472,200 um2; the rest covers the added logic and the row grid.
[[goal]]
figure = "die_area_um2"
max    = 7520000
