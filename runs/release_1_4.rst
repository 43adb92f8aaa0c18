..  ----------------------------------------------------------------------
..  release_1_4.rst
..  Spare cells in dfc_compact (run 33) and revision 2 as an ECO (run 34)
..  ----------------------------------------------------------------------

=======================================================================
Spare cells in dfc_compact (run 33) and revision 2 as an ECO (run 34)
=======================================================================

Release 1.4 rebuilds ``dfc_compact`` with groups of spare cells in its
base layers (dfc specification, section 10.8), and then makes revision 2
of the function (section 11) on that database as a metal-only ECO, the
configuration ``dfc_compact_eco`` (section 10.9). The frozen RTL, the
testbench, the limits and the released layouts ``dfc`` and ``dfc_eco``
are unchanged. Every figure on a path through an SRAM rests on the SRAMs'
typical-only views and is an estimate.

1 Spare base
============

All runs start from the derivative's synthesis of release 1.3 (19,498
cells), rebuild from the floorplan, which counts the spares, and run the
flow at 8 threads. The spare plan was reviewed between trial 33a and trial
33b (dfc design review, section 2.2). The table gives what each build
changed and what ended it.

====  ============================================================  ===================================================
Run   Plan                                                          Outcome
====  ============================================================  ===================================================
33a   Reach 223 um (1.25 ns at a fixed 0.3 ns input slew), 1% of    70 groups. Trial sign-off: 29 checks pass, record
      the cells at placement with a group in every band, cells      fails on wire length (2.196 m against run 32's
      present at insertion covered within 90% of the reach          2.242 m). Own scan, floorplan and clock checks
                                                                    fail on the 70 spare flops.
33b   Reach 231 um (1.5 ns, the source's slew into the spare),      74 groups. The field band holds 21, one short of
      bands share 1% of the placed cells by logic area, 25 um kept  1% of its logic in the final layout.
33c   The share counts the cells that the final layout is           76 groups. A repair inverter
      expected to hold (7% over the placed cells)                   (``rebuffer4892``) stands 247.7 um from the
                                                                    nearest group, in the west edge channel where
                                                                    there was no logic at insertion.
33    Bands whose share cannot reach all their points get a grid    75 groups, 1,200 cells. Kept.
      over their whole area; 16 um kept for the 6 um sampling
      and legalization
====  ============================================================  ===================================================

The table gives the flow's own figures of each build's final stage
(setup at ss_100C_1v60 and hold at ff_n40C_1v95 on the flow's
extraction) and the spare check on its final DEF.

====  ======  ========  ======  ========  ===========  ==========  ============
Run   Groups  Cells     Spares  Share     Largest      Setup WNS   Hold WNS ff
                        (um2)             distance                  
====  ======  ========  ======  ========  ===========  ==========  ============
33a   70      1,120     6,919   1.71%     213.9 um     +0.416      +0.099
33b   74      1,184     7,314   1.81%     208.1 um     +0.302      +0.090
33c   76      1,216     7,512   1.87%     247.7 um     +0.449      +0.071
33    75      1,200     7,413   1.84%     214.3 um     +0.403      +0.111
====  ======  ========  ======  ========  ===========  ==========  ============

Trial 33a's figures are the basis of the reach: on its extraction at
ss_100C_1v60, 98% of the 9,143 register and SRAM data endpoints hold at
least 1.5 ns of setup slack (99% at least 1.09 ns, the worst 0.416 ns).
Its groups moved 22.8 um further from the farthest cell between the plan
and the placement, and run 33's moved by at most 6.3 um from their planned
centres.

2 Clock tree of the derivative
==============================

Release 1.3 recorded the derivative's tree as deeper than the block's (8
to 12 buffer levels against 6 to 8) with more skew (0.411 ns against
0.264 ns at ss_100C_1v60 by the block's clock tree check) and 471 more
hold buffers, without a cause. The trees of runs 30 and 32 were read with
the clock depth report (``make clock-depth``, ``make compact-clock-depth``)
and rebuilt at CTS on run 32's placement.

**Cause.** The tree is padded. The feature unit's gated clock
``u_feature.u_feature_gate`` needs 2.214 ns from its gate to its last
register, where no gate of run 30 needs more than 1.438 ns. Its 114
registers stand on both sides of the lower delay SRAM: 104
(``event_features``) in the west inner channel beside the engines that
the feature unit broadcasts to, and 10 (``event_time``, ``event_paired``)
east of the SRAM beside the score sum and the egress, with the gate at the
east end (1695, 586). Its tree goes round the SRAM, spans 1,163 um and
has 4 to 5 buffers below the gate. The feature unit's two other gates are
split the same way (1.520 and 1.434 ns). The builder balances every branch
against the latest, so the rest of the tree gets buffers that drive a
single load over a few microns. In run 30 the feature unit sits together
in the open south band, and its gates span 197 um at most.

The table compares the trees of the final layouts.

==================================================  ============  ============
Figure                                              Run 32        Run 30
==================================================  ============  ============
Tree buffers that drive a single load               86 of 622     29 of 614
of them over less than 60 um of wire                71            16
Clock pins behind at least one such buffer          8,420         3,345
of 8,473
Levels without them                                 6-10          5-7
Median routed path from the port to the pins        3.64 mm       3.67 mm
Hold buffers (CTS stage and routed repair)          539 (91 +     68 (3 + 65)
                                                    448)
==================================================  ============  ============

Of run 32's 539 hold buffers, 207 are on paths from the stream inputs into
the ingress registers under ``u_delay_int``, whose branch comes back down
from the SRAM's north edge and arrives 0.114 ns after the mean latency
that the input delays count from (median). Run 30 has no hold buffer on a
port path. The skew of 0.411 ns runs between two SRAM clock pins, the
FIFO's ``clk0`` at 3.838 ns and ``u_node[4]``'s at 4.249 ns, along a west
to east gradient.

**What was ruled out.** On run 32's placement, at CTS:

==========================================================  =========  ===========  ============  =============
Trial                                                       Levels     Own skew ss  Tree buffers  Hold buffers
                                                                       (ns)                       (CTS stage)
==========================================================  =========  ===========  ============  =============
Run 32 as built                                             8-12       0.628        621           91
Clock buffer distance doubled (615 um)                      10-12      0.513        747           122
Cluster size and diameter at their minimum (39, 69 um)      8-9        0.596        1,284         129
Cluster diameter at its minimum                             8-9        0.707        1,205         117
Cluster size at its minimum                                 10-14      0.654        807           120
No clock net buffering after the tree                       8-12       0.628        621           91
Clock and reset pins in the east inner channel              8-12       0.600        621           104
Feature unit held in the west inner channel                 8-10       0.643        795           97
(new placement)
Only its time and paired registers held (new placement)     8-13       0.813        976           61
==========================================================  =========  ===========  ============  =============

Skews at CTS are on placement estimates, which read higher than the
extraction (run 32: 0.628 ns at CTS, 0.411 ns final). The clock net
buffering after the tree inserted no cell in run 32, so it is not the
cause. No setting of the clock plan wins: fewer levels cost about twice
the tree buffers and more skew. Two diagnostics built by scratch hooks,
not flow settings, confirm the cause: splitting each feature gate in two
by place cut the depth to 8 to 9 levels (the copies cannot be proven by
equivalence checking, so it cannot be kept), and moving the gates to
their registers' centre left the depth as it was.

**The floorplan fix that was tried.** Holding the feature unit in a
region of the west inner channel (``FLOORPLAN_SETTINGS=channel_units=
u_feature.``) brings its registers together. On the final layout of run
32's draw it gives 8 to 10 levels, 0.297 ns of skew at ss against 0.411,
9.04 mW of clock power against 10.07, but 795 tree cells against 621, 615
hold buffers against 539 and +0.390 ns of setup against +0.563. Placement
draws move the tree as much: three seeds of the first global placement
span 7-10 to 9-13 levels and 0.46 to 0.63 ns of skew at CTS without the
region, and with it the deepest level falls in two draws of three, while
the skew at CTS and the hold buffers rise in all three. It does not win on
the whole, so it is not kept, and the derivative's floorplan and clock
settings are unchanged. The setting stays for a wider comparison. Run 33's
tree, read the same way, runs 7 to 12 buffer levels (8 to 12 with the
gates), and the feature unit's gates are still the deepest
(``u_log_gate`` 2.065 ns and ``u_feature_gate`` 1.961 ns from gate to
register, over 1,128 and 1,163 um).

What would remove the cause is a floorplan in which no SRAM stands between
the feature unit's consumers (the engines and the score sum), or a split
of the feature gates by destination in the RTL, which is frozen for the
derivative. Neither was built.
