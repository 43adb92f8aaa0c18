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

3 Revision 2 as a metal-only ECO (run 34)
=========================================

Run 34 makes revision 2 (dfc specification, section 11) on the final
database of run 33 with ``make compact-eco``, which takes about a minute
at 8 threads: the mapping of the patch onto spares, the connection edits
on the base's database, the routing of the changed nets in a session that
holds every other net as fixed wiring, the splice of their wires into the
edited layout, then extraction, reports and GDS. Section 11.4 of the
specification gives the patch, the spares taken and the bound on the
rerouted nets.

The table compares the ECO with its base.

============================================  ==============  ==============
Figure                                        Run 33          Run 34
============================================  ==============  ==============
Cells added, removed, moved or resized        n/a             0
Spare cells used                              0               6 (groups 43
                                                              and 54)
Nets rerouted (bound 17)                      n/a             14
Wire on met1, met2, met3 of those nets (um)   338, 206, 181   1,028, 798, 0
Masks changed                                 n/a             6 (mcon, met1,
                                                              via, met2,
                                                              via2, met3)
Setup slack, ss_100C_1v60 (sign-off)          +0.426 ns       +0.426 ns
Hold slack, ff_n40C_1v95 (sign-off)           +0.1016 ns      +0.1013 ns
Port slacks, 188 ports                        n/a             within 1 ps
Power on the workload (sign-off)              103.58 mW       103.58 mW
Routed wire (sign-off)                        2.2207 m        2.2218 m
============================================  ==============  ==============

The attempts that were not kept:

- The index 6 select by its base net on the first base (trial 33a) ran on
  met4, so the patch rebuilt it from two other decode nets. On run 33 one
  of those ran on met4 instead, and the mapping stopped and named it. The
  patch now lists both forms, and the mapping takes the first whose nets
  stay below met4.
- li1 among the frozen layers failed with 13 changes on the first base,
  because the sign-off counts the li1 square of every new li1-to-met1 via
  as a new li1 shape. The GDS shows the li1 mask unchanged, and li1 is no
  longer held.
- A scratch DEF written with the held wiring failed on a 75 x 45 nm patch
  that has no form as special wiring; the held copies are now removed
  before the routed nets are written.
- Port slacks taken from the base's own session and from the ECO's final
  session stood a uniform 50 ps apart, because the port delays follow the
  mean clock arrival computed when the constraints are read. Both are now
  taken in like sessions.
- New wire on met1 to met3 moved the clock arrivals by up to 4 ps (1 to
  2 fF of coupling onto clock nets) and every port slack by 2 ps. A keep-out
  of one track around the clock wires left 4 to 6 router violations after
  5 to 6 minutes, and guides on met1 and met2 with the router's top at met3
  still laid 346 um on met3. New wire is kept on met1 and met2.
- Mapping each gate by its own inputs put the identity NOR in group 28,
  280 um from its load in group 43, with 70 fF against its 50 fF limit and
  2.02 ns of slew: the sign-off's electrical check failed in the first
  whole run, which was stopped. The patch now takes its signals at the bit
  0 gates beside the readback registers, the mapping repeats until no gate
  moves, and the ECO's final stage fails on any slew, load or fanout
  violation, which it was seen to do on that mapping.

4 Checks
========

The sign-off runs of the table were made with ``--record`` and are in
``runs/signoff.csv``. ``signoff run signoff/dfc_compact.toml --record``
on run 33 gave SIGNOFF PASS with 29 checks passed in 30 minutes, and
``signoff run signoff/dfc_compact_eco.toml --record`` on run 34 gave
SIGNOFF PASS with 30 checks passed, the frozen check among them (no cell
added, removed, moved or resized, met4, via3, met5 and via4 unchanged,
ports, pins, pin order, outline, placement, base layers and clock tree
held), in 30 minutes. The excerpt is run 34's verdict:

    PASS  frozen       11 of 11 items passed, 371 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... setup_slack_ns=0.42577 hold_slack_ns=0.10127 ... cells_changed=0
    SIGNOFF PASS dfc_compact_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks pass on both layouts. On run 33 (``make
compact-own-checks``, 12 minutes): the nine chains shift, the final
netlist is known after reset from three random starts, every clock pin is
reached at three corners in both modes, floorplan, pins and utilization
(63.7%) pass, no cell is banned, the spare check passes (75 groups, 1.84%,
largest distance 214.3 um), and the equivalence checker proves the final
netlist equal to the RTL, with the 75 spare flops counted apart by the
scan, chain-length, placed-design and clock tree checks. On run 34
(``make compact-eco-own-checks``, 16 minutes) the same checks pass on the
ECO's files, with the final netlist proved equal to revision 2's RTL, the
spare check passing with the six spares used, the base netlist found
unequal to revision 2 at the three changed points alone, the 188 port
slacks within 1 ps of the base, and revision 2's testbench passing on the
final netlist (12 runs). The views of both databases pass the views
check, and the mask comparison (``make compact-eco-masks``) finds the six
masks of section 3 changed and the held layers unchanged.

After every change to a shared flow script, ``make gds eco`` in a separate
checkout rebuilt ``dfc`` and ``dfc_eco`` to DEFs byte for byte those of
runs 30 and 31 (SHA-1 5ff845bf and 7af1c61e), last at commit bef192b,
after which no shared flow script changed. A clean clone of commit
2ca7648, with ``build/`` linked to a new empty folder, ran ``make compact
compact-eco`` at 8 threads in 3 minutes 55 seconds, from the kit update
and synthesis to both GDS files, and gave DEFs byte for byte those of
runs 33 and 34 (SHA-1 6ffd3e33 and 08a50885). On the same clone, pulled
to commit b2cac6a (documents apart the same), ``make rev2 rev2-synth``
and ``signoff run signoff/dfc_compact_eco.toml --release`` gave SIGNOFF
PASS with 31 checks passed, the record check among them (17 of 17
figures within the release bars), in about 35 minutes. CI (``.ci/run`` in a
clean clone with an empty HOME) passed on commits 2ca7648, b2cac6a and
3bfe828 in 10 to 12 minutes.

At the start of the next session, a fresh clone of commit b3d53e4, with
``build/`` linked to a new empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` as one command in 2 hours 58 minutes. Every
step passed: the release sign-off of all four configurations (SIGNOFF
PASS, record within its bars), each one's own checks and each one's
views check. Its four DEFs are byte for byte those of runs 30, 31, 33 and
34, and no figure of the sign-off reports, the own checks or the README
differed from the recorded runs but the RTL bench's simulation time
(Release runs, section 5).

5 Not done
==========

- The derivative's clock tree keeps its cause (section 2).
- The spare flops cannot be used while the ECO's configuration holds the
  clock tree.
- Every SRAM figure is an estimate (typical-only views), and the IR drop
  is measured with ideal sources at the met5 pins.

6 Testbench patch and spare count
=================================

The testbench patch (``eco/rev2/tb.patch``) changes the lines of the
frozen ``tb/dfc_tb.sv`` that the table lists, and nothing of
``tb/dfc_stream_monitor.sv``.

============================  ==============================================
Frozen lines                  Change
============================  ==============================================
After 147 and after 159       A flag per expected word, score at or above
                              the threshold in force, and its reader
185 and 653                   The expected cases are read from the patched
                              copy (``build/rev2/tests/cases/``)
After 254                     A revision 2 section: the identity code
                              0xDFC2, counters, the word comparison that
                              leaves the class bit of unpaired words and
                              bits 15:0 of identity readbacks to the rules,
                              and the two rules
After 315, 329-330, 333-334,  The result matching takes the flag and uses
343, after 346                that comparison
After 354                     Each received word is checked by the rules:
                              class 0 on every unpaired word, identity
                              readback {ENGINES, 0xDFC2}
After 615                     A summary line of unpaired words, those at or
                              above the threshold, class 1 misses and
                              identity reads
============================  ==============================================

The stimulus, drivers, resets, watchdog, every other field's comparison
and the BENCH PASS and BENCH FAIL lines are unchanged.

The number of spare cells used is not a goal of the ECO's sign-off
configuration, because the sign-off command has no figure that counts
them. The spare check of the own checks counts them (six) and checks
their connections. The configuration's goals are the cells changed (0)
and the nets rerouted (14, bound 17).
