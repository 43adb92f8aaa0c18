..  ----------------------------------------------------------------------
..  placement.rst
..  First placements of dfc, their paths and fixes
..  ----------------------------------------------------------------------

=====================
Placement of dfc
=====================

All runs place the ten-engine netlist with the scan flops swapped in
after the floorplan and the nine chains stitched after a first placement.
Timing is the slow-corner setup with ideal clocks, 5% derates, the 10%
SRAM derate and 3% uncertainty, from the functional constraints. The
target at this stage is a worst slack within 0.625 ns of zero.

1 Association outside its band (runs 2 and 3)
=============================================

Run 2 met timing (+0.105 ns), but the picture showed the association,
about 9,600 cells, placed in the south band between the west column and
the node SRAMs. Its own band between the two delay SRAMs stayed empty.
The association talks to the ingress and the feature unit as much as to
the delay SRAMs' read ports, so wire length alone pulls it south, away
from the release and payload read pins that the floorplan gives it.

Run 3 keeps the association's cells in a region over the west middle
band. The band then holds them at 61%, and timing fell to -0.494 ns on a
path that the region does not touch:

::

    Startpoint: u_ensemble.context_timer[1][1]
    Endpoint:   u_egress.credit_available
    u_ensemble  nor2, and3, a22o                       0.73 -> 1.72 ns
    u_feature   credit decision, five gates            -> 2.95 ns
    wire        south band to the FIFO, six buffers    -> 5.75 ns
    u_egress    full adder and eight maj3 (ripple)     -> 11.93 ns
    slack                                              -0.494 (VIOLATED)

The credit that the feature unit takes in a cycle is combinational from
the ensemble's context timer and feeds the egress's credit sum, an
eight-bit ripple adder, in the same cycle. The egress sits beside the
FIFO in the south-east corner, so about 1 mm of wire lies on the path.
This is a limit of the RTL, and it is reported to the RTL owners rather
than changed here.

2 Setup repair at placement (runs 4 and 5)
==========================================

Run 4 adds setup repair after the first detailed placement. It met with
+1.301 ns, but it rebuilt 410 cones of logic, which makes the placed
netlist slower to prove against the RTL. Run 5 repairs by sizing and
buffering alone and keeps the logic as synthesized: +0.793 ns, no
violating endpoint, and a global route without overflow (8% of the
tracks used, 0.5% of the die above the detailed router's capacity, at
the association's east edge).

Run 6 starts the timing-driven placement from the first placement
instead of anew, so that the chains keep the order of the placement they
were stitched from. The buffers added by placement stayed the same
(about 10,000 cells and 36% of the cell area, on some 5,100 nets: 442 on
scan_en, 92 on the core reset, and one or two on each long net across the
columns), and timing was +0.849 ns. The change is kept for the chain order.

3 SRAM outputs cut off by the region (runs 8 and 9)
===================================================

Run 7 (the outline record) left 47 SRAM outputs over their 0.03 pF load
limit, 40 of them on the two delay SRAMs' port 1 pins:

::

    u_align.u_delay_key.u_macro/dout1[14]   0.03 limit   0.07 load   -0.04 (VIOLATED)
    driver (575, 1544), only load a buffer at (242, 1522)

New buffers join no region, and the association's region started right
at the SRAM halo, so the nearest free rows for the buffers of the SRAM
outputs were 330 um away in the channel. The band now keeps a 15 um strip
of rows along each SRAM edge outside the region, and its height grows by
the two strips.

Run 8 also repeated design repair after setup repair. That repair rebuilt
the reset net's buffering without regard to timing, and the synchronized
core reset reached the delay SRAMs' chip selects after 13.97 ns (-1.945
ns). Run 9 drops that second repair: the reset path met again and the
strip removed all 40 violations on the delay SRAMs.

The table compares runs 7 and 9.

=============================  ===========  ===========
Figure                         Run 7        Run 9
=============================  ===========  ===========
Setup WNS at slow              +0.666 ns    +0.693 ns
Setup TNS at slow              0.000 ns     0.000 ns
Hold WNS at fast (ideal)       0.166 ns     0.166 ns
Load limit violations          47           8
Global route overflow          0            0
Utilization                    45.10%       45.08%
=============================  ===========  ===========

4 Worst paths of run 9
======================

The worst setup paths of run 9 are listed below. None is near the target.

=======  ==============================================  ===========================================
Slack    Start                                           End
=======  ==============================================  ===========================================
+0.693   u_assoc.pending_time[0]                         u_align.spare_key[0][6]
+0.766   u_assoc.scan_row[3]                             u_assoc.stage1_position_difference[7][11]
+0.775   u_ensemble.pair_sum[2][0]                       u_ensemble.total[16]
=======  ==============================================  ===========================================

The leaf score sums (``u_ensemble.u_engine[k].u_walk.node_word`` to
``u_ensemble.pair_sum``) are sixteen-bit ripple adders of full adder
cells, about 0.76 ns a bit at the slow corner, and stay within 0.8 ns of
the period.

5 Open items
============

Eight node SRAM outputs remain 0.01 pF over their load limit after setup
repair enlarged their loads. Design repair after the clock tree has to
clear them. Hold is only an ideal-clock figure until the tree is built.
