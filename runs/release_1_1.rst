..  ----------------------------------------------------------------------
..  release_1_1.rst
..  Clock structure, hold and hand-off SDC (runs 27 to 29)
..  ----------------------------------------------------------------------

======================================================
Clock structure, hold and hand-off SDC (runs 27 to 29)
======================================================

Release 1.0 (runs 25 and 26) passed sign-off with three weaknesses in
the way of a clean hand-off: a clock tree whose depth follows the trunk
that the tree builder picks, a last hold repair that buys its margin on
the slow corner's extraction, and hand-off SDCs that need the sign-off
command's helper and an environment variable. Runs 27 to 29 take each of
them on, on the RTL frozen at f60430b with the outline, the pins and the
macro positions of release 1.0. Every figure on a path through an SRAM
rests on the SRAMs' typical-only views and is an estimate.

1 Runs
======

The table lists the runs of this record.

===  ================================  =============================================
Run  Stage                             Change
===  ================================  =============================================
27   clock tree and, for three         Clock structure by region, seven versions
     versions, routing                 (27a to 27g), none kept
28   synthesis to GDS                  Last hold repair on the fast corner's own
                                       extraction (flow of commit a2cc0d4)
29   ECO on run 28                     Kit update, as in run 26
===  ================================  =============================================

Run 28 keeps release 1.0's clock tree, and its placement and tree are
those of run 25 (the placement DEF is the same file). Only the routing
stage's last repair changed.

2 Clock structure trial (run 27)
================================

Release 1.0 builds each clock tree from its port with the tree builder's
limits alone. Run 27 tried a structure drawn from the floorplan instead:
``flow/dfc/clock_regions.tcl`` finds the three macro columns by query,
sorts every sink of ``core_clk`` into a north region (middle and upper
band) and a south region per column, cuts a region of more than 2,500
weighted sinks in two at its weighted median (a clock gate weighs one
for each register behind it), places one ``clkbuf_16`` driver at the
centre of each region's sinks and one hub per column where the longer
of the wires from the root and to the column's large regions is
shortest, and builds the trunk from the pin through root, hub and
driver, a repeater per 1,100 um. The tree builder then grows only the
leaves under the region drivers. A last loop brings every region's mean
register latency to that of the latest region by trunk buffers in front
of its driver. ``report_clk`` gets a root, a repeater and one driver at
the result link. The trial is run with
``make cts CLOCK_SCRIPT=flow/dfc/clock_regions.tcl``. The script as
committed is version 27e, and 27g differs from it by two settings
(``max_region_weight`` 600 and ``large_region_sinks`` 100). Versions 27a
to 27d were earlier states of the script and were not kept. 27f ran 27e
on the placement of run 22, as built then, without redoing its
floorplan.

The trial went through seven versions on the placement of run 25 and
one on that of run 22. The table gives the tree builder's own figures
at the end of its build (before the padding loop, where there was one)
and, for the versions taken to a final layout, the block's clock tree
check at ss_100C_1v60 on the final extraction. Levels count the clock
gates.

====  ==================================  ============  ==================  ==========  ================================
Run   Trunk and regions                   Builder's     Builder's latency   Builder's   Own check, ss_100C_1v60:
                                          depth         (ns)                skew (ps)   levels, skew, cells, clock power
====  ==================================  ============  ==================  ==========  ================================
25    Tree builder from the port          7-8           2.937-3.302         365         7-8, 0.256 ns, 613, 7.341 mW
27a   Nine band regions, trunk kept       5-11          2.193-4.366         2,173       not routed
27b   As 27a, trunk nets left to the      11-13         4.133-4.300         168         11-13, 0.366 ns, 717, 8.129 mW
      builder
27c   Six regions, minimax hubs, hub      8-11          2.881-3.668         788         not routed
      nets left to the builder
27d   As 27c, trunk kept                  6-10          2.505-3.693         1,188       not routed
27e   As 27d, regions over 2,500 cut,     6-11          2.574-3.826         1,253       10-12, 0.530 ns, 788, 8.190 mW
      27 trunk buffers to the targets
27f   27e on the placement of run 22      6-11          2.453-3.855         1,402       not routed
27g   As 27e, regions over 600 cut,       5-10          2.334-3.899         1,565       9-14, 0.572 ns, 854, 8.960 mW
      93 trunk buffers
====  ==================================  ============  ==================  ==========  ================================

The next table gives the versions taken to a final layout at both
corners, from the same check, and the spread of the SRAM clock pins
around the mean latency of the registers (the flow's final timing at the
slow corner).

====  ==================  ==========  ==================  ==========  ===============  ===============
Run   Insertion, ss (ns)  Skew, ss    Insertion, ff (ns)  Skew, ff    Clock power,     SRAM clock pins
                          (ns)                            (ns)        ss and ff (mW)   from the mean
====  ==================  ==========  ==================  ==========  ===============  ===============
25    3.066-3.322         0.256       1.126-1.242         0.116       7.34, 10.05      -0.056 to +0.096
27b   4.216-4.582         0.366       1.547-1.713         0.166       8.13, 11.15      -0.115 to +0.216
27e   3.491-4.022         0.530       1.285-1.485         0.200       8.19, 11.25      -0.112 to +0.187
27g   3.597-4.169         0.572       1.333-1.557         0.224       8.96, 12.31      -0.118 to +0.258
====  ==================  ==========  ==================  ==========  ===============  ===============

No version paid off, so run 28 keeps release 1.0's tree. The traces of
the trial give three causes.

- A trunk stage is slow where it travels. In a first build of 27a, the
  clock path of a west middle register passes the root (0.359 ns), a repeater
  (0.467 ns), the hub (0.491 ns) and the driver (0.433 ns), each driving
  about 1,000 um of wire at 0.28 to 0.30 ns of slew, before any fanout.
  The region drivers saw the clock at 1.75 to 2.05 ns there and at 1.26
  to 1.95 ns in 27d. The tree builder's own top levels travel and fan
  out at once, and its registers see the clock at 2.94 to 3.30 ns in all.
- The leaves do not get shallower with smaller regions. Under a large
  region's driver the builder needs four to seven levels, because each
  of the 45 clock gates drives up to 336 registers through three more,
  and the gate's branch sets the depth. Cutting regions at 2,500 (27e)
  or 600 (27g) weighted sinks left the latest region at 3.7 to 3.9 ns.
- Balance across regions costs cells and holds only before routing.
  With the trunk kept, the builder balances each region on its own and
  the regions lie 1.2 to 2.2 ns apart. Left the trunk nets, it balances
  them by padding at the trunk (27b), 10 to 13 levels deep. The padding
  loop brings the region means within 0.10 ns at placement (27e), but
  each large region's own spread of about 0.27 ns and the routed trunk
  leave 0.530 ns of skew at ss_100C_1v60, and setup slack falls from
  +0.383 to +0.212 ns at the final stage.

On the placements of runs 25 and 22 the same structure gave 10 to 12 and
9 to 13 levels (trace of every register, 27e and 27f), so with pads that
follow the leaves it does not make the depth independent of the
placement either.

3 Hold repair on the fast corner's extraction (run 28)
======================================================

Run 25's last repair extracted the detailed routes with the slow
corner's rules and repaired hold on them for both corners, keeping
0.10 ns for the difference to the fast corner's own extraction. It found
18 endpoints at +0.061 ns and added 559 hold buffers, and sign-off then
measured +0.128 ns at ff_n40C_1v95.

The margin for a repair on the fast corner's own extraction was measured
on run 25's final layout. One timer read the flow's min extraction and
then the sign-off command's ff_n40C_1v95 extraction of the same routes,
and listed the hold slack of the 4,052 worst endpoints at ff_n40C_1v95
with each. Over the 3,914 endpoints in both lists, the flow's extraction
gave a hold slack higher by 0.007 ns on average, 0.032 ns at the 99th
percentile and 0.037 ns at most (0.029 ns at most among the 1,111
endpoints under 0.20 ns). The flow's worst endpoint read +0.131 ns, the
sign-off extraction's +0.125 ns. The last repair therefore runs in two
calls: setup and design rules on the slow corner's extraction as before,
then hold alone on the min extraction with a margin of 0.04 ns
(specification, section 8.6). The repairs at placement and on the
global routes still keep 0.10 ns on estimated wires.

The hold call found +0.070 ns on its extraction and added no buffer. The
table gives run 25 and run 28, the same placement and clock tree, from
the cell records of the flow and the sign-off runs.

=================================================  ===========  ===========
Figure                                             Run 25       Run 28
=================================================  ===========  ===========
Hold buffers added by the last repair              559          0
Hold cells in the layout                           606          47
Tie cells in the layout                            187          102
Placed standard cells                              24,807       24,163
Standard-cell area (um2)                           387,399      384,865
Hold slack, func, ff_n40C_1v95 (ns)                +0.128       +0.058
Hold slack, shift, ff_n40C_1v95 (ns)               +0.128       +0.058
Hold slack on the flow's min extraction (ns)       +0.133       +0.070
Setup slack, func, ss_100C_1v60 (ns)               +0.520       +0.519
Power on the workload (mW)                         100.85       100.81
Clock network power on the workload (mW)           8.274        8.271
=================================================  ===========  ===========

The 85 tie cells that run 25's last repair added came with its hold
buffers, which it placed beside the SRAMs' constant pins. Sign-off found
hold at +0.058 ns, 0.012 ns under the flow's own figure and within the
0.04 ns margin. The worst hold path of both modes ends at the same
register. The area falls by 2,534 um2 (0.65%), and the power by 0.03 mW,
because hold buffers on short paths switch little. The SRAM inputs keep
+0.158 ns of hold slack at ff_n40C_1v95 (run 25: +0.169 ns, SRAM path
report on the sign-off extraction).

4 Hand-off SDC
==============

The hand-off SDCs of release 1.0 sourced the sign-off command's SDC
helper by its installed path, called it for the port delays, and picked
the SRAM derates from an environment variable that only the sign-off
timer sets. From commit 9b4b476 the views hold one SDC per mode and
corner. A session on the view's own database, with the clock trees
propagated and the views' own parasitics, runs the block's SDC and
records the clock and reference pin that the helper gives for each
clock, and the mean latency at each corner. The port delays are written
with these as plain commands, and each file carries the SRAM derates of
its own corner only. The table gives both releases.

===========================================  ====================  ==========================
Figure, each SDC file                        Release 1.0           Run 28 views
===========================================  ====================  ==========================
Files                                        2 (one per mode)      6 (one per mode and corner)
Lines that source a file outside the views   1                     0
Reads of an environment variable             2                     0
Calls of a budget procedure                  2                     0
SRAM derates                                 Chosen at run time,   Its own corner's row
                                             slow late and fast
                                             early without the
                                             variable
Port delays with resolved figures            0 of 16               16 of 16
===========================================  ====================  ==========================

The views check fails on a view SDC that sources a file from outside the
views folder, reads the environment, calls a budget procedure, gives a
port delay without a clock, or carries SRAM derates other than its
corner's row of the derate table. ``make check-views-fault`` plants each
of these in a copy of the views (``tests/cases/views_fault``) and must
see the check name every one, and it does. On the views of run 25 the
ss_100C_1v60 hand-off SDC gave the same setup and hold slack as the
block's own constraints in the same timer (+0.384 and +0.565 ns). At
ff_n40C_1v95 hold was +0.131 against +0.132 ns, because the views use one
reference pin for all three corners where sign-off picks one per corner.

The reference pins and mean latencies of runs 28 and 29 are given in the
integration notes, section 7.3.

5 Sign-off
==========

The whole sign-off command ran on the final layout of each configuration,
with ``--record``, so ``runs/signoff.csv`` holds their figures. The table
gives the main figures against release 1.0. Timing and power on SRAM
paths are estimates.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 25       Run 28       Run 26 ECO   Run 29 ECO
=================================  ===========  ===========  ===========  ===========
Verdict                            PASS         PASS         PASS         PASS
Setup slack, ss_100C_1v60 (ns)     +0.520       +0.519       +0.395       +0.392
Hold slack, ff_n40C_1v95 (ns)      +0.128       +0.058       +0.134       +0.059
Clock skew, core_clk (ns)          0.328        0.328        0.368        0.368
Clock network power (mW)           8.274        8.271        8.558        8.554
Placed standard cells              24,807       24,163       24,850       24,206
Standard-cell area (um2)           387,399      384,865      387,756      385,222
Power on the workload (mW)         100.85       100.81       101.54       101.50
IR drop per rail                   0.076%       0.076%       0.076%       0.076%
DRC, LVS                           0, pass      0, pass      0, pass      0, pass
=================================  ===========  ===========  ===========  ===========

::

    SIGNOFF PASS dfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dfc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The kit-update ECO of run 29 found no banned cell in run 28, added 43
buffers and resized 32 cells for the updated wire capacitance, and
routed 111 nets again. Its acceptance check found no banned cell left, no
macro or pin moved and 75 of 24,163 standard cells changed (0.31%). The
block's own checks (scan shift through all nine chains, four-state reset
of the netlist, clock tree, floorplan and pins) pass on both layouts, and
both sets of hand-off views pass the views check. The clock tree check
gives the same figures for run 28 as for run 25 (specification, section
4.3).

Setup slack stays within 0.003 ns of release 1.0. Hold slack is lower
by 0.07 ns, as the smaller margin intends, and positive in both modes at
every corner.
