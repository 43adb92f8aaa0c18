..  ----------------------------------------------------------------------
..  release.rst
..  Release runs of dfc
..  ----------------------------------------------------------------------

============
Release runs
============

1 Release 1.0
=============

A fresh clone of commit 2d12b2a, with ``build/`` linked to a new empty
folder, ran one command:

::

    make signoff SIGNOFF_FLAGS=--release

It took 87 minutes. It built synthesis, the layout to GDS, the views of
the block, the kit-update ECO and the views of the ECO database, and then
ran each step of the sign-off target. Every step passed, and the command
ended with ``make signoff: every step passed``. The lines below are taken
from its log.

::

    signoff run signoff/dfc.toml --release -j 10 --out build/signoff/dfc
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2087 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-scan: 9 chains of build/dfc/final/dfc.v shift
    check-xprop: no control output unknown after reset, seeds 1 2 3
    check-xprop-netlist: no control output of build/dfc/final/dfc.v unknown after reset
    PASS utilization: 44.0% of the core, within 45.0% +/- 2.0
    PASS pins: 170 functional pins on the south edge and 20 scan pins on the west, in order
    views check: all checks pass in build/dfc/views
    PASS   no banned instance remains         0 in the ECO, 5 in the frozen design
    PASS   no macro moved                     8 macros, 0 changed
    PASS   no pin moved                       192 pins, 0 changed
    PASS   under 10% of cells changed         0.32% of 24807
    check-scan: 9 chains of build/eco/dfc.v shift
    check-xprop-netlist: no control output of build/eco/dfc.v unknown after reset
    views check: all checks pass in build/eco/views
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

The final DEF of the block is byte for byte that of run 25, and the ECO's
DEF that of run 26. Every figure of both sign-off reports equals the
recorded runs (``runs/signoff.csv``) except the simulation time of the
RTL bench. The clock tree check gives the figures of the closure record
(section 5) for run 25, and for the ECO database at ss_100C_1v60 a
latency of 3.189 to 3.476 ns and a skew of 0.288 ns, with 613 tree cells.

The clone stood beside the locked limits, so the lock check compared
them. Each figure of the README's table was compared with this run, and
none differed.

Before work on release 1.1 began, the same command ran again from a
fresh clone of commit 7644a99, the last commit of release 1.0, with
``build/`` linked to a new empty folder beside the locked limits. It took
80 minutes, every step passed, and it ended with ``make signoff: every
step passed``.

::

    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

Both DEFs were again byte for byte those of runs 25 and 26. Of the 86
figures of the block's sign-off report and the 92 of the ECO's, every
one equalled the recorded run but the simulation time of the RTL bench
(6.04 against 6.00 s, and 6.51 against 4.88 s). Each figure of the
README's table was compared with this run, and none differed.

2 Release 1.1
=============

A fresh clone of commit 18a7711, with ``build/`` linked to a new empty
folder beside the locked limits, ran the same command:

::

    make signoff SIGNOFF_FLAGS=--release

It took 101 minutes, part of them beside a CI run on the same machine.
It built synthesis, the layout to GDS, the views of the block, the
kit-update ECO and the views of the ECO database, and then ran each step
of the sign-off target. Every step passed. The lines below are taken
from its log.

::

    signoff run signoff/dfc.toml --release -j 10 --out build/signoff/dfc
    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-scan: 9 chains of build/dfc/final/dfc.v shift
    check-xprop: no control output unknown after reset, seeds 1 2 3
    check-xprop-netlist: no control output of build/dfc/final/dfc.v unknown after reset
    PASS utilization: 44.0% of the core, within 45.0% +/- 2.0
    PASS pins: 170 functional pins on the south edge and 20 scan pins on the west, in order
    views check: all checks pass in build/dfc/views
    PASS   no banned instance remains         0 in the ECO, 0 in the frozen design
    PASS   no macro moved                     8 macros, 0 changed
    PASS   no pin moved                       192 pins, 0 changed
    PASS   under 10% of cells changed         0.31% of 24163
    check-scan: 9 chains of build/eco/dfc.v shift
    check-xprop-netlist: no control output of build/eco/dfc.v unknown after reset
    views check: all checks pass in build/eco/views
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

The final DEF of the block is byte for byte that of run 28, and the
ECO's DEF that of run 29. Of the 86 figures of the block's sign-off
report and the 92 of the ECO's, every one equals the recorded run but
the simulation time of the RTL bench. The clock tree check gives the
figures of run 28 (specification, section 4.3). Each figure of the
README's table and of its release 1.1 section was compared with this
run, and none differed.

Before work on release 1.2 began, the same command ran again from a
fresh clone of commit 359595d, the last commit of release 1.1, with
``build/`` linked to a new empty folder beside the locked limits. It took
99 minutes, part of them beside clock trials on the same machine, every
step passed, and it ended with ``make signoff: every step passed``.

::

    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

Both DEFs were again byte for byte those of runs 28 and 29. Of the 86
figures of the block's sign-off report and the 92 of the ECO's, every
one equalled the recorded run but the simulation time of the RTL bench
(6.16 against 6.12 s, and 5.51 against 5.70 s). Each figure of the
README's table was compared with this run, and none differed.

3 Release 1.2
=============

A fresh clone of commit fd13e8d, with ``build/`` linked to a new empty
folder beside the locked limits, ran the same command:

::

    make signoff SIGNOFF_FLAGS=--release

It took 101 minutes, part of them beside a CI run on the same machine.
Every step passed. The lines below are taken from its log.

::

    signoff run signoff/dfc.toml --release -j 10 --out build/signoff/dfc
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    check-scan: 9 chains of build/dfc/final/dfc.v shift
    check-xprop: no control output unknown after reset, seeds 1 2 3
    check-xprop-netlist: no control output of build/dfc/final/dfc.v unknown after reset
    PASS utilization: 44.0% of the core, within 45.0% +/- 2.0
    PASS pins: 170 functional pins on the south edge and 20 scan pins on the west, in order
    views check: all checks pass in build/dfc/views
    PASS   no banned instance remains         0 in the ECO, 0 in the frozen design
    PASS   no macro moved                     8 macros, 0 changed
    PASS   no pin moved                       192 pins, 0 changed
    PASS   under 10% of cells changed         0.16% of 24382
    check-scan: 9 chains of build/eco/dfc.v shift
    check-xprop-netlist: no control output of build/eco/dfc.v unknown after reset
    views check: all checks pass in build/eco/views
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: every step passed

The clone's clock script is that of run 30 with the tree-buffer spacing
that the plan reports derived anew (615 um for 549 um); the spacing is
not built, and the final DEF of the block is byte for byte that of run
30, and the ECO's DEF that of run 31. Of the 86 figures of the block's
sign-off report and the 92 of the ECO's, every one equals the recorded
run but the simulation time of the RTL bench (6.48 against 5.90 s, and
6.19 against 5.40 s). The clock tree check gives the figures of run 30
(specification, section 4.3). The views that the clone wrote equal those
of the reused build folder of runs 30 and 31 but for the dates inside
the GDS (release 1.2 record, section 5). Each figure of the README's
table and of its release 1.2 section was compared with this run, and
none differed.

4 Release 1.3
=============

A fresh clone of commit 8bb9d08, with ``build/`` linked to a new empty
folder beside the locked limits, ran the same command at the end of the
work on release 1.3. It now also builds the compact derivative and its
views, signs it off and runs its own checks. It took 134 minutes, part of
them beside a CI run on the same machine. Every step passed. The lines
below are taken from its log.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check: all checks pass in build/dfc/views
    views check: all checks pass in build/eco/views
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    compact-own-checks: every check passed
    views check: all checks pass in build/dfc_compact/views
    make signoff: every step passed

The final DEF of the block is byte for byte that of run 30, the ECO's
that of run 31 and the derivative's that of run 32. Of the 172 figures
of the block's sign-off report, the 184 of the ECO's and the 172 of the
derivative's, every one equals the recorded run but the simulation time
of the RTL bench (6.70 against 5.90 s, 6.03 against 5.40 s and 6.24
against 6.81 s). The derivative's views from the clone equal those of the
reused build folder but for the dates inside the GDS. Each figure of the
README's tables was compared with this run, and none differed.

5 Release 1.4
=============

Before any other work of the session, a fresh clone of commit b3d53e4,
with ``build/`` linked to a new empty folder beside the locked limits,
ran the same command at 8 threads for each layout run and 10 for each
sign-off. It now also builds the derivative with its spare cells, makes
revision 2 on it as the metal-only ECO, signs off all four
configurations, runs each one's own checks and writes and checks each
one's views. It took 2 hours 58 minutes (8.7 GB of memory at most), with
nothing else running on the machine. Every step passed. The lines below
are taken from its log.

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check: all checks pass in build/dfc/views
    views check: all checks pass in build/eco/views
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS spare cells: 75 groups, 0 spares used, share 1.84%, every logic cell within 231 um of a group
    compact-own-checks: every check passed
    views check: all checks pass in build/dfc_compact/views
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dfc_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    PASS spare cells: 75 groups, 6 spares used, share 1.84%, every logic cell within 231 um of a group
    ports: 188 compared, largest move 0.001 ns setup and 0.001 ns hold, tolerance 0.001 ns
    masks changed: 6 of 11 (mcon met1 via met2 via2 met3)
    compact-eco-own-checks: every check passed
    views check: all checks pass in build/dfc_compact_eco/views
    make signoff: every step passed

The four final DEFs are byte for byte those of the recorded runs: the
block's that of run 30 (SHA-1 5ff845bf), the ECO's that of run 31
(7af1c61e), the derivative's that of run 33 (6ffd3e33) and its ECO's
that of run 34 (08a50885). Of the 172 figures of the block's sign-off
report, the 184 of the ECO's, the 172 of the derivative's and the 184 of
the derivative's ECO, every one equals the reports of the reused build
folder but the simulation time of the RTL bench (6.97 against 5.90 s,
6.05 against 5.40 s, 5.84 against 6.08 s and 5.84 against 6.42 s), and
every figure that ``runs/signoff.csv`` records for the four
configurations equals this run's. The own checks' reports (clock trees
at three corners, spare check, port timing, mask comparison, placement
and floorplan checks) equal those of the reused build folder. The
equivalence checker's verdicts are the same; its witness for the base
netlist against revision 2 reached the FIFO's write data at frame 42
where the reused folder's run reached it at frame 19, a witness depth
that the check does not judge. The four sets of views from the clone
equal those of the reused build folder but for the dates inside the GDS
(and so the GDS checksum and commit in each manifest). Each figure of the
README's tables and of its release 1.4 section was compared with this
run, and none differed.

7 Release 1.5
=============

A fresh clone of commit d3aa956, with ``build/`` linked to a new empty
folder beside the locked limits, ran ``make signoff
SIGNOFF_FLAGS=--release`` as one command at 8 threads for each layout run
and 10 for each sign-off. It now also builds the 90 MHz grade
``dfc_fast``, signs it off, runs its own checks and writes and checks its
views. The run was made in the session that built the grade, after the
grade's sign-off run and not at the start of a session, with CI running
beside it for part of the time. It took 3 hours 28 minutes (8.8 GB of
memory at most), and every step passed. The lines below are taken from
its log.

::

    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    views check: all checks pass in build/dfc/views
    views check: all checks pass in build/eco/views
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dfc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    compact-own-checks: every check passed
    views check: all checks pass in build/dfc_compact/views
    SIGNOFF PASS dfc_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    compact-eco-own-checks: every check passed
    views check: all checks pass in build/dfc_compact_eco/views
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dfc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS placement goal: worst setup slack +0.408 ns, goal -0.556 ns or better
    pin_compare: PASS, 190 pins, 2 supply pins, outline 3040.14 x 2026.76 um, LEF view with 192 pins
    fast-own-checks: every check passed
    views check: all checks pass in build/dfc_fast/views
    make signoff: every step passed

The five final DEFs are byte for byte those of the recorded runs: run 30
(SHA-1 5ff845bf), run 31 (7af1c61e), run 33 (6ffd3e33), run 34
(08a50885) and the grade's run 35 (0913e428). Of the 172 figures of the
block's, the derivative's and the grade's sign-off reports and the 184 of
each ECO's, every one equals the reports of the reused build folder but
the simulation time of the RTL bench (4.77 against 5.90 s, 4.88 against
5.40 s, 5.69 against 6.08 s, 4.12 against 6.42 s and 5.16 against
5.80 s), and the grade's record check finds its figures within the
recorded ones. The grade's own-check reports (clock trees at three
corners in both modes, pin comparison) equal those of the reused build
folder. The five sets of views from the clone equal those of the reused
build folder but for the dates inside the GDS, checked record by record
with the date fields blanked, and the GDS checksums, dates and commit in
each manifest. Each figure of the README's tables and of its release 1.5
section was compared with this run, and none differed.

6 CI on the release commits
===========================

CI (``.ci/run`` in a clean clone with an empty HOME) ran on each release
commit. The table gives the commits and the time that each run took.

=======  ==========================  ========================================
Release  Commit                      CI
=======  ==========================  ========================================
1.0      2d12b2a and de37782         Passed
1.1      18a7711                     Passed in 6.5 minutes
1.2      fd13e8d                     Passed in 8 minutes
1.3      8bb9d08                     Passed in 10.5 minutes. The commits
                                     after it change only documents.
1.4      2ca7648, b2cac6a, 3bfe828   Passed in 10 to 12 minutes (release 1.4
                                     record, section 4)
1.5      36501f3, 340edfd, da90583   Passed in 13, 15 and 15 minutes, the
                                     first two with the release run of
                                     section 7 using 10 of the machine's
                                     15 cores at the time. The commits
                                     after d3aa956 change only documents
                                     and records.
1.6      6a54d58, af5c0dc, 193a00a,  Passed in 25.8 and 20.5 minutes, the
         420e237                     first beside three sign-off runs of
                                     the release run of section 8 and a
                                     long lock-step run, the second beside
                                     its last sign-off run; in 20.2
                                     minutes on an otherwise idle machine
                                     at 4 threads (193a00a), and in 19.8
                                     minutes with the layout steps at 8
                                     threads (420e237).
1.7      7143a83, 1640151, e0e7d99   Passed in 8.6 and 12.4 minutes on
                                     7143a83 and in 8.7 minutes on
                                     1640151, with the steps in eight
                                     groups, five side by side at 3
                                     threads, each beside sign-off or
                                     layout runs (load 10 to 15); in 9.8
                                     minutes on e0e7d99 on an otherwise
                                     idle machine.
1.8      9a0969f, c3771f2            Passed in 6.1 minutes (364 s) and 7.2
                                     minutes (434 s), all 47 steps, on an
                                     otherwise idle machine.
=======  ==========================  ========================================

8 Release 1.6
=============

A fresh clone of commit bbc3146, with ``build/`` linked to a new empty
folder beside the locked limits, ran ``make signoff
SIGNOFF_FLAGS=--release`` as one command. It now also builds the
low-power revision ``dfc_lp``, signs it off, runs its own checks (the
long lock-step run and the SRAM port duty among them) and writes and
checks its views. The layouts and views were built one after another at 8
threads, and the six configurations' sign-off runs, own checks and views
checks then ran in three groups side by side, each sign-off run at 5
threads. The run was made in the session that built the revision, after
its sign-off run and not at the start of a session, with CI and a long
lock-step run beside it for part of the time. It took 2 hours 11 minutes
(at most about 29 GB of memory in use when sampled), and every step
passed. The lines below are taken from its step logs.

::

    SIGNOFF PASS dfc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dfc_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_compact_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS dfc_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    make signoff: lp-own-checks passed 12:59:44, lp-own-checks: every check passed
    make signoff: check-lp-views passed 12:59:51, views check: all checks pass in build/dfc_lp/views
    make signoff: every step passed

The six final DEFs are byte for byte those of the recorded runs: run 30
(SHA-1 5ff845bf), run 31 (7af1c61e), run 33 (6ffd3e33), run 34
(08a50885), run 35 (0913e428) and the revision's run 36 (7934c3bc). Of
the 172 figures of each of the block's, the derivative's, the grade's and
the revision's sign-off reports and the 184 of each ECO's, every one
equals the reports of the reused build folder but the simulation time of
the RTL bench, and every record check finds its figures within the
recorded ones. The revision's own-check reports (clock trees at three
corners, pin comparison, SRAM port duty) equal those of the reused build
folder. The six sets of views from the clone equal those of the reused
build folder but for the dates inside the GDS, checked record by record
with the date fields blanked, and the GDS checksums, dates, commit and
run label in each manifest. Each figure of the README's tables and of
its release 1.6 section was compared with this run, and none differed.


9 Release 1.7
=============

Release 1.7 adds ``dfc_deep`` (run 37) as a seventh configuration to
``make signoff``, whose group runs first because its long lock-step run
takes about 20 minutes. Its release run, ``make signoff
SIGNOFF_FLAGS=--release`` as one command from a clean clone with
``build/`` linked to a new empty folder, is left to the start of the next
session, so that it is not made after the builds of the session that
made the derivative. It must rebuild the six released DEFs byte for byte
(5ff845bf, 7af1c61e, 6ffd3e33, 08a50885, 0913e428 and 7934c3bc) and the
derivative's to run 37's (1469a253), and every README figure is to be
compared with it. It was not made: release 1.8 changed the egress and
built every configuration again (runs 38 to 44).

The derivative's group of ``make signoff`` was run once on commit 73350a6
in the build folder of run 37, to try the group before the release run:
``signoff-deep`` passed in 39 minutes (SIGNOFF PASS, 31 checks, its record
check within run 37's figures), ``deep-own-checks`` in 30 minutes, the
long lock-step run among them, and ``check-deep-views`` in 10 seconds.

A failed step of CI fails the whole run: with ``PLACEMENT_GOAL_NS=-1``
set, ``check-placement-goal`` failed in the middle of the block's group,
every other step still ran, and ``.ci/run`` exited 2 with ``make ci:
failed or not run: check-placement-goal``.


10 Release 1.8
==============

A fresh clone of commit 66accfe, with ``build/`` linked to a new empty
folder, ran ``make signoff SIGNOFF_FLAGS=--release`` as one command over
the seven configurations, in the session that built runs 38 to 44 and
after their sign-off runs. The layouts and views, the rebuilt base of
revision 2 among them, took 11.5 minutes one after another, and the seven
groups of sign-off run, own checks and views check then ran three at a
time, each sign-off run at 5 threads. It took 1 hour 58 minutes (7,056 s),
and every step passed. The lines below are taken from its log.

::

    SIGNOFF PASS dfc_lp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_deep: 30 passed; not applicable: lock, frozen, rebuilt, levels
    SIGNOFF PASS dfc_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS dfc_compact_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS dfc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    make signoff: check-sram-slew-fault passed 06:04:38, check-sram-slew-fault: 100 more loads on one address net drive its SRAM pin over the limit, and the check fails there
    make signoff: every step passed

The clone stood outside the folder that holds the locked files, so the
sign-off's lock check had nothing to compare and was not applicable there.
It passed in the sign-off runs of runs 38 to 44 in the working checkout,
and in CI. The eight final DEFs are byte for byte those of the recorded
runs: run 38 (SHA-1 6beae23c), run 39 (df10d1eb), run 40 (804d38d0), run
41 (174c8231), run 42 (b547b28c), run 43 (126a7b80), run 44 (5dd29e91)
and the rebuilt base of run 41, run 33 (6ffd3e33). Of the 86 figures of
each sign-off report of the block, the derivatives, the grade and the
revision, and the 92 of each ECO's, every one equals the report of the
recorded run but the simulation time of the RTL bench, and every record
check finds its figures within the recorded ones. The own clock tree
reports and the SRAM slew figures of all seven configurations equal those
of the recorded runs. The 16 files of each of the seven view sets other
than the GDS and its manifest equal those of the recorded runs; the GDS
files were not compared. The commits after 66accfe change only documents
and records.
