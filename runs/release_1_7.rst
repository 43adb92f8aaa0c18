..  ----------------------------------------------------------------------
..  release_1_7.rst
..  Derivative with a 1,024-event delay line (run 37)
..  ----------------------------------------------------------------------

=================================================
Derivative with a 1,024-event delay line (run 37)
=================================================

Release 1.7 adds ``dfc_deep``, the low-power revision with its delay line
doubled to 1,024 entries in four SRAMs, in an outline of its own derived
at 45% on the updated kit (dfc specification, section 14). Every figure on
an SRAM path, and the power, rests on the SRAMs' typical-only views and
the stated 5 mW of each macro, and is an estimate.

1 Runs
======

Every run is built by the derivative's flow at 8 threads (``make deep``).
Trial 37a is the first layout of the draft RTL, and trials 37b to 37f
change the RTL and floorplan after the plan's review, each judged at the
route stage's global routing before detailed routing.

====  ====================================================  ==============
Run   What                                                  Reached
====  ====================================================  ==============
37a   Draft RTL, even channels of 115.6 um, the             trial sign-off,
      association's region over the whole middle band       crossings failed
37b   Registered write selects, bank reset copies, the      clock tree
      bypass cell; channels 80/126.6/164.6/126.6/80 um,
      the region centred on the bank seam
37c   Placement density 0.50                                clock tree
37d   The region sized at the placement density             clock tree
37e   Pin strips under the lower macros                     clock tree
37f   A 150 um corridor between the delay and node          sign-off,
      columns' lower macros (the committed floorplan),      SIGNOFF PASS,
      skew limit 0.20 ns                                    superseded
37    The same placement with the clock plan's 0.30 ns      sign-off
      skew limit
====  ====================================================  ==============

The table gives the flow's figures of each stage, at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold. The groute rows give the tracks over
capacity of the route stage's global routing, which keeps 20% of every
layer back; for trials 37b to 37e it was run on the clock-tree stage's
database alone, to judge the floorplan before any detailed routing.

===  ==========  =======  =====  ========  =============================================
Run  Stage       Setup    Hold   Overflow  Note
===  ==========  =======  =====  ========  =============================================
37a  place       +0.281   0.167  n/m       reset to a chip select +0.386 ns
37a  cts         +0.430   0.100  n/m
37a  groute      n/m      n/m    782       407 in the bank 1 to centre channel
37a  final       +0.734   0.106  n/m       12-15 levels, 4.95-5.40 ns at ss
37b  place       +0.690   n/m    n/m       gate enables +2.184 ns after a 1.0 ns lead
37b  cts         +0.236   0.100  n/m
37b  groute      n/m      n/m    27        under the centre column's lower macro
37c  cts         +0.282   0.100  n/m
37c  groute      n/m      n/m    14        the same corner, and bank 1's pin edge
37d  cts         +0.419   0.100  n/m
37d  groute      n/m      n/m    14        bank 1's pin edge cleared
37e  cts         +0.284   0.101  n/m
37e  groute      n/m      n/m    8         both ends of a 66 um corridor
37f  place       +0.666   0.166  n/m       gate enables +1.957 ns after a 1.0 ns lead
37f  cts         +0.490   0.102  n/m       689 tree buffers
37f  groute      n/m      n/m    1         one gcell edge under the centre column
37f  final       +0.562   0.097  n/m       0 router violations
37f  sign-off    +0.656   0.084  n/m       SIGNOFF PASS, 30 checks, 92.434 mW
37   cts         +0.348   0.100  n/m       1,001 tree buffers
37   groute      n/m      n/m    3         three gcell edges
37   final       +0.438   0.101  n/m       0 router violations
37   sign-off    +0.554   0.099  n/m       SIGNOFF PASS, 30 checks, 92.021 mW
===  ==========  =======  =====  ========  =============================================

2 Outline
=========

The outline is derived from the derivative's synthesis at 45% as the
block's is (specification, section 14.2): 353,533 um2 of cells with scan
flops, 25% growth at placement and 2,751,559 um2 of macros ask for a core
of 7,260,953 um2, and the die is 3350.64 x 2233.76 um, 7,484,526 um2,
35,474 um2 under the goal. The floorplan script fails when the derived die
exceeds the goal. Placement measures 44.7% in trial 37a and 44.5% in
the sign-off of run 37.

3 Floorplan at placement and global routing
===========================================

Trial 37a shared the core's width evenly among five channels of 115.6 um
and put the association in a region over the whole middle band of both
delay columns. Its placement met timing (+0.281 ns) and its placement's
global routing, which keeps no tracks back, had no overflow, but the
route stage's global routing was 782 tracks short. The congestion report
puts 407 of them on vertical edges of the channel between bank 1 and the
centre node column at y 1,200 to 1,500 um, where ``u_bank[1].u_delay_int``
and ``u_node[0]`` face each other (308 tracks asked for, 272 available at
its narrowest row), and most of the rest on horizontal edges of the middle
band at the bank seam.

::

    ('bank1-centre', 'Vertical', 'macro rows')    303 gcells, 407 tracks
    ('bank1', 'Horizontal', 'macro rows')         175 gcells, 231 tracks
    ('bank0', 'Horizontal', 'macro rows')          92 gcells, 106 tracks

Each later trial changed what the previous one's congestion report
pointed at, and each was judged at the route stage's global routing:

- 37b: edge channels of 80 um and inner channels weighted 1.0, 1.3 and
  1.0 by their demand (126.6, 164.6, 126.6 um), and the association in a
  region 809.7 um wide centred on the bank seam, which the review also
  asked for (design review, DD-1 and DD-4). 27 tracks short, on horizontal
  edges below the centre column's lower macro, where the ensemble's logic
  gathers.
- 37c: placement density 0.50 instead of 0.60; the south band is 3.4%
  full, so the cells spread at little cost. 14 tracks short.
- 37d: the region sized at the placement density, because its cells
  cannot leave it. 14 tracks short, bank 1's pin edge cleared.
- 37e: 15 um soft blockage strips under the lower macros' port 0 edges.
  8 tracks short, at both ends of the 66 um corridor between bank 1's
  payload macro and ``u_node[0]``, through which the association's nets
  reach the ensemble and the feature unit.
- 37f: the delay columns' lower macros at least 150 um below the node
  columns' lower macros, which makes that corridor 150 um high. 1 track
  short on one gcell edge, and detailed routing finished with no
  violation.

Run 37 keeps 37f's placement and changes only the clock tree's skew limit.
Its route stage's global routing was 3 tracks short on three gcell
edges, and detailed routing finished with no violation. Detailed routing
of 37f and 37 was started with 1 and 3 tracks short, not with none.

4 Clock plan
============

Run 36's tree is 2 to 3 levels and 0.75 ns deeper than the frozen RTL's in
the same flow. The cause, found from its clock depth report and from
trials at the clock-tree stage on copies of its placement, is padding:
each SRAM port gate needs its clock 0.30 to 0.37 ns ahead of the
registers' mean, and under the 0.20 ns skew limit the builder pads every
other branch with buffers that drive a single load within a few microns
(run 36: a median of 3 on a pin's path, 0.74 ns; trial 36a: 1, 0.37 ns).
Removing the gates on run 36's placement gives 7 to 10 levels, declaring
the lead on the SRAM pins without gates gives the depth back, and a limit
of 0.30 ns removes the padding on every placement tried (specification,
section 14.6).

The aim for ``core_clk`` is at most 11 buffer levels and a latest clock
pin at 4.50, 2.60 and 1.70 ns at ss, tt and ff. The own clock tree check
reports it:

::

    trial 37f (0.20 ns)
    clock aim: ss_100C_1v60 core_clk levels 8-12 against at most 11, insertion 3.919-4.304 ns against at most 4.50 ns, worst clock slew 0.438 ns against 0.5 ns
    FAIL ss_100C_1v60: the deepest clock pin of core_clk lies at buffer level 12, over its aim of 11
    run 37 (0.30 ns)
    clock aim: ss_100C_1v60 core_clk levels 8-11 against at most 11, insertion 3.811-4.151 ns against at most 4.50 ns, worst clock slew 0.427 ns against 0.5 ns
    clock aim: tt_025C_1v80 core_clk levels 8-11 against at most 11, insertion 2.195-2.400 ns against at most 2.60 ns, worst clock slew 0.279 ns against 0.5 ns
    clock aim: ff_n40C_1v95 core_clk levels 8-11 against at most 11, insertion 1.409-1.509 ns against at most 1.70 ns, worst clock slew 0.184 ns against 0.5 ns

Run 37 meets the aim at every corner. On this placement the builder made
1,001 tree buffers at 0.30 ns against 689 at 0.20 ns, with 39 and 38 of
them driving a single load, so the extra buffers are not padding. They are
leaves, by the builder's own report at the clock-tree stage:

::

    0.20 ns   Leaf buffers 510   Path depth 9 - 12   Latency 3700.7 - 3955.4 ps, skew 254.7 ps
              fanout 12:21, 13:22, 14:28, 15:38, 16:39, 17:30, 18:33, 19:37, 20:30 ...
    0.30 ns   Leaf buffers 802   Path depth 9 - 11   Latency 3544.1 - 3893.2 ps, skew 349.1 ps
              fanout 5:64, 6:102, 7:145, 8:73 ...

The smaller leaves draw less: the sign-off's clock network power is
10.02 mW against trial 37f's 10.44 mW. Why the builder splits its leaves
at the wider limit was not traced further.

5 Review and trial sign-off
===========================

The plan, the draft RTL and trial 37a were read against the requirements
before the RTL and floorplan were settled; the findings and their fixes are
in the design review, section 2.5 (DD-1 to DD-9). Trial 37a's sign-off run
then failed one check:

::

    FAIL  crossings    4 of 5 items passed
            fail reset/core_rst_n: core_rst_n reaches u_egress.u_fifo.u_gate1.u_cell.GATE, which is no flip-flop, report_rst_n reaches u_egress.u_fifo.u_gate0.u_cell.GATE, which is no flip-flop

Synthesis had folded the reset synchronizers' scan bypass into the FIFO
gates' enables (DD-10). The bypass became a library multiplexer instance,
and trial 37f's sign-off passed every check. Its mutant check caught 28 of
30 and 18 of 20; the four survivors each got an own bench that fails on
them (``make check-deep-mutants``), and the sign-off bench took
``full_line/backlog`` in place of the block's ``backlog`` (specification,
section 14.8).

6 Sign-off of run 37
====================

``signoff run signoff/dfc_deep.toml --record`` on run 37 (DEF 1469a253)
gave SIGNOFF PASS with every check passed and the outline goal met:

::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  crossings    5 of 5 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS dfc_deep: 30 passed; not applicable: frozen, rebuilt, levels, record

The table gives its main figures beside trial 37f's, the same placement
with the 0.20 ns skew limit.

=================================  ==============  ==============
Figure                             Trial 37f       Run 37
=================================  ==============  ==============
Setup slack, ss_100C_1v60          +0.656 ns       +0.554 ns
Hold slack, ff_n40C_1v95           +0.084 ns       +0.099 ns
Power on the workload              92.434 mW       92.021 mW
Clock network power                10.44 mW        10.02 mW
Tree buffers, core_clk             689             1,001
Clock levels, core_clk             8-12            8-11
Skew, core_clk, sign-off           0.394 ns        0.318 ns
Placed standard cells              25,664          26,066
Mutants caught                     28/30, 18/20    29/30, 19/20
=================================  ==============  ==============

The die is 7,484,526 um2 (goal 7,520,000), the bench runs 8.0 cycles a
pair, coverage is 99.7% of lines and 99.6% of branches, IR 0.067%, and
DRC, router and LVS are clean. The two surviving mutants (10 and 107) are
caught by ``make check-deep-mutants``. The own checks pass on run 37
(``make deep-own-checks``): the placement goal (+0.666 ns), the gate
enables at placement (+1.957 ns after the 1.0 ns lead), floorplan and
pins with 44.7% utilization, scan through 9 chains, four-state reset,
the clock tree against its aim at every corner, no banned cell,
equivalence of the final netlist with the derivative's RTL (EQUIVALENT),
the long lock-step run (6 seeds of 4,000,000 cycles), the duty bench, the
case bench on the RTL and the final netlist, the capacity bench and the
mutant check. Every SRAM clock pin lies in its window at every corner
(``make deep-sram-windows``, specification section 14.7). The views are
written and pass the views check.

The six released DEFs were rebuilt byte for byte after the shared script
changes of this release (the gate squares moved to a script of their own,
and the block's clock script taking a configuration's skew limit):
5ff845bf, 7af1c61e, 6ffd3e33, 08a50885, 0913e428 and 7934c3bc.

7 Not checked
=============

- Every SRAM figure, the power and the windows rest on the typical-only
  SRAM views and are estimates; IR takes the met5 pins as ideal sources.
- Detailed routing of trial 37f and run 37 started with 1 and 3 tracks
  short at the route stage's global routing.
- Why the builder splits its leaves at the 0.30 ns limit (802 leaf
  buffers against 510 at 0.20 ns on the same placement) was not traced.
- Mutants 10 (the report reset's bypass stuck on) and 107 (the release
  inhibit behind a time mark) survive the sign-off bench and are caught by
  the derivative's own benches only.
- The locked testbench takes five of the derivative's cases only as
  misses; they run in the case bench, on the RTL and the final netlist.
