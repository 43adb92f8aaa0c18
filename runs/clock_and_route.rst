..  ----------------------------------------------------------------------
..  clock_and_route.rst
..  Clock trees, routing and the first GDS of dfc
..  ----------------------------------------------------------------------

===============================
Clock trees, routing and GDS
===============================

1 Clock tree slew (runs 10 to 12)
=================================

The first tree (run 10) met setup with +0.503 ns, but its register clock
pins reached 0.42 ns of slew at the slow corner, and 1,195 of 8,577 were
above 0.2 ns. Every such pin belonged to the association or to the
delay line's release logic:

::

    u_align.capture_key[4]/CLK                    0.424 ns
    u_assoc.stage1_address[6][4]/CLK              0.416 ns
    over 0.2 ns: 1195 of 8577

The association's cells were held in their band by a region, and a new
cell joins no region, so the tree could not place a single buffer among
them and drove the band from its edges, up to 230 um away. The same cause
had left the delay SRAMs' outputs over their load limit (see the
placement record). The region now steers only the global placement and
is taken off before any buffer is added. The cells stay in their band,
which keeps 40% of its rows free.

The table compares the trees.

================================  ==========  ==========
Figure (slow corner)              Run 10      Run 12
================================  ==========  ==========
core_clk latency                  3.56-4.32   3.79-4.08 ns
core_clk tree skew                762 ps      290 ps
Largest slew at a register        418 ps      193 ps
Setup WNS after repair            +0.503 ns   +0.633 ns
Hold WNS at the fast corner       +0.099 ns   +0.102 ns
================================  ==========  ==========

The clock tree slew was not measured at the typical corner, where the
sign-off limit of 150 ps applies. At the slow corner the tree aims at
0.2 ns.

2 SRAM clock pins
=================

Every SRAM clock pin is a sink of the tree of its port's clock, so it is
balanced with the registers that launch its address and capture its read
data. In the final layout (run 14), with extracted wires, the SRAM pins
lie between 0.33 ns before and 0.03 ns after the mean latency of their
clock's registers.

==========================================  ========  ============
Pin                                         Latency   From mean
==========================================  ========  ============
core_clk registers, mean                    4.628     .
u_align.u_delay_key.u_macro/clk1            4.643     +0.014
u_align.u_delay_int.u_macro/clk1            4.501     -0.127
u_ensemble.u_node[0].u_sram.u_macro/clk0    4.542     -0.086
u_ensemble.u_node[4].u_sram.u_macro/clk1    4.303     -0.325
u_egress.u_fifo.u_macro/clk0                4.338     -0.291
report_clk registers, mean                  1.672     .
u_egress.u_fifo.u_macro/clk1                1.664     -0.008
==========================================  ========  ============

3 Global route overflow (runs 13 and 14)
========================================

Run 13 kept 40% of met1 from the global router, for the rails and the
pin access of every cell, and 20% of the other layers. The global route
ended with 41 tracks of overflow on met1 and met3, the worst at the east
edge of the association band, while the detailed router finished with
no violation. The met1 reserve therefore understated what the router
can use, and run 14 keeps 20% on every layer.

Run 14 ends the global route with 8 tracks over the reduced capacity on
eight gcell edges of met1 and met3, each one track over, and every one
of them with free tracks left (so no edge is over its real track count).
The detailed router then ends with no rule violation, and the antenna
check finds no net or pin over its ratio.

The global route reserve was not tried below 20%, so the 8 tracks remain
in the table as the run's overflow.

4 Run 14 from synthesis to GDS
==============================

Run 14 takes the RTL of the time through every stage. The table gives
each stage's figures.

===========  ========  ========  ===========  ==========
Stage        WNS ns    TNS ns    Hold ns      Cells
===========  ========  ========  ===========  ==========
place        +0.948    0.000     (ideal)      .
cts          +0.709    0.000     +0.100       31,762
route        +0.419    0.000     +0.114       .
final        +0.388    0.000     +0.107       32,992
===========  ========  ========  ===========  ==========

The final figures use the extraction of the routed wires with the kit's
extraction rules at one corner, read for both corners, so they are the
flow's own estimate and not the sign-off timing. The worst setup paths
run from ``u_assoc.stage2_key[6][0]`` to ``u_assoc.stage3_address``
(the eight-lane minimum). Hold is tightest from the association's retire
pipeline into the window banks (+0.107 ns). No slew, load or fanout
limit is broken.

The GDS merges the cell and SRAM layouts with the routed DEF and copies
the block pins from datatype 16 to 20. DRC and LVS were not run.

5 Scan enable slew (runs 15 and 16)
===================================

The sign-off slew check of run 15 failed on the scan enable tree. Its
timing passed, as did the clock, routing, antenna, grid and placement
checks.

::

    fail slew/func/ss_100C_1v60: 1045 pins over
    worst u_assoc.g_lane1[7].u_bank.slot_time[0][17]/SCE  1.117 ns (at most 0.5)

Both modes hold scan_en and test_mode constant by case analysis, and the
timer then gives their nets no slew, so design repair never saw the scan
enable tree. One branch had an inv_1 driving 13 scan enable pins over
190 um. Sign-off still judges those nets. Design repair and the design
rule report now lift the case analysis on the two ports and read the
constraints again afterwards.

The table compares the two runs.

=====================================  ==========  ==========
Figure                                 Run 15      Run 16
=====================================  ==========  ==========
Scan enable pin slew at slow (worst)   1.117 ns    repaired
Flow design rule violations, final     0           0
Setup WNS at slow, final               +0.187 ns   +0.497 ns
Hold WNS at fast, final                +0.099 ns   +0.117 ns
Global route overflow (reduced cap.)   15          16
Detailed route violations              0           0
=====================================  ==========  ==========

In run 16 the SRAM clock pins lie between 0.185 ns before and 0.029 ns
after the mean latency of their clock's registers (3.663 ns for core_clk
and 1.433 ns for report_clk at the slow corner).

The sign-off command then passed its slack, slew and load, clock,
routing, antenna, grid and placement checks on the final layout of run
16, with a setup slack of +0.620 ns and a hold slack of +0.117 ns over
both modes and all three corners (SRAM paths estimated from their
typical views). Its other checks, DRC, LVS, power and IR drop among
them, were not run on this layout.

