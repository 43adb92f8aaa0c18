..  ----------------------------------------------------------------------
..  closure.rst
..  Closure at cause of the frozen block (runs 21 to 24)
..  ----------------------------------------------------------------------

======================================
Closure at cause (runs 21 to 24)
======================================

Run 19 passed sign-off, but four of its margins had no stated cause: a
flat 10% derate on the SRAMs at every corner, a design repair that aimed
20% under the slew limit everywhere, 13,416 cells added after synthesis,
and a clock tree of 8 to 11 levels. Runs 21 to 24 take each of them to
its cause on the RTL frozen at f60430b, with the outline, the pins and
the macro positions unchanged. Every figure on a path through an SRAM
rests on the SRAMs' typical-only views and is an estimate.

1 Runs
======

The table lists the runs of this record.

===  ================================  =============================================
Run  Stage                             Change
===  ================================  =============================================
21   synthesis to GDS                  SRAM derates by corner, data slew limit of
                                       1.5 ns, estimates and last repair on the
                                       sign-off extraction, no slew margin
22   synthesis to GDS                  Every SRAM input held to 0.5 ns in the flow
23   clock tree only                   Tree settings tried on the placement of run
                                       22, none kept
24   ECO on run 22                     Kit update, as in run 20
25   synthesis to GDS                  Outline and macro positions of run 19
                                       frozen in the floorplan (flow of commit
                                       0014494)
26   ECO on run 25                     Kit update, as in run 20
===  ================================  =============================================

Run 21 passed the whole sign-off run (setup +1.019 ns, hold +0.109 ns).
Its layout was not kept, because the slew report of section 3 found the
write data of ``u_node[2]`` at 1.18 ns at ss_100C_1v60. The SRAM views
state 0.5 ns only as their default limit, which the timer applies to
outputs alone, so once the design-wide 0.5 ns limit was gone nothing held
the SRAM inputs. Run 22 gives every SRAM input the limit in the flow's
copy of the views. The sign-off command reads the kit's own views and
does not see this limit, so the figure rests on the flow's own slew
report.

Run 22 passed the whole sign-off run too (setup +0.856 ns, hold
+0.103 ns), but its die was 3038.76 x 2025.84 um. The new constraints
changed the synthesized netlist (19,466 cells against the frozen
synthesis's 19,779), and the floorplan derived the outline and the macro
positions from it, so every pin and macro moved by up to 1.4 um. Run 25
takes the outline and the eight macro positions of run 19 as frozen
values. The ECO acceptance comparison of run 25 against run 19 finds the
same outline, the same 8 macro positions and the same 192 pins. Run 25
is the layout that this record closes, and run 26 its ECO.

2 SRAM timing at the slow and fast corners
==========================================

The SRAM derates now come from the cell Liberty by
``constraints/sram_derates.py`` (dfc specification, section 8.4). The
slow corner takes 1.90 on the SRAM arcs and 2.13 on their setup checks,
the fast corner 0.64 on their arcs, and every other figure is the 10%
floor. The table gives the worst slack of each SRAM pin group, setup at
ss_100C_1v60 and hold at ff_n40C_1v95, from ``flow/sram_paths.tcl`` on
the sign-off extraction of each layout.

==================================  =============  =============  =============
Pin group, worst slack (ns)         Run 19,        Run 19,        Run 25
                                    flat 10%       by corner      by corner
==================================  =============  =============  =============
Address, setup                      +0.911         +0.795         +1.805
Write data and mask, setup          +5.585         +5.469         +4.657
Chip select and write enable,       +1.554         +1.438         +3.013
setup
Read data, setup                    +1.825         +1.494         +1.743
Address, hold                       +0.223         +0.229         +0.258
Write data and mask, hold           +0.186         +0.191         +0.169
Chip select and write enable,       +0.286         +0.292         +0.347
hold
Read data, hold                     +6.362         +6.260         +6.272
==================================  =============  =============  =============

The derates take 0.116 ns from the address setup and 0.331 ns from the
half-cycle read data on the layout of run 19, and no SRAM path fails, so
no layout change was needed for them. In run 25 the worst address setup
is on ``u_node[1]`` and the worst read data on ``u_node[4]``, both within
the node-walk recurrence. The hold checks gain a little, because the 10%
late figure on a negative hold margin of the view lowers the requirement.

3 Slew repair against the extraction
====================================

The flow extracted the routed design with the platform's own rules,
which read up to 35% under the sign-off extraction on single nets, and
repaired slew 20% under the limit to make up for it. The flow now reads
the same rules files and cut resistances as the sign-off timer: its wire
estimates follow the rules of the slow corner, its last repair runs on
the detailed routes extracted with them, and the final stage extracts
each corner on its own rules. Design repair takes no margin.

The extractor is still the router's own, and the table compares its
final extraction with the sign-off extraction, net by net, for nets over
5 fF (``flow/spef_compare.py``).

==============================  ==================  ==================  ==================
Flow over sign-off,             Run 19, ss          Run 25, ss          Run 25, ff
net capacitance                 (platform rules)    (max rules)         (min rules)
==============================  ==================  ==================  ==================
Nets compared                   13,153              9,977               8,722
Mean                            1.024               1.099               1.053
1st percentile                  0.799               0.896               0.849
99th percentile                 1.255               1.318               1.250
Lowest                          0.653               0.756               0.697
==============================  ==================  ==================  ==================

The flow now reads most nets a little high, which errs on the safe side.
The ten largest nets of run 25 (230 to 308 fF) lie between 0.886 and
1.040. Two nets over 50 fF read more than 20% low, ``net6344`` (69 fF,
0.756) and ``u_align.fetch_pointer[8]`` (68 fF, 0.795).

The table gives the figures of design repair, before and after. Slews
are the worst against their limit, from ``flow/slew_report.tcl`` on the
sign-off extraction with the flow's SRAM views, and power is the sign-off
figure on the workload.

=========================================  ==================  ==================
Figure                                     Run 19              Run 25
=========================================  ==================  ==================
Design limit on data nets                  0.5 ns              1.5 ns
Buffers and inverters outside the clock    14,204              5,511
trees
Standard-cell area                         456,859 um2         387,399 um2
Power on the workload                      103.8 mW            100.8 mW
Worst slew, ss_100C_1v60                   0.466 ns of 0.5     0.419 ns of 0.5
                                           (``rebuffer9175``)  (SRAM address)
Worst slew, tt_025C_1v80                   0.283 ns of 0.5     0.258 ns of 0.5
Worst slew, ff_n40C_1v95                   0.193 ns of 0.5     0.181 ns of 0.5
Largest SRAM input slew, ss_100C_1v60      0.356 ns            0.419 ns
=========================================  ==================  ==================

In run 25 the worst slew against any limit is at an SRAM input at every
corner (``u_node[1]`` address). No data net comes near the cells' 1.5 ns.

4 Cells added after synthesis
=============================

Every stage now records the cells by class after each step, and
``flow/cell_classes.py`` tabulates them. Classes go by the names that
each step gives its cells: timing (placement and setup repair), design
rule (slew, load and fanout repair), clock tree, hold, tie, antenna and
port buffers. The table gives both runs. Run 19 predates the records and
is classed by name in its final database.

==============================  ==========  ==========
Class                           Run 19      Run 25
==============================  ==========  ==========
Netlist cells kept              19,600      19,331
Timing                          11,078      3,526
Design rule                     998         168
Clock tree                      682         627
Hold                            431         606
Port buffers                    183         184
Antenna diodes and loads        121         178
Tie                             102         187
Total                           33,195      24,807
Added after synthesis           13,416      5,341
==============================  ==========  ==========

Run 19's netlist had 19,779 cells and run 25's 19,466, because synthesis
also read the 0.5 ns limit. The large class was timing, and nearly all of
it came from the repair inside timing-driven global placement, which grew
the cell area by 32% in run 19 and by about 10% from run 21 on. That
repair served the slew limit on every net, so the 0.5 ns limit was its
cause. The limit now binds only the SRAM inputs (through their views) and
the clock networks (in the SDC), and data nets keep the cells' own
1.5 ns.

The step records of run 25 give where the rest comes from:

::

    step                            timing  design_rule  clock_tree  hold       tie        antenna
    place/timing_driven_placement   3631 (+3631)   0         0          0          2          0
    place/design_rules              3631     137 (+137)      0          0        102 (+100)   0
    cts/clock_tree                  3631     137         627 (+627)     0        102          0
    cts/setup_and_hold              3526 (-105)  130         627        8 (+8)   102          0
    route/setup_and_hold            3526     167         627       47 (+39)   102          0
    route/antennas                  3526     167         627       47         102        131 (+131)
    route/extracted_repair          3526     168         627      606 (+559)  187 (+85)  178 (+47)

The timing class that stays buys setup slack at placement (+0.442 ns of
ideal-clock slack in run 25 against +0.848 ns in run 19). By the unit of
the loads they drive, its 3,526 cells serve the association (1,094), the
engines (764), the delay line (349), the node SRAMs (333), the rest of
the ensemble (273), the ingress and the egress (255 each) and the ports
(142). 149 of them hang directly on outputs of the feature unit, which
broadcast to the ten engines.

Hold is the one class that grew. The last repair runs on the slow
corner's extraction for both corners and keeps 0.10 ns of hold slack at
ff_n40C_1v95, the margin set for the difference to the fast corner's own
extraction. In run 25 it found the hold slack at 0.061 ns on 18
endpoints and added 559 buffers (run 22 needed none at that step), and
sign-off then measured +0.128 ns. A hold repair on the fast corner's
own extraction would need a smaller margin and fewer buffers, and was
not tried. The tie cells are one per group of constant SRAM pins, split
where a tie held too many pins or too much wire. The antenna diodes and
loads are those that the router's antenna repair needs with a margin of
30% below each ratio.

5 Clock tree
============

In run 19 core_clk reached its 8,473 sinks through 8 to 11 buffer levels
(clock gates not counted). The block's own clock tree check and a trace
of every sink gave the cause of the spread:

- The 117 sinks at eleven levels were 101 ungated registers of the
  ingress and 16 of the engines, behind chains of small ``clkbuf_4``
  cells. These are delay padding that matches the branches behind the
  clock gates, which the tree reaches about 1.4 ns before the last
  register (the tree builder's own report).
- Every clock gate stood within 34 um of the centre of its sinks, so
  gate placement was not the cause.
- The node SRAMs' read-port clock pins arrived 0.22 to 0.28 ns before
  the mean of the registers.

Runs 21, 22 and 25 built the tree with the same settings. The table
gives the block's own check (``make check-clock-tree``) on the final
extraction of each run, at both corners.

==========================  ============  ============  ============  ============
core_clk                    Run 19        Run 21        Run 22        Run 25
==========================  ============  ============  ============  ============
Levels                      8-11          7-11          8-11          6-8
Insertion, ss (ns)          3.415-3.820   3.304-3.532   3.602-3.848   3.066-3.322
Skew, ss (ns)               0.406         0.228         0.246         0.256
Insertion, ff (ns)          1.333-1.473   1.217-1.315   1.314-1.432   1.126-1.242
Skew, ff (ns)               0.140         0.098         0.117         0.116
Tree cells                  661           619           938           613
Clock power, ss (mW)        7.769         7.543         7.961         7.341
Clock power, ff (mW)        10.997        10.314        10.825        10.051
SRAM clock pins from the    -0.279 to     -0.085 to     -0.096 to     -0.056 to
register mean, ss (ns)      +0.057        +0.144        +0.089        +0.097
==========================  ============  ============  ============  ============

From run 21 on, skew at ss_100C_1v60 is 37 to 44% lower and the SRAM
clock pins lie within 0.15 ns of the registers that talk to them. Each of
these runs builds the tree in a placement with a quarter fewer cells, and
the tree builder's settings did not change, so the gain follows from the
placement. The depth follows the trunk that the tree builder picks, and
that choice is not stable: the placements of runs 21 and 22 differ only
by the SRAM input limit, yet run 22 got a trunk two levels longer, with
319 more cells, most of them ``clkbuf_4`` padding at the leaves. Latency
is even over the die (3.67 to 3.80 ns mean in every 510 um square of run
22), so the trunk, not a far band, sets the depth. Run 25, on the frozen
outline, got the shallowest tree of all, 6 to 8 levels with 613 cells.
Counted with the clock gates, its sinks sit at seven levels (1,679
ungated and 1,410 gated) or eight (1,330 ungated and 4,054 gated), so no
group of sinks is padded apart from the rest any more.

Run 23 tried the tree builder's settings on the placement of run 22, to
find one that removes the deep trunk. The table gives the tree builder's
own figures before legalization.

==============================  =======  ========  ==============  =========
Setting                         Cells    Levels    Latency (ns)    Skew (ps)
==============================  =======  ========  ==============  =========
As run 22 (64 sinks a leaf)     938      9-11      3.42-3.77       347
48 sinks a leaf                 507      8-10      3.12-3.43       309
32 sinks a leaf                 635      7-10      3.14-3.47       329
24 sinks a leaf                 666      9-11      3.29-3.58       294
Clusters within 60 um           1,384    9-10      3.32-3.60       273
400 um between tree cells       932      14-17     5.20-5.50       297
Non-default rule on all levels  938      9-11      3.42-3.77       347
Skew limit 0.12 ns              938      9-11      3.42-3.77       347
Tree repair after building      938      9-11      3.42-3.77       347
==============================  =======  ========  ==============  =========

No setting moved the result in one direction. Leaf size changes the
trunk the builder picks, not the reason for it, so none was kept. A trunk
built per macro column and band, ahead of the tree builder, would make
the depth independent of that choice. It was not tried, so the depth of
a future run can again differ from run 25's by two levels.

6 Sign-off
==========

The whole sign-off command ran on the final layout of each configuration,
with ``--record``, so ``runs/signoff.csv`` holds their figures. The table
gives the main figures against run 19 and its ECO. Timing and power on
SRAM paths are estimates.

=================================  ===========  ===========  ===========  ===========
Figure                             Run 19       Run 25       Run 20 ECO   Run 26 ECO
=================================  ===========  ===========  ===========  ===========
Verdict                            PASS         PASS         PASS         PASS
Setup slack, ss_100C_1v60 (ns)     +0.579       +0.520       +0.409       +0.395
Hold slack, ff_n40C_1v95 (ns)      +0.104       +0.128       +0.111       +0.134
Clock skew, core_clk (ns)          0.422        0.328        n/m          0.368
Placed standard cells              33,195       24,807       n/m          24,850
Standard-cell area (um2)           456,859      387,399      456,998      387,756
Power on the workload (mW)         103.8        100.8        104.5        101.5
IR drop per rail                   0.076%       0.076%       n/m          0.076%
DRC, LVS                           0, pass      0, pass      0, pass      0, pass
=================================  ===========  ===========  ===========  ===========

The kit-update ECO of run 26 swapped the 5 ``dlygate4sd1`` hold buffers
of run 25 and resized 37 cells for the updated wire capacitance. Its
acceptance check found no banned cell left, no macro or pin moved and 80
of 24,807 standard cells changed (0.32%). The block's own checks (scan
shift, four-state reset of the netlist, clock tree, floorplan and pins)
pass on both layouts, and both sets of hand-off views pass the views
check.

The setup slack of run 25 is 0.059 ns below run 19's. Run 19's worst path
ran within the association's eight-lane minimum
(``u_assoc.stage2_key[7][1]`` to ``u_assoc.stage3_address[3]``), and run
25's runs from an engine's node word register to the score sum
(``u_ensemble.u_engine[5].u_walk.node_word[0]`` to
``u_ensemble.pair_sum[2][14]``). Neither passes through an SRAM.
