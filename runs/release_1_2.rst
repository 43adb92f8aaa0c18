..  ----------------------------------------------------------------------
..  release_1_2.rst
..  Clock plan for the tree builder (runs 30 and 31)
..  ----------------------------------------------------------------------

================================================
Clock plan for the tree builder (runs 30 and 31)
================================================

Release 1.1 builds its clock trees with the tree builder's limits alone,
and a structure by region (run 27) lost to it. Runs 30 and 31 give the
builder a plan instead, derived from the floorplan, the registers and
the clock gates (dfc specification, section 4.4), on the RTL frozen at
f60430b with the outline, the pins and the macro positions of release
1.0. Every figure on a path through an SRAM rests on the SRAMs'
typical-only views and is an estimate.

1 Runs
======

===  ================================  =============================================
Run  Stage                             Change
===  ================================  =============================================
30   clock tree and routing, 20        The plan part by part on two placements;
     trials (30b to 30y)               the rule of the upper levels kept
30   synthesis to GDS                  The kept plan (flow of commit 94e5b89)
31   ECO on run 30                     Kit update, as in run 29
===  ================================  =============================================

Run 30's placement is that of run 28: the floorplan and placement stages
ran again because ``flow/common.tcl`` gained a hook, and their DEF is the
same file. Only the clock stage and what follows changed.

2 The plan, part by part
========================

Each trial starts from a saved placement and runs the clock, routing and
final stages of the flow, with ``CLOCK_PLAN`` naming the parts that it
builds (``flow/dfc/clock.tcl``; for example ``make -o
build/dfc/place/dfc.odb final CLOCK_PLAN="clock_rule=0 cluster_size=1"``
from a copy of the placement). The parts are those of the specification:

- ``clock_rule``, the rule of twice the width and spacing on the nets of
  the upper levels (section 4.4.4); with it off, no clock net has a rule;
- ``clock_layer_rc``, estimates of the clock stage on met3 and met4, the
  router's clock layers, rather than the platform's met3;
- ``cluster_size``, ``cluster_diameter`` and ``cluster_buffer``: sink
  clusters of 40, 64 um across at most, driven by ``clkbuf_16``
  (section 4.4.2);
- ``buffer_distance``: tree buffers at most 615 um apart (section 4.4.3);
- ``gate_copies``: the builder copies clock gates where its check proves
  the copies; ``script_copies``: the script copies the eight window-bank
  gates, two copies each (section 4.4.5);
- ``report_tree``: ``report_clk`` built again on its own under a
  ``clkbuf_8`` root (section 4.4.7).

The second placement is that of run 22, an earlier layout of the same
RTL whose placement repair held every net to 0.5 ns of slew. The
release 1.1 script builds 938 tree cells on it against 613 on run 28's,
9 to 11 levels with the gates against 7 to 8.

The table gives the block's clock tree check on the final extraction
(``checks/clock_tree.tcl``, functional mode, ``core_clk``): levels with
the gates and insertion at ss_100C_1v60, skew at both corners, tree
cells (buffers and inverters; gate copies are counted under gates),
clock gates, clock network power at ss_100C_1v60 with the timer's
default activity, the coupling capacitance of all clock nets in the
flow's final SPEF at ss_100C_1v60 (``flow/clock_nets.py``), and the
flow's final setup slack at ss_100C_1v60 and hold slack at ff_n40C_1v95
(ns). Run 28 and run 30 are the release layouts; 30m is the release 1.1
script on run 22's placement. Trials 30c and 30d changed the rule, to
the default width (``clock_rule_width`` of ``*1``) and to the upper nets
whose pins span 300 um or more. Both were built with a trial script of
the same commands; the committed script builds 30c with that one setting
changed, and has no setting for the span of 30d.

===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========  ===========  =====  =====
Run  Pl.  Parts built                                            Levels  Insertion ss (ns)  Skew ss  Skew ff  Cells  Gates  Clock mW ss  Coupling pF  Setup  Hold
===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========  ===========  =====  =====
28   28   release 1.1 script (builder, its own rule on 30 nets)  7-8     3.066-3.322        0.256    0.116    613    45     7.338        5.465        0.383  0.070
30   28   rule (the kept plan)                                   7-8     3.263-3.527        0.264    0.118    613    45     7.564        5.243        0.393  0.091
30c  28   rule at the default width, twice the spacing           7-8     3.077-3.346        0.270    0.119    613    45     7.393        5.218        0.392  0.103
30d  28   rule on upper nets over 300 um only                    7-8     3.181-3.501        0.321    0.136    613    45     7.445        5.495        0.269  0.083
30l  28   rule; report_clk rebuilt under a clkbuf_8              7-8     3.243-3.511        0.267    0.119    613    45     7.501        5.081        0.370  0.093
30k  28   rule; estimates on the clock layers                    8-10    3.330-3.708        0.378    0.106    621    45     7.455        5.327        0.172  0.101
30f  28   tree buffers 615 um apart                              13-16   5.155-5.428        0.273    0.108    790    45     8.155        5.604        0.639  0.087
30h  28   clusters of 40                                         11-14   4.293-4.521        0.227    0.146    639    45     8.131        5.504        0.744  0.088
30u  28   clusters of 40 within 64 um                            13-15   4.825-5.056        0.231    0.112    1315   45     8.174        6.039        0.335  0.112
30v  28   clkbuf_16 cluster buffers                              8-11    3.390-3.702        0.311    0.123    661    45     8.306        5.442        0.652  0.102
30i  28   estimates on the clock layers                          8-10    3.199-3.537        0.338    0.098    621    45     7.287        5.686        0.389  0.110
30j  28   estimates on the clock layers, clusters of 40          8-9     3.295-3.690        0.396    0.123    627    45     7.268        5.623        0.913  0.121
30g  28   builder copies gates                                   8-10    3.333-3.596        0.263    0.129    561    383    9.456        5.285        0.410  0.112
30t  28   script copies the bank gates                           12-15   4.542-4.794        0.251    0.119    801    61     8.244        5.516        0.296  0.095
30b  28   whole plan                                             11-14   3.909-4.380        0.471    0.137    1183   425    15.703       5.676        0.834  0.088
30x  28   rule; clusters of 40                                   11-14   4.501-4.770        0.269    0.154    639    45     8.302        5.240        0.304  0.099
30m  22   release 1.1 script (builder, its own rule on 45 nets)  9-11    3.602-3.848        0.246    0.117    938    45     7.961        6.150        0.804  0.107
30o  22   rule (the kept plan)                                   9-11    3.811-4.083        0.272    0.146    938    45     8.175        5.797        0.716  0.103
30p  22   clusters of 40                                         8-10    3.250-3.489        0.239    0.113    507    45     7.146        5.468        0.988  0.123
30w  22   tree buffers 615 um apart                              12-18   4.816-5.015        0.199    0.108    767    45     8.287        5.947        0.558  0.082
30q  22   estimates on the clock layers                          14-17   5.168-5.712        0.544    0.151    588    45     7.526        5.886        0.926  0.108
30s  22   rule; estimates on the clock layers                    14-17   5.334-5.905        0.571    0.167    588    45     7.651        5.297        0.706  0.111
30y  22   rule; clusters of 40                                   8-10    3.379-3.639        0.260    0.121    507    45     7.291        5.312        0.869  0.113
30n  22   whole plan                                             10-13   4.512-5.102        0.590    0.196    965    410    15.308       5.847        0.815  0.059
===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========  ===========  =====  =====

Cell counts, depth and latency follow the parts, but not in one
direction: the builder's tree turns on small changes of what it is
given. Clusters of 40 (30h, 30p) gave run 22's placement 431 fewer tree
cells, 0.8 mW less and one level less, and run 28's 26 more cells,
0.8 mW more and four to six levels more. Estimates on the clock layers
(30i, 30q) moved run 28's tree one to two levels deeper and run 22's
five to six. The derived spacing of 615 um (30f, 30w) gave the sharpest
skew on run 22's placement (0.199 ns), but 3 to 8 more levels and 1.2 to
2.1 ns more latency on the two placements, because the builder's own top
levels travel up to 1,400 um at a stage.

The plan as a whole (30b, 30n) built 380 and 365 gate copies, 1,183 and
965 tree cells, and doubled the clock power, with 0.47 and 0.59 ns of
skew.

Gate copies:

- The builder's copies (30g, every spanning gate allowed): 338 copies,
  561 tree cells, 9.46 mW against 7.34 mW. The sign-off command's
  equivalence check proved that netlist equal to the synthesized one,
  every register's clock, edge, reset and next state included. The equivalence checker
  could not prove it against the RTL: it ended INCONCLUSIVE (exit 2),
  finding no partner for the copies' latches and no relation between the
  registers (log of ``make check-equivalence`` on the final DEF of 30g).
- The script's copies (30t, the eight window-bank gates, 16 copies): 801
  tree cells, 12 to 15 levels, 4.54 to 4.79 ns. The equivalence checker ended the same
  way (INCONCLUSIVE, exit 2, no partner for the 16 copies).

So no copy is in the kept plan, and the final netlist holds the 45 gates
of synthesis; the equivalence checker proves run 30's final netlist equal to the RTL
(exit 0).

The sign-off command's clock, slack and power checks ran on the trials
below (``signoff run`` with ``--only clocks,slack,power`` on a copy of
the configuration that names the trial's DEF). Skew and latency are the
sign-off report's, for ``core_clk`` at ss_100C_1v60; power is on the
sustained workload.

===  ===  =========================  =========  ============  ============  ========  ========  ======  ======
Run  Pl.  Parts built                Skew (ns)  Latency (ns)  Slew tt (ps)  Clock mW  Power mW  Setup   Hold
===  ===  =========================  =========  ============  ============  ========  ========  ======  ======
28   28   release 1.1 script         0.328      3.208         115.7         8.271     100.81    +0.519  +0.058
30   28   rule (kept)                0.300      3.261         126.0         8.341     100.91    +0.460  +0.071
30c  28   rule at the default width  0.346      3.246         119.4         8.323     100.89    +0.434  +0.085
30f  28   tree buffers 615 um apart  0.357      5.278         117.7         9.244     101.88    +0.594  +0.094
30g  28   builder copies gates       0.306      3.476         121.4         10.820    103.42    +0.434  +0.106
30b  28   whole plan                 0.523      4.089         130.3         18.143    111.27    +0.974  +0.083
30m  22   release 1.1 script         0.257      3.708         141.6         9.103     101.81    +0.856  +0.103
30o  22   rule (kept)                0.278      3.730         149.4         9.092     101.85    +0.801  +0.103
30n  22   whole plan                 0.563      4.619         130.9         17.869    110.93    +0.864  +0.058
===  ===  =========================  =========  ============  ============  ========  ========  ======  ======

Every trial in the table passed these three checks; run 22's placement
with the rule (30o) came within 0.6 ps of the 150 ps clock slew limit at
tt_025C_1v80.

Before the script took its committed form, the parts were built once
through a trial script of the same commands. Those builds are not in the
tables, because the committed script does not repeat them exactly: the
whole plan with ``report_clk`` built first reached 5.25 to 5.84 ns with
1,016 tree cells on run 28's placement and 5.97 to 6.62 ns with 1,611 on
run 22's, and its ``report_clk`` root saw 0.93 ns of slew at
ss_100C_1v60, over the 0.5 ns limit; and tree buffers 549 um apart (from
0.150 fF/um, before the wire capacitance at the rule was derived as
0.134 fF/um) failed the sign-off clock check, with 16 register clock pins
at 153 ps of slew at tt_025C_1v80 against 150 ps.

3 What is kept
==============

The rule passes sign-off and raises the clock power on the workload by
0.07 mW (0.8%, 8.271 to 8.341 mW), so it is kept (specification, section
4.4.4). On run 28's placement it cuts the coupling of the clock nets from
5.465 to 5.243 pF and that of the 197 upper-level nets from 2.005 to
1.610 pF, and the sign-off skew falls from 0.328 to 0.300 ns; but the
extraction gives the wider wires 1.4 pF more to ground, and the tree
reaches the registers 0.20 ns later. On run 22's placement it cuts the coupling from
6.150 to 5.797 pF, and the sign-off skew rises from 0.257 to 0.278 ns.

No other part improved the figures on both placements, and none held
the depth of the two placements within one level (the kept plan: 7 to 8
and 9 to 11), so the trees are the builder's own, as in release 1.1, with
the rule on their upper levels.

Clock wire by layer and by rule, and the capacitance of the clock nets,
from the flow's final SPEF at ss_100C_1v60:

===  ===============  ====  =======  =======  =======  =======  =======  =========  ===========
Run  Rule             Nets  met1 um  met2 um  met3 um  met4 um  Wire um  Ground pF  Coupling pF
===  ===============  ====  =======  =======  =======  =======  =======  =========  ===========
28   CTS_NDR_0        30    16       196      6,620    5,998    12,831   1.506      0.357
28   default          644   33,439   40,660   23,858   18,764   116,721  16.436     5.108
28   all              674   33,455   40,857   30,478   24,762   129,552  17.942     5.465
30   default          477   35,677   40,629   8,267    4,995    89,568   13.491     3.633
30   dfc_clock_trunk  197   229      771      22,692   20,082   43,774   6.495      1.610
30   all              674   35,906   41,400   30,959   25,077   133,342  19.986     5.243
30m  CTS_NDR_0        45    84       152      5,838    4,241    10,314   1.253      0.336
30m  default          956   37,336   41,754   28,336   23,058   130,484  18.410     5.814
30m  all              1001  37,420   41,906   34,174   27,300   140,799  19.664     6.150
30o  default          700   37,102   40,759   5,237    4,351    87,449   13.347     3.505
30o  dfc_clock_trunk  301   437      1,761    28,715   22,981   53,893   8.138      2.292
30o  all              1001  37,538   42,520   33,952   27,331   141,341  21.486     5.797
===  ===============  ====  =======  =======  =======  =======  =======  =========  ===========

4 Sign-off (runs 30 and 31)
===========================

The whole sign-off command ran on the final layout of each configuration,
with ``--record``, so ``runs/signoff.csv`` holds their figures. The table
gives the main figures against release 1.1. Timing and power on SRAM
paths are estimates.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 28       Run 30       Run 29 ECO   Run 31 ECO
=================================  ===========  ===========  ===========  ===========
Verdict                            PASS         PASS         PASS         PASS
Setup slack, ss_100C_1v60 (ns)     +0.519       +0.460       +0.392       +0.371
Hold slack, ff_n40C_1v95 (ns)      +0.058       +0.071       +0.059       +0.066
Clock skew, core_clk (ns)          0.328        0.300        0.368        0.337
Clock network power (mW)           8.271        8.341        8.554        8.633
Placed standard cells              24,163       24,382       24,206       24,408
Standard-cell area (um2)           384,865      386,341      385,222      386,504
Power on the workload (mW)         100.81       100.91       101.50       101.62
IR drop per rail                   0.076%       0.076%       0.076%       0.076%
DRC, LVS                           0, pass      0, pass      0, pass      0, pass
=================================  ===========  ===========  ===========  ===========

::

    SIGNOFF PASS dfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS dfc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The kit-update ECO of run 31 found no banned cell in run 30, added 26
buffers and resized 13 cells for the updated wire capacitance, and
routed 61 nets again. Its acceptance check found no banned cell left, no
macro or pin moved and 39 of 24,382 standard cells changed (0.16%). The
block's own checks (scan shift through all nine chains, four-state reset
of the netlist, clock tree, floorplan and pins) pass on both layouts, the
four-state reset check of the RTL passes, and both sets of hand-off views
pass the views check.
The equivalence checker proves run 30's final netlist equal to the RTL (exit 0). On the
ECO database the clock tree check gives 3.406 to 3.701 ns and 0.295 ns of
skew at ss_100C_1v60 for ``core_clk``, with 613 tree cells.

The first global route of run 30 overflows on 17,486 tracks against
13,472 in run 28, because the rule takes three tracks on 43.8 mm of met3
and met4; both routes end with 10 tracks of overflow on 10 gcell edges,
each with free tracks left, and the router ends with no violation.

5 Views from a reused build folder
==================================

``make views`` and ``make eco-views`` now clear their views and work
folders when the database's files change, before anything is written,
and remove any file of the views folder that no rule writes. In the
build folder of this work, which held the views of run 28 and a planted
file ``dfc_func.sdc`` of the kind that release 1.0 wrote, ``make views``
reported the stamp change and the cleared folders and wrote all 17 views,
which pass the views check. Later, with the database unchanged, a planted
``dfc_func.sdc`` was removed by ``make views`` ("removed
build/dfc/views/dfc_func.sdc, which no rule of the views writes"), and
nothing else was written.

The views of that reused folder were then compared with those that a
fresh clone of commit fd13e8d wrote into a new empty build folder, for
the block and for the ECO database. Both folders hold the same 18 files.
Sixteen of the 17 views are byte for byte the same; the GDS views differ
only in the dates of their library and structure records (512 records in
the block's, 502 in the ECO's), and with those dates blanked they are the
same. The manifests differ in those GDS checksums and in the commit and
run that they name.


6 SRAM budgets
==============

The SRAM timing budgets of the integration notes (section 5) shrank with
the tree of run 30. The budget of the chip select and write enable inputs
fell from 3.24 ns in run 28 to 1.87 ns.
