..  ----------------------------------------------------------------------
..  release_1_5.rst
..  90 MHz grade on the updated kit (run 35)
..  ----------------------------------------------------------------------

========================================
90 MHz grade on the updated kit (run 35)
========================================

Release 1.5 adds ``dfc_fast``, the block at 90 MHz in its own outline and
pin positions, built on the updated kit from synthesis on (dfc
specification, section 12). Every figure on a path through an SRAM rests
on the SRAMs' typical-only views and is an estimate.

1 Runs
======

Every run starts from the frozen RTL (f60430b, ``ENGINES`` = 10) and runs
the flow at 8 threads. Run 35 is built by ``make fast``. Trial 35a is
built by ``make fast-gds FAST_BUILD=build/trial_fast_t80
SDC=constraints/dfc_func.sdc``, the same flow with the block's 12.5 ns
constraints.

====  ==================================================  ==========
Run   What                                                Reached
====  ==================================================  ==========
35    Frozen RTL at 11.111 ns, the block's floorplan and   sign-off
      clock plan, updated kit
35a   The same at 12.5 ns, to part the kit's effect on     final
      the clock tree from the period's
====  ==================================================  ==========

The table gives the flow's figures of each stage, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold.

===  ==========  =======  =====  ===============================================
Run  Stage       Setup    Hold   Note
===  ==========  =======  =====  ===============================================
35   place       +0.408   0.130  9 endpoints failed before the repair, -0.197
35   cts         +0.372   0.101  804 tree cells, 10 hold buffers
35   groute      +0.171   0.117  overflow 16 tracks on 16 edges, none short
35   final       +0.241   0.121  0 router violations
35   sign-off    +0.438   0.105  SIGNOFF PASS, 29 checks
35a  final       +0.627   0.102  8-11 levels, 843 tree cells, 8.71 mW at ss
===  ==========  =======  =====  ===============================================

A whole flow run of the grade takes about 75 s at 8 threads, so a
change to one of its scripts is rebuilt from synthesis. Its sign-off run
takes 31 minutes, 29 of them in DRC.

2 Report and RTL
================

The frozen RTL was synthesized at 11.111 ns and placed in the block's
floorplan. ``make fast-slack-classes`` reports the worst setup slack of
every endpoint by unit and path class on the placement before its repair
(replayed from the floorplan), after it, after the trees and on the final
layout, and ``make slack-classes SLACK_STAGES="place final"`` the same for
run 30. Before the repair, eight endpoints fail, all in the association's
lane minimum:

::

    unit         path class                 ends   fail    worst
    u_assoc      association lane minimum     27      8   -0.197
    u_assoc      association, other          196      0    0.027
    u_ensemble   SRAM read data, node         22      0    0.544
    ...
    failing endpoints (worst 8 of 8):
        -0.197  u_assoc.stage3_address[4]$_DFF_P_/D   from u_assoc.stage2_key[6][0]$_DFF_P_/Q

The placement's repair resized 2,490 cells and inserted 44 buffers, and
took the lane minimum to +1.019 ns. On the final layout the nine classes
that the plan expected to miss at run 30's sizes keep +0.241 to
+2.450 ns (specification, section 12.3). The report therefore names no RTL
change, no RTL was changed, ``rtl/fast`` holds no module, and the grade's
design file lists the frozen files. The grade's RTL passes the sign-off
command's bench (12 runs), coverage (99.7% of lines, 99.3% of branches)
and mutant checks (30 of 30, 20 of 20) in run 35's sign-off run.

3 Floorplan and clock
=====================

**Floorplan.** No macro was moved and no floorplan trial was built. The
plan (specification, section 12.4) finds that every class that runs
between a macro and its band keeps at least +0.517 ns on the block's
floorplan at 11.111 ns, and that the classes with the least slack lie in
one band or run between units that a macro move would not bring closer.
The floorplan was judged at placement (+0.408 ns by the stage's report,
+0.277 ns when the saved placement is timed again, on the reset's chip
select path to ``u_delay_int``) and on the global routes (+0.171 ns, 16
tracks of overflow, none short). The picture is
``doc/images/dfc_fast_layout.png``.

**Clock.** The block's clock script builds the trees unchanged. Its tree
of ``core_clk`` came out deeper and larger than run 30's (7 to 11 levels,
794 cells, 10.77 mW at ss_100C_1v60 by the own check, against 6 to 8, 613
and 7.56 mW). Trial 35a asked whether the tighter period caused it: at
12.5 ns on the same kit and flow the tree has 8 to 11 levels and 843
cells, so the depth does not come with the period. The clock stage of
run 35 rebuilt at 4 threads with the original kit's wire values
(``SET_RC`` of the platform) builds the same 804 tree cells, so it does
not come with the kit's wire values either, and the clock script's wire
capacitances of the original kit feed only parts of the plan that are
derived and not built. The clock depth report of both layouts
(``make fast-clock-depth``, ``make clock-depth``) gives the cause:

==================================================  ============  ============
Figure                                              Run 35        Run 30
==================================================  ============  ============
Tree buffers that drive a single load               87 of 796     29 of 614
of them over less than 60 um of wire                76            16
Level of the association's lane gates               5, one 6      4, one 5
Span of a lane gate's 336 registers                 427-826 um    456-718 um
Deepest gate, gate to last register                 1.528 ns      1.438 ns
Levels of the south band's clock pins               8-11          6-8
==================================================  ============  ============

The association's compare lanes are spread wider in the grade's
placement, their gates sit a level lower, and the builder pads the other
branches to balance them, as it did for the feature unit's gates in the
compact derivative (release 1.4, section 2). A placement that keeps each
lane's 336 registers together would remove the padding; it was not tried,
because the grade meets every slack with the tree as it is. The tree was kept, because its skew is lower than run 30's
(0.233 against 0.264 ns by the own check, 0.193 against 0.300 ns by
sign-off) and every slack is met. The SRAM clock pins lie inside their
windows at 11.111 ns (specification, section 12.5).

4 Review
========

The plan and floorplan were read against the requirements before the
sign-off run. The nine findings, two serious, are recorded with their
fixes in the dfc design review, section 2.3. The two serious ones
changed the report: the node walk's class now holds both SRAM ports (its
worst is port 1 of ``u_node[1]``, +0.535 ns, where the first report gave
+0.810 ns on port 0), and the synchronized reset, which crosses the die
through about 20 buffers, has rows of its own in the budget. The
classifier is tested on known endpoints (``make check-slack-classes``).

5 Sign-off, own checks and views
================================

``signoff run signoff/dfc_fast.toml --record`` gave SIGNOFF PASS on run 35
(29 checks passed; frozen, rebuilt, levels, faults and record not
applicable), recorded in ``runs/signoff.csv``:

::

    figures: bench_cycles_per_pair=8 synth_cells=19793 die_area_um2=6.1616e+06
    core_area_um2=5.948e+06 cell_area_um2=3.9133e+05 wire_length_um=2.0885e+06
    power_mw=109.96 period_ns=11.111 setup_slack_ns=0.43803 hold_slack_ns=0.1045
    SIGNOFF PASS dfc_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make fast-own-checks`` passed: the placement goal (+0.408 ns against
-0.556 ns), floorplan and pins at placement (44.1% of the core, 170
south and 20 west pins in order, 9 scan chains), scan shift through all
9 chains of the final netlist, four-state reset on the final netlist, the
clock trees at every corner with their slew (worst 0.393 ns at
ss_100C_1v60), no banned cell, equivalence checking of the final netlist
against the frozen RTL (EQUIVALENT), and the pin check against run 30:

::

    pin_compare: PASS, 190 pins, 2 supply pins, outline 3040.14 x 2026.76 um, LEF view with 192 pins

``make fast-views RUN=35`` wrote the views to ``build/dfc_fast/views/``
(manifest configuration ``dfc_fast``, updated kit, 17 files), and
``make check-fast-views`` passed on them.

6 Released configurations
=========================

The grade changed shared make files (the mode constraints by prefix in
the views and the checks, the grade's targets and CI) but no flow script
of the released configurations. After the change ``make gds eco
compact-gds compact-eco`` left the four DEFs byte for byte those of runs
30, 31, 33 and 34 (SHA-1 5ff845bf, 7af1c61e, 6ffd3e33, 08a50885).

7 Release run
=============

A fresh clone of commit d3aa956 ran ``make signoff SIGNOFF_FLAGS=--release``
over all five configurations in 3 hours 28 minutes, and every step
passed. The grade's sign-off with the release bars gave SIGNOFF PASS with
30 checks (its record check now applies, 16 of 16 figures within the
recorded ones), its own checks and views check passed, and its DEF is
byte for byte run 35's (0913e428), beside the four released DEFs of runs
30, 31, 33 and 34. The release runs, section 7, give the log lines and
the comparisons.

8 Not done
==========

- No floorplan or clock trial other than 35a was built, because no path
  class needed one. The clock tree's depth on the updated kit stays.
- The grade is signed off at 11.111 ns only, and not at 12.5 ns.
- The release run was made in the session that built the grade, after its
  sign-off run, and not at the start of a session.
- The SRAM budgets at 90 MHz are 0.38 to 1.19 ns narrower than the
  block's (integration notes, section 12.4), and every one is an
  estimate.
