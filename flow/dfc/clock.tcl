# ----------------------------------------------------------------------
# clock.tcl
# Clock trees of dfc from the south-edge ports
# ----------------------------------------------------------------------

set clock_buffers     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_slew    0.20        ;# ns at the slow corner, about 0.12 ns at the typical one
set clock_max_skew    0.20        ;# ns, well inside the port skew allowance

# Both trees start at their ports on the south edge. Every SRAM clock pin
# is a sink of the tree of its port's clock, beside the registers that
# launch its address and capture its read data, so that both sides see
# one balanced latency. The clock gates sit inside the trees and get the
# clock early, as their latches need.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}[clock_tree_limit_options $clock_max_slew $clock_max_skew]

# Long wires from the ports to the first buffers
repair_clock_nets
