..  ----------------------------------------------------------------------
..  README.rst
..  Implementation runs of dfc
..  ----------------------------------------------------------------------

=======================
dfc implementation runs
=======================

Each row is one run of the flow on the whole design. Slacks are from the
placement estimate with ideal clocks (setup at ss_100C_1v60, hold at
ff_n40C_1v95), with scan flops, clock gates, derates and uncertainty in.
Every SRAM timing figure rests on the typical-only SRAM views and is an
estimate. Overflow is that of a global route after placement, the DRC
count is the router's and is empty until detailed routing runs, and the
area is the standard-cell area without taps, with the utilization of
cells, taps and macros over the core. The records named in the last
column give the reasons and the reports.

1 Runs
======

The table lists the runs in order.

===  ==========  =======  =======  =====  ========  =====  ===================  ===========================
Run  Stage       WNS ns   TNS ns   Hold   Overflow  DRC    Area um2 (util)      Record
===  ==========  =======  =======  =====  ========  =====  ===================  ===========================
1    synthesis   n/m      n/m      n/m    n/r       n/r    290,846              `synthesis_size.rst`_
2    place       +0.105   0.000    0.166  n/m       n/r    n/m (46.5%)          `placement.rst`_
3    place       -0.494   -0.494   0.166  n/m       n/r    n/m (46.5%)          `placement.rst`_
4    place       +1.301   0.000    0.166  n/m       n/r    n/m (46.5%)          `placement.rst`_
5    place       +0.793   0.000    0.166  0         n/r    427,508 (46.2%)      `placement.rst`_
6    place       +0.849   0.000    0.166  0         n/r    429,129 (46.3%)      `placement.rst`_
7    place       +0.666   0.000    0.166  0         n/r    430,986 (45.1%)      `floorplan_outline.rst`_
8    place       -1.945   -5.804   0.166  n/m       n/r    n/m (45.1%)          `placement.rst`_
9    place       +0.693   0.000    0.166  0         n/r    429,643 (45.1%)      `placement.rst`_
10   cts         +0.503   0.000    0.099  n/m       n/r    n/m (45%)            `clock_and_route.rst`_
11   place       +0.743   0.000    0.166  0         n/r    n/m (45.1%)          `clock_and_route.rst`_
12   cts         +0.633   0.000    0.102  n/m       n/r    n/m (45%)            `clock_and_route.rst`_
13   route       +0.393   0.000    0.109  41        0      n/m (45%)            `clock_and_route.rst`_
14   place       +0.948   0.000    0.166  0         n/r    n/m (45.3%)          `clock_and_route.rst`_
14   cts         +0.709   0.000    0.100  n/m       n/r    447,149 (45.3%)      `clock_and_route.rst`_
14   route       +0.419   0.000    0.114  8         0      n/m (45.4%)          `clock_and_route.rst`_
14   final       +0.388   0.000    0.107  8         0      452,697 (45.4%)      `clock_and_route.rst`_
15   place       +0.948   0.000    0.166  0         n/r    n/m (45.1%)          `clock_and_route.rst`_
15   cts         +0.516   0.000    0.100  n/m       n/r    438,235 (45.1%)      `clock_and_route.rst`_
15   route       +0.259   0.000    0.110  15        0      n/m (45.2%)          `clock_and_route.rst`_
15   final       +0.187   0.000    0.099  15        0      440,968 (45.2%)      `clock_and_route.rst`_
16   place       +0.695   0.000    0.166  n/m       n/r    n/m (45.1%)          `clock_and_route.rst`_
16   cts         +0.705   0.000    0.100  n/m       n/r    441,176 (45.2%)      `clock_and_route.rst`_
16   route       +0.470   0.000    0.118  16        0      n/m (45.2%)          `clock_and_route.rst`_
16   final       +0.497   0.000    0.117  16        0      443,828 (45.2%)      `clock_and_route.rst`_
16   sign-off    +0.620   0.000    0.117  16        0      443,828 (45.2%)      `signoff_runs.rst`_
17   final       +0.659   0.000    0.100  n/m       0      n/m (45%)            `signoff_runs.rst`_
18   final       +0.430   0.000    0.108  n/m       0      n/m (45%)            `signoff_runs.rst`_
19   final       +0.397   0.000    0.107  13        0      n/m (45%)            `signoff_runs.rst`_
19   sign-off    +0.579   0.000    0.104  13        0      456,859 (45.4%)      `signoff_runs.rst`_
20   ECO         +0.409   0.000    0.111  n/m       0      456,998 (45.4%)      `signoff_runs.rst`_
21   place       +0.527   0.000    0.166  n/m       n/r    n/m (44%)            `closure.rst`_
21   final       +0.966   0.000    0.101  24        0      n/m (44%)            `closure.rst`_
21   sign-off    +1.019   0.000    0.109  24        0      388,372 (44.3%)      `closure.rst`_
22   place       +0.570   0.000    0.166  n/m       n/r    n/m (44%)            `closure.rst`_
22   final       +0.804   0.000    0.107  16        0      n/m (44%)            `closure.rst`_
22   sign-off    +0.856   0.000    0.103  16        0      389,606 (44.3%)      `closure.rst`_
23   cts         n/m      n/m      n/m    n/m       n/r    n/m                  `closure.rst`_
24   ECO         +0.725   0.000    0.105  n/m       0      n/m (44%)            `closure.rst`_
25   place       +0.442   0.000    0.169  n/m       n/r    n/m (44%)            `closure.rst`_
25   cts         +0.424   0.000    0.101  n/m       n/r    n/m (44%)            `closure.rst`_
25   final       +0.383   0.000    0.133  10        0      n/m (44%)            `closure.rst`_
25   sign-off    +0.520   0.000    0.128  10        0      387,399 (44.2%)      `closure.rst`_
26   ECO         +0.395   0.000    0.134  n/m       0      387,756 (44.2%)      `closure.rst`_
27   cts         n/m      n/m      n/m    n/m       n/r    n/m                  `release_1_1.rst`_
28   place       +0.442   0.000    0.166  n/m       n/r    n/m (44%)            `release_1_1.rst`_
28   cts         +0.424   0.000    0.100  n/m       n/r    n/m (44%)            `release_1_1.rst`_
28   final       +0.383   0.000    0.070  10        0      n/m (44%)            `release_1_1.rst`_
28   sign-off    +0.519   0.000    0.058  10        0      384,865 (44.2%)      `release_1_1.rst`_
29   ECO         +0.392   0.000    0.059  n/m       0      385,222 (44.2%)      `release_1_1.rst`_
30   cts         n/m      n/m      n/m    n/m       n/m    n/m                  `release_1_2.rst`_
30   place       +0.442   0.000    0.166  n/m       n/r    n/m (44%)            `release_1_2.rst`_
30   cts         +0.341   0.000    0.100  n/m       n/r    n/m (44%)            `release_1_2.rst`_
30   final       +0.393   0.000    0.091  10        0      n/m (44%)            `release_1_2.rst`_
30   sign-off    +0.460   0.000    0.071  10        0      386,341 (44.2%)      `release_1_2.rst`_
31   ECO         +0.371   0.000    0.066  n/m       0      386,504 (44.2%)      `release_1_2.rst`_
32a  final       +0.440   0.000    0.087  780       0      n/m (n/m)            `release_1_3.rst`_
32b  final       +0.357   0.000    0.113  2,680     0      n/m (n/m)            `release_1_3.rst`_
32c  place       +0.547   0.000    n/m    n/m       n/r    n/m (n/m)            `release_1_3.rst`_
32d  place       +0.724   0.000    n/m    n/m       n/r    n/m (n/m)            `release_1_3.rst`_
32e  place       +0.488   0.000    n/m    n/m       n/r    n/m (n/m)            `release_1_3.rst`_
32f  sign-off    +0.665   0.000    0.062  661       0      396,827 (64%)        `release_1_3.rst`_
32w  final       +0.117   0.000    0.095  2,356     0      n/m (n/m)            `release_1_3.rst`_
32   place       +0.613   0.000    n/m    0         n/r    380,006 (63.5%)      `release_1_3.rst`_
32   final       +0.563   0.000    0.115  492       0      n/m (64%)            `release_1_3.rst`_
32   sign-off    +0.760   0.000    0.097  492       0      400,455 (64.1%)      `release_1_3.rst`_
33a  final       +0.416   0.000    0.099  n/m       0      n/m (64%)            `release_1_4.rst`_
33a  sign-off    +0.514   0.000    0.073  n/m       0      405,644 (64.3%)      `release_1_4.rst`_
33b  final       +0.302   0.000    0.090  n/m       0      n/m (64%)            `release_1_4.rst`_
33c  final       +0.449   0.000    0.071  n/m       0      n/m (64%)            `release_1_4.rst`_
33   final       +0.403   0.000    0.111  n/m       0      n/m (64%)            `release_1_4.rst`_
33   sign-off    +0.426   0.000    0.102  n/m       0      402,853 (64.2%)      `release_1_4.rst`_
34   ECO         +0.426   0.000    0.101  n/m       0      402,853 (64.2%)      `release_1_4.rst`_
35   place       +0.408   0.000    0.130  n/m       n/r    n/m (44.1%)          `release_1_5.rst`_
35   cts         +0.372   0.000    0.101  n/m       n/r    n/m (44%)            `release_1_5.rst`_
35   final       +0.241   0.000    0.121  16        0      n/m (44%)            `release_1_5.rst`_
35   sign-off    +0.438   0.000    0.105  16        0      391,325 (44.3%)      `release_1_5.rst`_
35a  final       +0.627   0.000    0.102  n/m       0      n/m (44%)            `release_1_5.rst`_
36b  place       +0.709   0.000    0.167  n/m       n/r    n/m (44%)            `release_1_6.rst`_
36b  final       +0.669   0.000    0.110  n/m       0      n/m (44%)            `release_1_6.rst`_
36b  sign-off    +0.771   0.000    0.087  n/m       0      394,789 (44.4%)      `release_1_6.rst`_
36c  final       +0.901   0.000    0.099  n/m       0      n/m (44%)            `release_1_6.rst`_
36   place       +0.804   0.000    0.167  n/m       n/r    n/m (44.1%)          `release_1_6.rst`_
36   cts         +0.502   0.000    0.100  n/m       n/r    n/m (44%)            `release_1_6.rst`_
36   final       +0.596   0.000    0.114  8         0      n/m (44%)            `release_1_6.rst`_
36   sign-off    +0.670   0.000    0.114  8         0      395,562 (44.4%)      `release_1_6.rst`_
37a  place       +0.281   0.000    0.167  n/m       n/r    n/m (44.7%)          `release_1_7.rst`_
37a  final       +0.734   0.000    0.106  782       0      n/m (45%)            `release_1_7.rst`_
37b  cts         +0.236   0.000    0.100  27        n/r    n/m (45%)            `release_1_7.rst`_
37c  cts         +0.282   0.000    0.100  14        n/r    n/m (45%)            `release_1_7.rst`_
37d  cts         +0.419   0.000    0.100  14        n/r    n/m (45%)            `release_1_7.rst`_
37e  cts         +0.284   0.000    0.101  8         n/r    n/m (45%)            `release_1_7.rst`_
37f  place       +0.666   0.000    0.166  n/m       n/r    n/m (44.7%)          `release_1_7.rst`_
37f  final       +0.562   0.000    0.097  1         0      n/m (45%)            `release_1_7.rst`_
37f  sign-off    +0.656   0.000    0.084  1         0      401,018 (44.5%)      `release_1_7.rst`_
37   cts         +0.348   0.000    0.100  n/m       n/r    n/m (44%)            `release_1_7.rst`_
37   final       +0.438   0.000    0.101  3         0      n/m (45%)            `release_1_7.rst`_
37   sign-off    +0.554   0.000    0.099  3         0      400,454 (44.5%)      `release_1_7.rst`_
38   final       +0.634   0.000    0.110  15        0      n/m (44%)            `release_1_8.rst`_
38   sign-off    +0.663   0.000    0.103  15        0      387,997 (44.3%)      `release_1_8.rst`_
39   ECO         +0.587   0.000    0.095  n/m       0      388,230 (44.3%)      `release_1_8.rst`_
40   final       +0.451   0.000    0.102  1,001     0      n/m (64%)            `release_1_8.rst`_
40   sign-off    +0.570   0.000    0.090  1,001     0      409,087 (64.3%)      `release_1_8.rst`_
41   ECO         +0.426   0.000    0.101  n/m       0      402,853 (64.2%)      `release_1_8.rst`_
42   final       +0.753   0.000    0.104  14        0      n/m (44%)            `release_1_8.rst`_
42   sign-off    +0.804   0.000    0.072  14        0      397,882 (44.4%)      `release_1_8.rst`_
43   final       +0.511   0.000    0.117  32        0      n/m (44%)            `release_1_8.rst`_
43   sign-off    +0.541   0.000    0.106  32        0      394,597 (44.4%)      `release_1_8.rst`_
44   final       +0.722   0.000    0.107  4         0      n/m (45%)            `release_1_8.rst`_
44   sign-off    +0.811   0.000    0.092  4         0      402,153 (44.5%)      `release_1_8.rst`_
===  ==========  =======  =======  =====  ========  =====  ===================  ===========================

In the table, n/m is a figure that the run did not measure and n/r a
step that the run did not reach. Every run uses ENGINES = 10. From run 10
the hold figure is that of the built clock tree, and the route and final
rows time the global routes and the extracted wires. Runs 14 to 16 are
passes of the flow from synthesis to GDS, listed by stage, each on the
RTL of its time. From run 21 the final and sign-off rows time the wires
extracted with the sign-off rules, and the hold column of a place row is
that of ideal clocks. Run 23 tried clock tree settings on the placement of
run 22 and kept none, and runs 21, 22 and 24 were not kept (see the
closure record). Runs 25 and 26 are the layouts of release 1.0. Run 27
tried a clock structure by region and kept none of its versions (see the
record of release 1.1). Runs 28 and 29 are the layouts of release 1.1.
The first row of run 30 stands for its 20 trials of the clock plan, each
taken to a routed layout from a saved placement (see the record of
release 1.2). Run 30 is the final layout and run 31 its ECO, and the rows
of runs 26, 29 and 31 give their sign-off figures on the updated kit.
Run 32 and its trials 32a to 32w are the compact derivative
``dfc_compact`` on the updated kit; their overflow column gives the
tracks over capacity of the routing stage's global route, which keeps 20%
of every layer back (none of them left an edge short of tracks but 32w,
with 61).
Run 35 is the 90 MHz grade ``dfc_fast`` at 11.111 ns, whose slacks are
timed against that period, and trial 35a the same flow at 12.5 ns.
Run 36 is the low-power revision ``dfc_lp``, trials 36b and 36c its
drafts, and trial 36a (the frozen RTL in its flow, the power baseline) is
given in the record of release 1.6, as its only figure is the power.
Run 37 is the 1,024-event derivative ``dfc_deep`` and trials 37a to 37f its
drafts; from trial 37a their overflow is that of the route stage's global
routing, which keeps 20% of every layer back, run on the clock-tree
stage's database for trials 37b to 37e.
Runs 38 to 44 are the seven configurations on the egress of release 1.8:
38 the block, 39 its kit-update ECO, 40 the compact derivative, 41
revision 2 with the read rule as a metal-only ECO on run 33, 42 the 90 MHz
grade, 43 the low-power revision and 44 the 1,024-event derivative. Their
overflow is that of the route stage's global routing, none with an edge
short of tracks.

.. _synthesis_size.rst: synthesis_size.rst
.. _placement.rst: placement.rst
.. _floorplan_outline.rst: floorplan_outline.rst
.. _signoff_runs.rst: signoff_runs.rst
.. _closure.rst: closure.rst
.. _clock_and_route.rst: clock_and_route.rst
.. _release_1_1.rst: release_1_1.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
.. _release_1_5.rst: release_1_5.rst
.. _release_1_6.rst: release_1_6.rst
.. _release_1_7.rst: release_1_7.rst
.. _release_1_8.rst: release_1_8.rst
