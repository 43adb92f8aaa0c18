..  ----------------------------------------------------------------------
..  release_1_3.rst
..  Compact derivative on the updated kit (run 32)
..  ----------------------------------------------------------------------

==============================================
Compact derivative on the updated kit (run 32)
==============================================

Release 1.3 adds ``dfc_compact``, the block in a compact outline, built on
the updated kit from synthesis on (dfc specification, section 10). The RTL
(f60430b, ``ENGINES`` = 10), the ports, the pin order, the clocks, the
modes and the constraints are the block's. Every figure on a path through
an SRAM rests on the SRAMs' typical-only views and is an estimate.

1 Runs
======

All runs start from one synthesis of the frozen RTL on the updated kit,
19,498 cells (``make compact-synth``), and run the flow at 8 threads.
Trials 32a to 32f were built with earlier states of the derivative's
floorplan script, before the review of its plan (dfc design review); the
settings that they differ by are named. Trial 32w and run 32 are built by
the committed script: ``make compact-final`` builds run 32, and
``make compact-final compact-congestion COMPACT_BUILD=build/trials/west
FLOORPLAN_SETTINGS=arrangement=west`` builds 32w.

====  ====================================================  ==========
Run   Floorplan                                             Reached
====  ====================================================  ==========
32a   Delay pair in the centre column; spare height of the  final
      node columns shared evenly over their bands
32b   Delay pair at the west edge, both node columns east   final
      of it; bands as 32a
32c   32a with each engine held in its band                 placement
32d   32b with each engine held in its band                 placement
32e   32a with the feature unit held in the centre          placement
      column's south band, band heights by facing pins
32f   32a with band heights by facing pins                  sign-off
32w   32b under the channel derivation of run 32            final
32    The kept floorplan (specification, section 10)        sign-off
====  ====================================================  ==========

The table gives the figures of each run. Slacks are the flow's, at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with scan flops, clock
gates, derates and uncertainty in. The placement's global route keeps no
tracks back; the routing stage's keeps 20%. Repeaters are those of the
placement stage (timing and design rules).

===  ======  ========  =================  ==========  =========  ==========  ========  ===  =======  ======
Run  Setup   Wire (m)  Tightest place,    Repeaters   Crowded    Overflow,   Wire (m)  DRC  Setup    Hold
     place   place     die over 100%                  places     routing     routing        final    final
===  ======  ========  =================  ==========  =========  ==========  ========  ===  =======  ======
32a  +0.822  2.858     119%, 1.7%         4,074, 204  0          780         2.957     0    +0.440   +0.087
32b  +0.776  2.728     139%, 2.2%         3,669, 136  112        2,680       2.800     0    +0.357   +0.113
32c  +0.547  3.444     120%, 5.1%         4,782, 197  n/m        n/r         n/r       n/r  n/r      n/r
32d  +0.724  3.221     195%, 3.6%         4,422, 229  n/m        n/r         n/r       n/r  n/r      n/r
32e  +0.488  2.954     119%, 2.9%         4,158, 185  n/m        n/r         n/r       n/r  n/r      n/r
32f  +0.752  2.840     122%, 1.8%         4,027, 205  n/m        661         2.862     0    +0.550   +0.074
32w  +0.291  2.704     130%, 2.8%         3,837, 324  102        2,356 (61   2.796     0    +0.117   +0.095
                                                                 edges
                                                                 short)
32   +0.613  2.846     122%, 2.1%         4,034, 273  0          492         2.908     0    +0.563   +0.115
===  ======  ========  =================  ==========  =========  ==========  ========  ===  =======  ======

In the table, n/m is a figure that the run did not measure and n/r a stage
that it did not reach. The overflow of the routing stage is in tracks; only
32w left edges short of tracks. Crowded places are those of the
routability check on the placement (``make compact-congestion``).

2 Arrangement (32a, 32b)
========================

The block's order, with the delay column at the west edge, gives 5% less
wire (2.728 against 2.858 m) and 405 fewer timing repeaters, because the
stream pins and the ingress sit right under the association. It loses on
routing: its inner channel between the two node columns carries the engine
nets of both columns, the routability check finds 112 crowded places in
that channel and in the field against none, the routing stage's global
route ends with 2,680 tracks of overflow against 780, and the routed slack
is 0.083 ns smaller. The centre arrangement is kept. The pictures show both
placements.

.. image:: ../doc/images/dfc_compact_place_centre.png
   :alt: Placement of trial 32a, delay pair in the centre

.. image:: ../doc/images/dfc_compact_place_west.png
   :alt: Placement of trial 32b, delay pair at the west edge

3 Placement regions (32c, 32d, 32e)
===================================

Left free in 32a, the placer drew the engines away from their SRAMs and
towards the feature unit, whose broadcast reaches all ten: the medians of
engines 4 to 7, which use the east column's SRAMs at x = 1785 um and more,
lay between x = 780 and 860 um. The feature unit settled at the mouth of
the west inner channel, where the routing stage found its overflow
(163 of the 400 overflowing places of 32a lay between x = 600 and 800 um,
y = 500 and 600 um, most on the feature unit's nets).

Holding each engine in the band on its port's edge (32c, 32d) put the
engines where the plan draws them, but the broadcast then runs to ten
places across the die: 20% more wire on 32c (3.444 against 2.858 m), 700
more timing repeaters, 0.275 ns less slack at placement, and 5.1% of the
die over 100% at the feature unit's new place by the east inner channel.
Holding the feature unit in the centre column's south band (32e) pulled
the engines to the south-west corner: 4% more wire and 0.26 ns less
slack than 32f. Neither region is kept, and the setup keeps both as
settings (``engine_regions``, ``south_units``).

Sharing the node columns' spare height by the SRAM pins that face each
band (32f) made the bands between two pin edges taller. Against 32a it
lowered the routing stage's overflow from 780 to 661 tracks and its wire
by 3%, and raised the final setup slack from +0.440 to +0.550 ns. It is
kept.

4 Sign-off of 32f and the review
================================

The sign-off command passed 32f on every check but the record, which it
needs once (29 checks; setup +0.665, hold +0.062 ns, power 103.78 mW). The
block's clock tree check failed on it: the feature unit's gated clock
spans about 1 mm, and the top net of its tree reached 0.531 ns of slew at
ss_100C_1v60 against the 0.5 ns limit of the constraints.

    FAIL ss_100C_1v60: clock pin clkbuf_0_u_feature__0002_/X slew 0.531 ns over 0.5 ns

The plan was then read against the requirements (dfc design review,
findings of release 1.3). Run 32 takes every change of that review and
the clock fix at once:

- channels that carry all the engine nets of an edge column and the scan
  pins on the west edge, so that the outline is set by the channels
  where they need more than 65% allows (section 10.1);
- the growth at placement measured on 32f's placement (9%, not the
  block's 25%);
- the met4 pitch derived from the current density (135.70 um, section
  10.4);
- the banned cells named dont-use in every step;
- clock nets longer than a buffer's reach buffered after the tree.

Against 32f, run 32 has 0.14 ns less slack at placement, but 26% less
overflow at routing (492 against 661 tracks), +0.563 ns of final setup
slack and +0.115 ns of hold, 170 fewer tree cells, and its worst clock
slew is 0.425 ns.

5 Run 32
========

The flow of release 1.3 builds run 32 (``make compact``), and its
sign-off run with ``--record`` gave SIGNOFF PASS::

    SIGNOFF PASS dfc_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_cycles_per_pair=8 synth_cells=19498 die_area_um2=4.2518e+06 core_area_um2=4.0757e+06
      cell_area_um2=4.0046e+05 wire_length_um=2.2423e+06 power_mw=103.39 setup_slack_ns=0.76018
      hold_slack_ns=0.097321

The goal of at most 4,275,000 um2 of die is met at 4,251,763 um2. The
sign-off command's other figures: skew 0.320 ns and port skew 0.188 ns at
ss_100C_1v60, clock power 9.22 mW, drop 0.076% on VDD and 0.072% on VSS,
2.242 m of wire, no router, DRC or LVS fault, 25,309 placed cells, a
utilization of 64.1%. The block's own checks on run 32
(``make compact-own-checks``) pass:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan, pins and utilization        63.5% at placement (65% +/- 2), 8 macros R0
                                       or MX with halos, 170 south pins and 20 west
                                       pins in order, 9 chains hold 8,565 registers
Scan shift                             All 9 chains shift
Four-state reset, final netlist        Seeds 1 to 3 pass
Clock tree, ss, tt and ff, both modes  Every pin reached, worst slew 0.425 ns
Banned cells                           None of 230,695 cells (fill included)
Equivalence of the final netlist       Proved equal to the RTL (exit 0), on the updated
                                       ss_100C_1v60 Liberty
Views                                  ``make check-compact-views``: all checks pass
=====================================  ==============================================

After the scan stitcher and the setup's comments changed, ``make compact``
rebuilt the same final DEF, and ``make gds eco`` rebuilt the block's and
the ECO's DEFs byte for byte to those of runs 30 and 31.

6 Grid derivation on a bad input
================================

The floorplan script derives the met4 pitch and fails when no pitch of one
cell width meets the drop budget. With the power density 100 times that of
the workload (``FLOORPLAN_SETTINGS=grid_power_scale=100``) it derives
54.28 um, and at 1,000 times it stops:

    grid met4 pitch      54.28 um: the drop allows 59 um, the narrowest channel's rows 153 um
    Error: floorplan.tcl, 23 floorplan: the grid drop allows a met4 pitch of 8.1 um, under the cells' 27.14 um

7 Release run
=============

A fresh clone of commit 8bb9d08 ran ``make signoff SIGNOFF_FLAGS=--release``
as one command in 134 minutes, and every step passed; the three DEFs are
those of runs 30, 31 and 32, and every sign-off figure equals the recorded
runs but the RTL bench's simulation time (release record, section 4).

8 Not done
==========

- The engines stand where the placer puts them, not in the bands beside
  their SRAMs that the plan draws; keeping them there cost more than it
  gained (section 3).
- The clock tree is deeper than the block's (8 to 12 levels, 0.411 ns of
  skew at ss_100C_1v60 against 6 to 8 and 0.264 ns) and its cause was not
  analysed; the tree was not tuned.
- The utilization is 63.5%, not 65%, because the channels set the width.
- The release run was made at the end of the work on release 1.3, not at
  the start of a session.
- Trials 32a to 32f were built with earlier states of the floorplan
  script and cannot be rebuilt from the committed one; their settings
  that remain (``arrangement``, ``engine_regions``, ``south_units``,
  ``band_share``) build their arrangement under the present derivation.
