..  ----------------------------------------------------------------------
..  release_1_6.rst
..  Low-power revision on the updated kit (run 36)
..  ----------------------------------------------------------------------

==============================================
Low-power revision on the updated kit (run 36)
==============================================

Release 1.6 adds ``dfc_lp``, the block at 80 MHz in its own outline and
pin positions with each SRAM port's clock gated to its access cycles,
built on the updated kit from synthesis on (dfc specification, section
13). Every power figure on the SRAMs rests on their typical-only views
and the stated 5 mW of each macro, and is an estimate.

1 Runs
======

Every run is built by the revision's flow at 8 threads, ``make lp`` with
the file list that the table names. Trial 36a is built by ``make lp-gds
LP_BUILD=build/trial_lp_36a LP_RTL="<frozen files>"``, the frozen RTL in
the same flow.

====  ===================================================  ==========
Run   What                                                 Reached
====  ===================================================  ==========
36a   Frozen RTL in the revision's flow, updated kit: the  power
      baseline of the report (DEF 0676808c)
36b   First draft of the change, ``test_mode`` in the      sign-off,
      gate enables, gate squares centred on their pins     not recorded
      (DEF 63e56779)
36c   The same with gate squares slid clear of each        final
      other (DEF f95e8cd1)
36    Committed RTL (``test_mode`` out of the gate         sign-off
      enables), the floorplan of 36c (DEF 7934c3bc)
====  ===================================================  ==========

The table gives the flow's figures of each stage, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold.

===  ==========  =======  =====  ===============================================
Run  Stage       Setup    Hold   Note
===  ==========  =======  =====  ===============================================
36b  place       +0.709   0.167  16 gates in their squares
36b  final       +0.669   0.110  worst path: core reset to the FIFO write gate
36b  sign-off    +0.771   0.087  29 checks pass, 81.631 mW, record not written
36c  final       +0.901   0.099  own checks: 284 endpoints unconstrained in shift
36   place       +0.804   0.167  gate enables +0.317 ns after a 1.0 ns lead
36   cts         +0.502   0.100  726 tree cells
36   groute      n/m      n/m    overflow 8 tracks on 8 edges, none short
36   final       +0.596   0.114  0 router violations
36   sign-off    +0.670   0.114  SIGNOFF PASS, 29 checks, 81.355 mW
===  ==========  =======  =====  ===============================================

A first floorplan put three gate squares inside a channel mouth's soft
blockage, and the placer stopped (GPL-0303, a region with no free row
area). The floorplan script now cuts the blockage around the squares.
This attempt reached no placement and is not numbered.

2 Baseline report
=================

The frozen RTL laid out in the revision's flow (trial 36a) draws
103.739 mW on the workload in the sign-off power check, 2.12 mW above run
31, whose clock tree is run 30's. ``make power-groups`` groups the
instance power:

::

    SRAM stated             40.000
    SRAM ports, views       33.424
    SRAM other, views        0.245
    clock buffer             9.946
    clock gate               0.106
    register                13.137
    logic                    6.881
    total                  103.739   (sign-off power_mw 103.739)

    macro                                port  clock       cycles  clocked  accesses  duty %      mW
    u_align.u_delay_int.u_macro          clk0  core_clk     25937    25937      1862   100.0   2.209
    u_align.u_delay_int.u_macro          clk1  core_clk     25937    25937      1314   100.0   2.209
    u_ensemble.u_node[0].u_sram.u_macro  clk0  core_clk     25937    25937     13311   100.0   2.209
    u_egress.u_fifo.u_macro              clk1  report_clk   16211    16211      1608   100.0   0.959

Every SRAM port is clocked in every cycle, and the workload accesses the
delay line's ports in 5.1% to 7.2% of them, the FIFO's in 6.2% and 9.9%,
and the node SRAMs' in 49.4% to 51.3%. The grouping is tested on a small
netlist whose groups are known, with a changed group and a copy of the
script that groups the SRAM port gates wrongly, both of which must fail
(``make check-power-groups``, in CI). The same grouping on run 31 adds up
to its 101.616 mW.

3 Changes and savings
=====================

The plan (specification, section 13.2) took the three SRAM port gating
candidates, made as one change in the SRAM wrappers. The table gives each
with its estimate from the baseline and the saving measured in run 36
against trial 36a, by the same grouping.

==========================================  ========  ========
Change                                      Estimate  Measured
                                            (mW)      (mW)
==========================================  ========  ========
Gates on the four delay-line ports          8.25      8.249
Gates on the two FIFO ports                 2.30      2.303
Gates on the ten node SRAM ports            10.97     10.972
The sixteen gates' own power                -0.04     -0.061
Clock tree, logic, registers, other SRAM              +0.921
Total                                       21.48     22.384
==========================================  ========  ========

The measured savings match their estimates within 0.01 mW, because both
rest on the same edge energy of the views and the same access counts, and
the bench's duty monitor finds every port clocked in exactly its accessed
cycles (``make lp-duty``: 1,862, 1,862, 1,862 and 1,314 on the delay
line, 1,608 and 1,608 on the FIFO, 12,800 to 13,312 on the node ports,
none clocked without an access and none accessed with its clock
stopped). The rest of the design draws 0.92 mW less than in trial 36a,
mostly in the clock buffers (9.470 against 9.946 mW) and the logic.

Not kept:

- Trial 36b's first draft held ``test_mode`` in the gate enables. Its
  sign-off run passed every check, but the own placed-design check found
  284 endpoints behind the SRAMs unconstrained in shift mode: case
  analysis holds each enable at 0, and timing then takes the gate's output
  for a constant although ``scan_en`` passes the clock (design review,
  LP-8). The committed RTL keeps ``test_mode`` in the chip selects only.
- Trial 36b's gate squares overlapped by 4.2 um across the node columns'
  middle channel (LP-4). The floorplan slides a square along its edge.
- Candidates 4 to 6 of the plan (register enables in the association and
  the ensemble, a shallower clock tree) were not built, because the three
  gating candidates reach the goal with 10 mW to spare.

4 Review
========

The plan and floorplan were read against the requirements before the RTL
change was committed, with the draft RTL and trial 36b as evidence. The
seven findings, none serious, are recorded with their fixes in the dfc
design review, section 2.4, beside LP-8, which the own checks found later.
They gave the reset to the gate enables a class of its own, the SRAM
clock pin windows at every corner with the gates' enables, the gate
enables' check at placement, and the lock-step comparison's description.

5 Clock tree
============

The revision's tree of ``core_clk`` has 10 to 14 buffer levels, 726
cells and 4.79 to 5.06 ns of insertion at ss_100C_1v60 by the own check,
against 7 to 11, 794 and 3.67 to 3.91 ns for the 90 MHz grade and 6 to 8,
613 and 3.26 to 3.53 ns for run 30. The clock depth report of run 36
(``make lp-clock-depth``) puts the association's lane gates at levels 7
to 9 (5 in the grade, 4 in run 30), with the root's trunk running 1,140 um
from the pin to the die's centre before the first branch, and 71 of the
726 tree buffers driving a single load. Each SRAM port gate sits at level
10 to 13 with 0.30 to 0.37 ns from the gate to its macro pin.

Trial 36a, the frozen RTL in the same flow (rebuilt to the same DEF,
0676808c, and reported by ``make lp-clock-depth
LP_BUILD=build/trial_lp_36a``), parts the gates' share from the kit's:

==================================================  ============  ============
Figure                                              Run 36        Trial 36a
==================================================  ============  ============
Levels of the clock pins, buffers only              10-14         8-11
Insertion at ss_100C_1v60                           4.79-5.06 ns  4.03-4.26 ns
Tree buffers                                        726           844
of them driving a single load                       71            87
Level of the association's lane gates               7-9           5
==================================================  ============  ============

The gates at the SRAM pins make the tree two to three levels deeper and
0.75 ns longer, with 118 fewer buffers. Each gate sits at a macro edge and
needs 0.30 to 0.37 ns from its clock pin to the macro's, which the builder
balances against the registers' mean; how it spends the extra levels was
not analysed further. The tree draws less than trial 36a's, 9.470 against
9.946 mW of clock buffers at tt_025C_1v80, and its skew at ss_100C_1v60
is 0.275 ns by the own check (0.412 ns by sign-off, against 0.337 ns in
run 31). Every slack is met with it, so it was kept, and its depth is
listed open.

6 Sign-off, own checks and views
================================

``signoff run signoff/dfc_lp.toml --record`` gave SIGNOFF PASS on run 36
(29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), recorded in ``runs/signoff.csv``:

::

    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_cycles_per_pair=8 synth_cells=19458 die_area_um2=6.1616e+06
    core_area_um2=5.948e+06 cell_area_um2=3.9556e+05 wire_length_um=2.0842e+06
    power_mw=81.355 period_ns=12.5 setup_slack_ns=0.67044 hold_slack_ns=0.11396
    SIGNOFF PASS dfc_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The locked testbench passes on the revision's RTL (12 runs, 8.0 cycles a
pair, coverage 99.7% of lines and 99.3% of branches, mutants 30 of 30 and
20 of 20) and on its synthesized and final netlists in the sign-off run.

``make lp-own-checks`` passed in 27 minutes: the placement goal
(+0.804 ns against -0.625 ns), the gate enables at placement (+0.317 ns
after a 1.0 ns lead) with a lead of 20 ns that must fail, floorplan and
pins at placement in both modes (44.1% of the core, 9 scan chains), scan
shift through all 9 chains of the final netlist, four-state reset on the
final netlist, the clock trees at every corner with their slew (worst
0.440 ns at ss_100C_1v60), no banned cell, equivalence checking of the
final netlist against the revision's RTL (EQUIVALENT), the pin check
against run 30, the long lock-step run and the SRAM port duty:

::

    pin_compare: PASS, 190 pins, 2 supply pins, outline 3040.14 x 2026.76 um, LEF view with 192 pins
    LOCKSTEP PASS seed 11: 3669307 core cycles, 2293316 report cycles, 792562 events
      (252950 normal, 539612 oblique), 20706 packets, 256498 result words
      (179707 paired, 8030 readback), 60 resets (20 core, 20 report, 20 both)
    lp-duty: every SRAM port clocked only for its accesses

The long lock-step run covers six seeds of 3.5 to 3.7 million core
cycles each. A later commit added a clock check of all sixteen SRAM ports
through every reset to the lock-step bench (specification, section 13.7).
On the short run's three seeds no port is accessed in the first cycle
after its reset releases, and 11 to 23 accesses a seed fall in the first
eight cycles after each kind of reset, the earliest in cycle 3 (FIFO
write, after a report reset) and cycle 4 (after a core reset); the node
ports and ``u_delay_int``'s read port see no access within eight cycles
of a reset. Its faults (the FIFO's write port unclocked on its first
access after a reset, and its read port clocked through its reset, which
no output shows) both end in LOCKSTEP FAIL naming the port. Its planted faults (a node port's gate enable dropped in
some selected cycles, and a FIFO spare word taken from the macro pins
long after its read) both end in LOCKSTEP FAIL. The second passes with
the kit's SRAM model, which holds read data through a cycle without a
clock, and fails only with the benches' own model. The duty monitor's
faults (a gate enable tied high, and one dropped on some reads) both end
in DUTY FAIL on their own port; the first passes the locked testbench.

Equivalence checking of run 36's final netlist against the frozen RTL,
run once by hand with the frozen file list in place of the revision's,
ended NOT-EQUIVALENT at the 16 SRAM clock pins, where it pairs the
candidate's gates with nothing, and found no other difference. It
compares the macros at their pins, so it cannot prove the change, and
the lock-step comparison stands for that proof.

``make lp-views RUN=36`` wrote the views to ``build/dfc_lp/views/``
(manifest configuration ``dfc_lp``, updated kit, 17 files), and ``make
check-lp-views`` passed on them.

7 Released configurations
=========================

The revision changed shared files: the make file (its targets, the
parallel sign-off target and CI), the SRAM path report, which now also
reports each SRAM port gate's enable, and ``checks/checks.mk``. No flow
script of a released configuration changed. After the changes ``make gds
eco compact-gds compact-eco fast-gds`` left the five DEFs byte for byte
those of runs 30, 31, 33, 34 and 35 (SHA-1 5ff845bf, 7af1c61e, 6ffd3e33,
08a50885, 0913e428).

8 Release run
=============

A fresh clone of commit bbc3146 ran ``make signoff SIGNOFF_FLAGS=--release``
as one command over all six configurations in 2 hours 11 minutes, with the
six groups of sign-off run, own checks and views check three at a time.
Every step passed, the revision's sign-off with the release bars gave
SIGNOFF PASS with 30 checks (its record check now applies, 16 of 16
figures within the recorded ones), and its DEF is byte for byte run 36's
(7934c3bc), beside the five released DEFs. The release runs, section 8,
give the log lines and the comparisons. Commits after bbc3146 change
documents, records and the revision's own lock-step bench, which gained
its SRAM port clock check through every reset (section 6); CI and a long
lock-step run passed on them.

9 Not done
==========

- Register enables and a shallower clock tree were estimated and not
  built (specification, section 13.2).
- The revision's clock tree is the deepest of the configurations and its
  sign-off skew the largest (section 5).
- Every power figure on the SRAMs rests on the views' edge energy and the
  stated 5 mW; nothing states what the macro draws, or holds, with its
  clock stopped.
- The IR drop is measured with the met5 pins as ideal sources.
- The release run was made in the session that built the revision, after
  its sign-off run, and not at the start of a session.
- CI takes 19.8 minutes on an otherwise idle machine with its layout
  steps at 8 threads (20.2 at 4), at the edge of the 20-minute aim.
