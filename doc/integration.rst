..  ----------------------------------------------------------------------
..  integration.rst
..  Pins, clocks, timing, power and views for chip integration
..  ----------------------------------------------------------------------

=========================
dfc integration notes
=========================

1 Block
=======

The dfc block is delivered as one hard macro on sky130hd. It sits beside
the detector front end, which drives both event streams into its south edge,
and the result link leaves from the same edge. The internal design is given
in the dfc specification and the behaviour at the ports in the dfc interface
specification. The RTL is frozen at commit f60430b with ``ENGINES`` = 10,
and the outline is frozen with it. The block's layouts are built from the
RTL of commit 60f5f00, which differs from it only in the result link's
read rule in the egress.

The final layout is run 38, built by the flow of commit 60f5f00 from
synthesis to GDS. The final ECO database is run 39, the kit-update ECO on
run 38. Both keep the outline, the pins and the macro positions of the
earlier layouts of runs 19 and 25. The compact derivative ``dfc_compact``
is run 40 (section 8). Revision 2 of the function is a metal-only ECO, run
41 (section 9), made on run 33, a layout of the derivative whose egress is
that of ``eco/rev2/base/dfc_egress.sv``, and the ECO brings it to the
block's read rule. The 90 MHz grade is run 42 (section 12), the low-power
revision run 43 (section 13), and the 1,024-event derivative
``dfc_deep``, in an outline of its own, run 44 (section 14).

The table gives the physical figures of run 38 that the chip floorplan
needs. Area and utilization are those of its sign-off run.

===========================  ================================================
Item                         Value
===========================  ================================================
Outline                      3:2 rectangle, long edge south
Die                          3040.14 x 2026.76 um (6,161,634 um2)
Core                         (20.24, 21.76) to (3019.90, 2004.64) um
Signal layers used           met1 to met4
Power layers                 met4 and met5
Supply pins                  VDD and VSS, met5
Functional pins              170, south edge, met2
Scan and test pins           20, west edge, met3
SRAM macros inside           8
Standard cells               19,478 after synthesis, 24,542 placed
                             (without fill and tap cells)
Flip-flops                   8,565
Clock gates                  45
Standard-cell area           387,997 um2, 44.3% utilization
===========================  ================================================

The block uses met1 to met4 for its own signals and met4 and met5 for its
grid, and met5 over the block carries its supply straps, so the chip routes
no signal across the block. The outline is derived in the dfc specification,
section 6.1.

2 Pins
======

2.1 South edge
--------------

The functional pins stand on the south edge in the front end's pin order,
from west to east. Every bus runs from bit 0 upward, with the data bits of
each stream ahead of its valid and ready. Each pin is a met2 shape 0.14 um
wide and 0.49 um deep at the die edge. Within a group the pins are 4.6 um
apart, and the clocks and resets 13.8 um. The table gives the order,
numbered from the west end, with the distance of each pin's centre from the
west edge of the die in the LEF view of run 38.

===========  ===========================================  =======  ======================
Position     Pin                                          Count    x (um)
===========  ===========================================  =======  ======================
1 to 64      ``oblique_data[0]`` to ``oblique_data[63]``  64       257.37 to 547.17
65           ``oblique_valid``                            1        551.77
66           ``oblique_ready``                            1        556.37
67 to 130    ``normal_data[0]`` to ``normal_data[63]``    64       560.97 to 850.77
131          ``normal_valid``                             1        855.37
132          ``normal_ready``                             1        859.97
133          ``core_clk``                                 1        1499.37
134          ``core_rst_n``                               1        1513.17
135          ``report_rst_n``                             1        1526.97
136          ``report_clk``                               1        1540.77
137 to 168   ``result_data[0]`` to ``result_data[31]``    32       2704.11 to 2846.71
169          ``result_valid``                             1        2851.31
170          ``result_ready``                             1        2855.91
===========  ===========================================  =======  ======================

The stream pins start below the west macro column, which holds the delay
line. The clocks and resets stand near the middle of the edge, between the
front-end streams and the result link, so each clock tree starts next to the
pins of its own domain. The result link stands below the FIFO in the
south-east corner.

2.2 West edge
-------------

The scan and test pins stand on the west edge. Each is a met3 shape 0.8 um
deep and 0.3 um wide at the die edge, 13.6 um apart. The table gives them
from south to north, with the height of each pin's centre above the south
edge of the die.

===========  ====================================  ==============================
Position     Pin                                   y (um)
===========  ====================================  ==============================
1            ``scan_en``                           883.66
2            ``test_mode``                         897.26
3 to 19      ``scan_in[k]``, k = 0 to 8            910.86 + 27.2 k
4 to 20      ``scan_out[k]``, k = 0 to 8           924.46 + 27.2 k
===========  ====================================  ==============================

Each chain's input and output stand next to each other, ``scan_in[k]`` at
position 3 + 2k and ``scan_out[k]`` at 4 + 2k.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The table gives the clocks at the boundary.

==============  ==========  =================  ===================================
Clock           func        shift              Relation
==============  ==========  =================  ===================================
``core_clk``    80 MHz      20 MHz             Clocks the front-end streams
``report_clk``  50 MHz      20 MHz             Asynchronous to ``core_clk``,
                                               clocks the result link
==============  ==========  =================  ===================================

Each clock tree is built inside the block from its pin. The block's
insertion delay is part of the arcs of its Liberty views, and the chip's
tree must balance the block's clock pins with the front end's registers and
the result link's receiver on that basis. The only crossing between the
clocks is inside the block.

The table gives the insertion delay from each clock pin to the registers
in run 38, from the block's clock tree check on the final extraction. The
tree is the tree builder's, with a routing rule of twice the width and
spacing on its upper levels (dfc specification, section 4.4).

==============  ==============  ========  ================  ==========  ==========
Clock           Corner          Sinks     Insertion (ns)    Mean (ns)   Skew (ns)
==============  ==============  ========  ================  ==========  ==========
``core_clk``    ss_100C_1v60    8,473     4.123 to 4.429    4.243       0.306
``core_clk``    ff_n40C_1v95    8,473     1.491 to 1.621                0.130
``report_clk``  ss_100C_1v60    108       1.502 to 1.544    1.540       0.042
==============  ==============  ========  ================  ==========  ==========

The ``core_clk`` tree has 7 to 10 buffer levels, or 8 to 10 with the clock
gates, and 784 cells. The ``report_clk`` tree has 4 levels and 14 cells.
The port budgets of section 4 count from the mean latency, which the
hand-off SDCs give as a reference pin (section 7.3).

3.2 Resets
----------

Both resets are active low and may be asserted and released at any time.
Each is synchronized inside the block on both clocks, on assertion as well
as release, so the chip needs no reset synchronizer of its own for them.
Either reset may be used alone.

A reset pulse must be at least 160 ns long, which is eight ``report_clk``
cycles (dfc interface specification, section 7.2). The length covers 60 ns
for the synchronizers to assert on the slower clock, the time both FIFO
sides must spend in reset together, and a margin. Both clocks must run
while a reset is asserted, because the synchronizers and the clears act
only on clock edges. A transfer may be presented in the first cycle after a
reset ends, and it is transferred at the latest at the fifth rising edge
of the port's clock after the reset ends.

3.3 Modes and scan
------------------

The block has two modes, which the table gives.

=========  ============  ============  =========  ===========  =======================
Mode       core_clk      report_clk    scan_en    test_mode    Use
=========  ============  ============  =========  ===========  =======================
func       80 MHz        50 MHz        0          0            Operation, at-speed
                                                               capture
shift      20 MHz        20 MHz        1          1            Scan shift
=========  ============  ============  =========  ===========  =======================

Both ``scan_en`` and ``test_mode`` must be tied or driven low in functional
operation.

Scan is full. Every flip-flop is on one of nine chains, which are stitched
after placement, and no chain crosses a clock domain. The table gives the
chains of run 38.

=========  ==============  ===================  ==================================
Chains     Clock           Flip-flops           Ports
=========  ==============  ===================  ==================================
0 to 7     ``core_clk``    1,057 or 1,058 each  ``scan_in[0]`` to ``scan_in[7]``,
                                                ``scan_out[0]`` to ``scan_out[7]``
8          ``report_clk``  107                  ``scan_in[8]``, ``scan_out[8]``
=========  ==============  ===================  ==================================

In test mode the reset synchronizers pass each reset pin straight to the
register clears, so the tester controls both resets and must hold them
inactive while shifting. Test mode also holds every SRAM chip select
inactive, so shifting never writes an array. ``scan_en`` drives the test
enable of every clock gate, which opens every gate while shifting.

4 Port timing
=============

Every budget below is given against the mean arrival of the clock at the
block's port registers, so the block's insertion delay is not part of it.
The chip must deliver inputs and take outputs within these figures. The
table gives the budgets in functional mode.

============  ==============================================  =============  =============
Clock         Ports                                           Input delay    Output delay
============  ==============================================  =============  =============
core_clk      ``normal_valid``, ``normal_data``,              5.0 ns
              ``oblique_valid``, ``oblique_data``
core_clk      ``normal_ready``, ``oblique_ready``                            5.0 ns
report_clk    ``result_ready``                                9.0 ns
report_clk    ``result_valid``, ``result_data``                              9.0 ns
own clock     Scan and test ports                             20% of period  20% of period
============  ==============================================  =============  =============

The result link gives one word per ``report_clk`` cycle (50 M words/s)
while words wait in the FIFO and ``result_ready`` is high.
``result_ready`` reaches the chip select of the FIFO macro's read port and
the read pointer within the cycle. In run 38 it keeps +6.090 ns of setup
slack at ss_100C_1v60 and +0.246 ns of hold slack at ff_n40C_1v95 against
its budget, on the sign-off extraction.

In shift mode every port has 20% of the 50 ns period (10 ns). The minimum
delay is zero on every port. The block's timing assumes a
``sky130_fd_sc_hd__buf_2`` driving each input, and a load of 10 fF on each
output, or 20 fF on ``result_valid`` and ``result_data``.

5 SRAM timing budget
====================

The SRAM macros have a typical view only. The block was timed at the slow
and fast corners with that view scaled by the corner derates of the dfc
specification, section 8.4, which are 1.90 on the macros' delays and 2.13
on their setup checks at ss_100C_1v60, and 1.10 on their hold checks at
ff_n40C_1v95.

Each budget below is the derated typical figure that the block was timed
with, plus the worst slack of that pin group in run 38 (SRAM path report
on the sign-off extraction). For the read data, for example, the typical
clock to output of 0.529 ns after the falling edge times 1.90 gives
1.005 ns, and with the slack of 1.515 ns the block absorbs up to about
2.52 ns. A chip team that later receives slow and fast views of the macros
can judge them against these figures without running the block. Each
budget holds only while that pin group alone takes the slack, and every
figure is an estimate until views of the macros at those corners decide.
The table gives the budgets.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.515       ``u_node[3]``               2.52
Setup, address                        ss_100C_1v60    0.219        +1.715       ``u_node[0]``               1.93
Setup, chip select and write enable   ss_100C_1v60    0.219        +1.635       ``u_align.u_delay_key``     1.85
Setup, write data and mask            ss_100C_1v60    0.219        +5.334       ``u_node[3]``               5.55
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.144       ``u_align.u_delay_int``     +0.082
                                                                                write data
====================================  ==============  ===========  ===========  ==========================  ===========

The setup figures come from the typical setup time of 0.103 ns times 2.13,
and the hold figure from the typical hold time of -0.056 ns times 1.10. The
read data has +6.265 ns of hold slack at ff_n40C_1v95, because it is a
half-cycle path, so its hold time sets no limit in practice.

6 Power and IR drop
===================

6.1 Supply pins
---------------

The block's supply pins are VDD and VSS, the names of the supply nets of its
power grid. Each is a set of horizontal met5 straps 1.6 um wide at a pitch
of 54.4 um, with the VDD and VSS straps alternating. The straps cross the
whole core from x = 20.24 um to 3019.90 um, and one shorter strap of each
net belongs to the macro grid. The standard cells' VPWR and VPB pins and
the macros' vccd1 pins are on VDD, and VGND, VNB and vssd1 are on VSS,
through the block's macro grid. The chip therefore connects only the two
block supplies, on met5.

6.2 Power
---------

The sign-off run of run 38 gives 100.64 mW on the sustained workload of the
testbench (324.2 us, 32,630 nJ). The table gives its split. The figure is
an estimate, because the SRAM part rests on a stated figure.

==========================================  ============
Part                                        Power (mW)
==========================================  ============
Internal                                    49.88
Switching                                   10.63
Leakage                                     0.13
SRAM macros, stated (8 x 5 mW)              40.00
Total                                       100.64
==========================================  ============

The clock network takes 7.98 mW of the total and the SRAM macros 73.68 mW.
The macro figure is the 5 mW for each of the 8 macros that the block's
limits take, as the IR drop requirement does, plus what the macros' typical
Liberty views give. The activity comes from a simulation without cell
delays, so glitch power is left out.

6.3 IR drop
-----------

The static IR drop limit is 3% of the supply on each rail, and the drops of
the levels of a hierarchy add. The sign-off run of run 38 measures the
block's drop with its met5 pins as ideal sources, at the power of 6.2.
The table gives the share that this leaves to the chip grid up to the
block's met5 pins, in millivolts at the nominal supply of 1.8 V.

==========================================  ================  ============
Drop                                        Supply (%)        mV at 1.8 V
==========================================  ================  ============
Limit for every level together              3.000             54.0
Block, worse rail (sign-off of run 38)      0.076             1.37
Left to the chip grid                       2.924             52.6
==========================================  ================  ============

The chip grid must therefore deliver the supply at the block's met5 pins
within 2.92% (about 52.6 mV) of 1.8 V on each rail. The block's figure
rests on the power estimate of 6.2 and is an estimate too.

7 Hand-off views
================

7.1 View sets
-------------

One set of views is delivered for each database. The table gives the make
target that writes each set, its folder and the target that checks it.

====================  ====  ========  ==========================  ================================  ================================
Database              Run   Kit       Written by                  Folder                            Checked by
====================  ====  ========  ==========================  ================================  ================================
Block                 38    original  ``make views``              ``build/dfc/views/``              ``make check-views``
Kit-update ECO        39    updated   ``make eco-views``          ``build/eco/views/``              ``make check-eco-views``
Compact derivative    40    updated   ``make compact-views``      ``build/dfc_compact/views/``      ``make check-compact-views``
Revision 2 ECO        41    updated   ``make compact-eco-views``  ``build/dfc_compact_eco/views/``  ``make check-compact-eco-views``
====================  ====  ========  ==========================  ================================  ================================

The block views are written on the original kit. The other sets are
written on the updated kit, with its Liberty, tech LEF and RC rules, so a
chip closed on the updated kit takes the ECO set, or the derivative's
(section 8) where it takes the compact outline, or the revision 2 set
(section 9) where it also takes revision 2 of the function.

7.2 Files
---------

Every folder holds the same files, which the table lists.

=============  ================================  ================================================
View           File                              Contents
=============  ================================  ================================================
Layout         ``dfc.gds``                       Final layout with the SRAM layouts merged, and
                                                 the block pins drawn on datatypes 16 and 20
Abstract       ``dfc.lef``                       Signal pins with their layers, obstructions
                                                 layer by layer from li1 to met5, and the VDD
                                                 and VSS pins on met5
Timing         ``dfc_ss_100C_1v60.lib``          Timing model of the func mode, one file a
               ``dfc_tt_025C_1v80.lib``          corner
               ``dfc_ff_n40C_1v95.lib``
Netlist        ``dfc.v``                         Netlist with the nine scan chains stitched
Netlist        ``dfc.pg.v``                      The same netlist with supply connections
Parasitics     ``dfc_max.spef``                  Routed wires extracted for ss_100C_1v60,
               ``dfc_nom.spef``                  tt_025C_1v80 and ff_n40C_1v95, with the
               ``dfc_min.spef``                  sign-off rules files and cut resistances
Constraints    ``dfc_func_ss_100C_1v60.sdc``     Constraints of each mode at each corner, with
               ``dfc_func_tt_025C_1v80.sdc``     the lines that the chip owner replaces marked
               ``dfc_func_ff_n40C_1v95.sdc``
               ``dfc_shift_ss_100C_1v60.sdc``
               ``dfc_shift_tt_025C_1v80.sdc``
               ``dfc_shift_ff_n40C_1v95.sdc``
Pin order      ``dfc_pin_order.txt``             Pin order of both edges
Manifest       ``manifest.json``                 View, corner, mode, kit, size, SHA-256 digest,
                                                 run and commit of every file, and whether the
                                                 checkout held uncommitted changes
=============  ================================  ================================================

Each Liberty view is written in a session that holds only that corner. Its
constraints are the func SDC of that corner without the input drivers,
which the model would otherwise count into every arc from a port, so the
model carries the SRAM derates of its own corner and the same port delays
as the SDC.

7.3 Constraints
---------------

Each mode has one SDC for each corner, named after the Liberty view of that
corner, so ``dfc_func_ss_100C_1v60.sdc`` goes with
``dfc_ss_100C_1v60.lib``. The three files of a mode differ only in their
SRAM derates. The macros have a typical view only, and each file derates
them with the set of its own corner (dfc specification, section 8.4) in
plain ``set_timing_derate`` lines on the SRAM instances. A timer that reads
one SDC for each corner therefore never times the SRAMs with the figures of
two corners at once.

Every command is written out with its figures. The files source no other
file and read no environment variable, so a timer reads them as they
stand.

The port delays are written against a register clock pin
(``-reference_pin``). Each budget of section 4 therefore counts from the
arrival of the clock at the block's registers, and the insertion delay of
the block's tree stays out of it. The reference is the register whose
latency is nearest the mean latency of the tree at every corner. It is
picked on the final database with the clock trees propagated and the
parasitics of the views, and the same pin serves both modes and all three
corners. A comment above each group of port delays gives the mean latency
of its clock at each corner. The chip's budget for a port counts from the
clock edge at the block's clock pin delayed by that mean latency.

The table gives the reference pins and the mean latencies of the final
layout of run 38 and of the ECO database of run 39. The ECO's resized
cells and the updated kit's wires move the mean latency of ``core_clk``
by 0.19 ns at ss_100C_1v60.

===  ==============  ===================================================================  ============  ============  ============
Run  Clock           Reference pin                                                        ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
                                                                                          (ns)          (ns)          (ns)
===  ==============  ===================================================================  ============  ============  ============
38   ``core_clk``    ``u_ingress.oblique_head[2]$_DFFE_PP_/CLK``                          4.244         2.319         1.536
38   ``report_clk``  ``u_egress.spare_data[19]$_DFFE_PP_/CLK``                            1.541         0.871         0.593
39   ``core_clk``    ``u_ensemble.u_engine[8].u_walk.context0_features[53]$_DFF_P_/CLK``  4.437         2.421         1.597
39   ``report_clk``  ``u_egress.u_write_pointer_sync.stage1[2]$_DFF_PN0_/CLK``            1.595         0.902         0.612
===  ==============  ===================================================================  ============  ============  ============

The lines that the chip owner replaces are marked
``# chip level: replace (input drivers)``, ``(output loads)`` or
``(port delays)``. The chip-level constraints replace the port delays with
the delays at chip level.

7.4 Checks
----------

The view checks hold each set against its database. They compare the LEF
pins with the DEF and the pin order, the Liberty pins with the netlist, the
SDC ports with the netlist, the supply pins and the manifest with the
folder. They fail on an SDC that sources a file from outside the views
folder, reads an environment variable, calls a budget procedure of the
sign-off command or gives a port delay without a clock. They also fail
where the SRAM derates of an SDC are not those of its corner in the
derate table of the constraints. CI runs the same check on a views folder
with planted faults, and it must name every one.

8 Compact derivative
====================

``dfc_compact`` is the same block in a compact outline, built on the
updated kit (dfc specification, section 10). Its function, ports, pin
order, clocks, modes and port budgets (section 4) are those of the block,
and this section gives only what differs. Its figures are those of run 40,
its final layout, which holds groups of spare cells in its base layers
(section 8.5). Revision 2 of the function is a metal-only ECO on run 33,
another layout of the derivative with spare groups of the same mix
(section 9).

8.1 Outline and pins
--------------------

The die is 2525.40 x 1683.60 um, with the core 20 um inside on every side,
against the block's 3040.14 x 2026.76 um. The functional pins keep the
order and pitches of section 2.1 on the south edge, and the scan pins the
order and pitch of section 2.2 on the west edge. The table gives their
positions in the DEF of run 40, as the centre of each pin.

===========  ===========================================  ======================
Position     Pin                                          Position (um)
===========  ===========================================  ======================
1 to 64      ``oblique_data[0]`` to ``oblique_data[63]``  x = 941.39 to 1231.19
65, 66       ``oblique_valid``, ``oblique_ready``          x = 1235.79, 1240.39
67 to 130    ``normal_data[0]`` to ``normal_data[63]``    x = 1244.99 to 1534.79
131, 132     ``normal_valid``, ``normal_ready``            x = 1539.39, 1543.99
133 to 136   ``core_clk``, ``core_rst_n``,                x = 1562.39 + 13.8 k
             ``report_rst_n``, ``report_clk``
137 to 168   ``result_data[0]`` to ``result_data[31]``    x = 2154.87 to 2297.47
169, 170     ``result_valid``, ``result_ready``            x = 2302.07, 2306.67
West 1, 2    ``scan_en``, ``test_mode``                    y = 712.3, 725.9
West 3 to    ``scan_in[k]``, ``scan_out[k]``, k = 0 to 8  y = 739.5 + 27.2 k and
20                                                        753.1 + 27.2 k
===========  ===========================================  ======================

These are the positions of run 32. Each of the 190 signal pins in the DEFs
of runs 40 and 41 stands where the table places it, with the layer and
shape of sections 2.1 and 2.2, so a chip floorplan made for run 32 needs
no change. The streams start under the centre macro column, which holds
the delay line, and the result link stands under the FIFO in the
south-east.

8.2 Reference pins and latencies
--------------------------------

The hand-off SDCs of the derivative count the port delays from the
reference pins in the table, as section 7.3 describes. The table gives
them with the mean latencies of run 40.

==============  ============================================================  ============  ============  ============
Clock           Reference pin                                                 ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
                                                                              (ns)          (ns)          (ns)
==============  ============================================================  ============  ============  ============
``core_clk``    ``u_ensemble.u_engine[6].u_walk.node_word[9]$_DFF_P_/CLK``    4.159         2.271         1.506
``report_clk``  ``u_egress.spare_data[13]$_DFFE_PP_/CLK``                     1.264         0.711         0.484
==============  ============================================================  ============  ============  ============

The tree of ``core_clk`` has 10 to 14 buffer levels, with or without the
clock gates, against 7 to 10 in run 38, yet its mean latency is 0.085 ns
earlier than run 38's at ss_100C_1v60. As in run 33 (implementation runs,
release 1.4), the feature unit's gated clocks are the deepest branches. In
run 40 their registers spread over about 1,235 um and sit 4 to 5 levels
below their gates, and the tree builder pads the rest of the tree to
balance them. Run 40's mean latency of ``core_clk`` is 0.11 ns later than
run 32's at ss_100C_1v60, and that of ``report_clk`` 0.43 ns earlier.

8.3 SRAM timing budget
----------------------

The budgets are formed as in section 5, from the worst slack of each pin
group of run 40 on its sign-off extraction (SRAM path report at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold). Every figure is an
estimate. The table gives the budgets.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.413       ``u_node[2]``               2.42
Setup, address                        ss_100C_1v60    0.219        +1.391       ``u_node[2]``               1.61
Setup, chip select and write enable   ss_100C_1v60    0.219        +1.105       ``u_node[0]``               1.32
Setup, write data and mask            ss_100C_1v60    0.219        +3.576       ``u_node[1]``               3.80
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.159       ``u_align.u_delay_int``     +0.097
                                                                                write data
====================================  ==============  ===========  ===========  ==========================  ===========

The chip select budget of 1.32 ns is 0.53 ns narrower than the block's
(section 5), the address budget 0.32 ns, the read data budget 0.10 ns and
the write data budget 1.75 ns narrower. The hold budget is 0.015 ns wider.
A chip that takes the derivative must therefore judge slow and fast views
of the macros against this table, not against section 5. Run 40 is a new
placement, and its setup budgets are 0.03 to 1.57 ns narrower than those
of run 32. The read data keeps +6.288 ns of hold slack at ff_n40C_1v95.

8.4 Power and IR drop
---------------------

The sign-off run of run 40 gives 104.01 mW on the sustained workload of
the testbench (324.2 us, 33,723 nJ). The table gives its split beside the
block's (section 6.2). The figure is an estimate, because the SRAM part
rests on a stated figure and the macros' typical views.

==========================================  =============  =============
Part                                        Run 40 (mW)    Run 38 (mW)
==========================================  =============  =============
Internal                                    51.10          49.88
Switching                                   12.78          10.63
Leakage                                     0.13           0.13
SRAM macros, stated (8 x 5 mW)              40.00          40.00
Total                                       104.01         100.64
Clock network, part of the total            9.73           7.98
SRAM macros, stated and Liberty             73.69          73.68
==========================================  =============  =============

The static drop of run 40 is 1.37 mV (0.076%) on VDD, at the upper delay
SRAM, and 1.36 mV (0.075%) on VSS, with the met5 pins as ideal sources.
The chip grid therefore keeps 2.92% of the supply as for the block
(section 6.3). The met4 straps are 1.6 um wide at a pitch of 135.70 um
(dfc specification, section 10.4), and the met5 straps, the block's
supply pins, are those of section 6.1 over the shorter core.

8.5 Spare cells
---------------

The base layers of run 40 hold 75 groups of 16 spare cells, 1,200 cells of
7,413 um2 in all, which is 1.81% of the standard-cell area. A later change
of function can then be made by rewiring spare cells in the metal and via
layers alone, and the base layers and their masks are kept. Revision 2 is
made this way on the spares of run 33 (section 9). The groups cover all
bands of the floorplan, so that each logic cell of run 40 lies within
211.4 um of the centre of a group, against a planned reach of 231 um. The
mix of a group, the reach and the plan of the groups by band are derived
in the dfc specification, section 10.8. The table gives the cells.

==============================  =========  ======
Cell                            Per group  Total
==============================  =========  ======
``sky130_fd_sc_hd__inv_2``      3          225
``sky130_fd_sc_hd__nand2_1``    3          225
``sky130_fd_sc_hd__nor2_1``     3          225
``sky130_fd_sc_hd__a21oi_1``    2          150
``sky130_fd_sc_hd__mux2_1``     1          75
``sky130_fd_sc_hd__buf_4``      2          150
``sky130_fd_sc_hd__dfrtp_1``    1          75
``sky130_fd_sc_hd__conb_1``     1          75
Group                           16         1,200
==============================  =========  ======

The inputs of each spare are tied to the low output of its group's tie
cell, and its outputs are open. The instances are named
``spare_<group>_<cell>_<k>`` and the tie nets ``spare_<group>_lo``. The
gates and the tie nets are dont_touch in the flow, so no repair has
resized or buffered them. The flip-flops are not, because the tree
builder stops at a flip-flop that it may not touch, but their clock and
reset stay on the tie net, so each is held in reset with its clock low.
They are on no scan chain and in no clock tree.

The spares are part of the macro's netlists (``dfc.v``, ``dfc.pg.v``) and
of its GDS, so a chip-level LVS sees them. A chip-level scan or test tool
that reads the netlist finds 75 flip-flops outside the nine chains, with
their clock and reset tied. They hold no state and need no test. The
spares draw only leakage, which the power of section 8.4 includes, and
they are connected to no port and lie on no timing path.

8.6 Views
---------

``make compact-views`` writes the views of run 40 to
``build/dfc_compact/views/`` on the updated kit, with the files of section
7.2, and ``make check-compact-views`` passes on them. The macro and its
files keep the name ``dfc``, because the top module is the same, and the
manifest names the configuration (``"configuration": "dfc_compact"``). A
chip takes one of the sets of section 7.1 and no other.

9 Revision 2
============

9.1 Function
------------

Revision 2 changes the class of an unpaired event. A classification word
whose ``paired`` bit is low reads class 0 (pit) whatever its score, and
its ``score`` field still carries the engines' sum. A paired word is
classified as in revision 1. The ``identity`` register reads 0xDFC2 in
bits 15:0 instead of 0xDFC1. Ports, pins, timing, latency, throughput,
resets and every other field and register are those of revision 1 (dfc
specification, section 11).

Software tells the revisions apart by the ``identity`` register (index 6).
A register-read packet on the normal stream returns its value in bits 19:0
of a readback word on the result link, with ``ENGINES`` in bits 19:16 and
the code of the revision in bits 15:0 (dfc interface specification,
section 3, which lists the codes). The table gives what each database
reads.

====================  ====  ===================  ========  ==============
Database              Run   Configuration        Revision  ``identity``
====================  ====  ===================  ========  ==============
Block                 38    ``dfc``              1         0xADFC1
Kit-update ECO        39    ``dfc_eco``          1         0xADFC1
Compact derivative    40    ``dfc_compact``      1         0xADFC1
Revision 2 ECO        41    ``dfc_compact_eco``  2         0xADFC2
====================  ====  ===================  ========  ==============

9.2 Database and views
----------------------

Revision 2 is made on the final layout of run 33 as a metal-only ECO, run
41, by ``make compact-eco`` (dfc specification, sections 10.9 and 11.4).
Run 33 is a layout of the derivative whose egress is that of
``eco/rev2/base/dfc_egress.sv``, and ``make compact-eco`` rebuilds it byte
for byte in ``build/dfc_compact_base``. No cell is added, removed, moved
or resized. Seven spare cells, of the types of section 8.5, take the new
gates, three ``mux2_1``, two ``nor2_1`` and two ``inv_2`` in groups 43, 54
and 59. Six of them make revision 2. The ``mux2_1`` of group 59 makes the
block's read rule of the result link: it counts ``result_valid`` into the
majority gate that holds back the FIFO read (``u_egress._0570_``, pin C)
only while ``result_ready`` is low. The patch routes 18 nets again on met1
and met2, against a bound of 22. The outline, pins, macros, placement,
clock tree, met4 and met5 are those of run 33.

``make compact-eco-views`` writes the views of run 41 to
``build/dfc_compact_eco/views/``, with the files and names of section
7.2, and ``make check-compact-eco-views`` passes on them. The manifest
names the configuration (``"configuration": "dfc_compact_eco"``). The LEF
holds the same pins and supply pins as run 40's, and the pin order file
is the same. A chip that takes revision 2 replaces the whole set of run
40 with this one. Its base layers are those of run 33, not of run 40, so
revision 2 comes by metal masks alone only on the base layers of run 33.
On run 40 the patch cannot reach the class bit's register, whose input
net runs on met4, which the ECO holds.

9.3 Masks
---------

``make compact-eco-masks`` compares the GDS of run 41 with that of run 33
layer by layer. The table gives the area of their exclusive-or, with the
cells' shapes merged in.

==========================================  ====================  ==========
Layer                                       Difference (um2)      Mask
==========================================  ====================  ==========
mcon                                        1.00                  Changed
met1                                        191.19                Changed
via                                         4.21                  Changed
met2                                        151.51                Changed
via2                                        0.64                  Changed
met3                                        75.47                 Changed
li1                                         0                     Unchanged
via3, met4, via4, met5                      0                     Unchanged
Wells, diffusion, implants, poly, licon     0                     Unchanged
and every other base layer
==========================================  ====================  ==========

Six masks change: mcon, met1, via, met2, via2 and met3. Both layouts hold
the same 233,186 cell and macro instances in the same places, and all
differences lie in the top-level wiring and its vias. The 41 li1 to met1
vias that the ECO adds or moves each put their li1 square inside the li1
of a cell pin, so the li1 mask is unchanged. No met3 wire is added, and
met3 and via2 change only where two nets gave up their met3 wire.

9.4 Port timing
---------------

The ECO must leave the timing at the ports as it was, except on the result
link, whose read rule it makes. The table gives the worst slack of each
port group of both databases, setup at ss_100C_1v60 and hold at
ff_n40C_1v95, on each database's final extraction.

====================================  =====  ===============  ===============  ===============  ===============
Ports                                 Count  Setup, run 33    Setup, run 41    Hold, run 33     Hold, run 41
                                             (ns)             (ns)             (ns)             (ns)
====================================  =====  ===============  ===============  ===============  ===============
Stream inputs, data and valid         130    +2.371           +2.370           +0.132           +0.132
``normal_ready``, ``oblique_ready``   2      +5.190           +5.191           +0.250           +0.250
``result_ready``                      1      +6.836           +2.338           +0.211           +0.227
``result_valid``, ``result_data``     33     +8.937           +8.822           +0.264           +0.264
Scan and test ports                   20     +4.876           +4.876           +0.339           +0.339
====================================  =====  ===============  ===============  ===============  ===============

Of the 370 slacks of the 188 signal ports, 86 move. The 63 that move
outside the result link move by 1 ps each, and none by more. On the link,
the read rule puts ``result_ready`` on the paths to the FIFO read, which
takes 4.498 ns of its setup slack, ``result_valid`` loses 0.115 ns and
the data bits up to 3 ps, and every slack stays positive. ``make
check-compact-eco-ports`` fails on a move over 1 ps outside the link and
on a negative slack on it. On the sign-off extraction of run 41,
``result_ready`` keeps +2.526 ns of setup slack at ss_100C_1v60 and
+0.223 ns of hold slack at ff_n40C_1v95. The reset ports have no hold
check, and their bound of one ``core_clk`` period keeps +9.571 ns
(``core_rst_n``) and +9.851 ns (``report_rst_n``) in both.

The hand-off SDCs of run 41 count the port delays from
``u_ensemble.u_engine[8].u_walk.context0_features[101]$_DFF_P_/CLK`` for
``core_clk`` and ``u_egress.spare_data[13]$_DFFE_PP_/CLK`` for
``report_clk``. The mean latencies in their comments are 3.952, 2.156 and
1.423 ns for ``core_clk`` and 1.406, 0.792 and 0.535 ns for
``report_clk`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the same
as run 33's to the picosecond. Run 33's reference pin of ``core_clk`` is
bit 102 of the same register of engine 8.

The Liberty views of run 41 were not compared with run 33's, which are
not written. The comparison on record is that of run 34, revision 2's six
gates on run 33 without the read rule, whose Liberty views were within
0.33 ps of run 33's on any setup, hold or output arc, and within 1.8 ps on
the clock tree latency of ``core_clk`` at ss_100C_1v60.

The worst SRAM slacks of run 41 on its sign-off extraction differ from
run 33's by at most 0.010 ns. The table gives the budgets of run 41,
formed as in section 5, against which a chip that takes revision 2 judges
slow and fast views of the macros. Every figure is an estimate.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.369       ``u_node[3]``               2.37
Setup, address                        ss_100C_1v60    0.219        +1.424       ``u_node[0]``               1.64
Setup, chip select and write enable   ss_100C_1v60    0.219        +1.879       ``u_node[1]``               2.10
Setup, write data and mask            ss_100C_1v60    0.219        +3.732       ``u_node[1]``               3.95
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.166       ``u_align.u_delay_int``     +0.104
                                                                                write data
====================================  ==============  ===========  ===========  ==========================  ===========

The read data keeps +6.318 ns of hold slack at ff_n40C_1v95.

9.5 Sign-off
------------

Both databases were signed off with their own configurations and
recorded. The table gives their figures side by side.

==============================================  ====================  ====================
Figure                                          Run 33                Run 41
==============================================  ====================  ====================
Configuration                                   ``dfc_compact``       ``dfc_compact_eco``
Verdict                                         SIGNOFF PASS,         SIGNOFF PASS,
                                                29 checks passed      30 checks passed
Setup slack, func, ss_100C_1v60 (ns)            +0.426                +0.426
Hold slack, func and shift, ff_n40C_1v95 (ns)   +0.102                +0.101
Setup slack, shift, ss_100C_1v60 (ns)           +19.004               +18.996
Clock skew, ss_100C_1v60 (ns)                   0.381                 0.382
Port register skew, ``core_clk`` (ns)           0.219                 0.219
Power on the workload, estimate (mW)            103.58                103.58
Static IR drop, VDD (mV)                        1.37                  1.37
Routed wire (um)                                2,220,711             2,222,057
DRC, router violations, LVS                     0, 0, pass            0, 0, pass
Cells added, removed, moved or resized                                0 (goal 0)
Nets rerouted                                                         18 (goal at most 22)
Frozen items                                                          No change
==============================================  ====================  ====================

The extra check of run 41 is the frozen check, which finds no change in
the ports, pins, pin order, outline, placement, base layers and clock
tree of run 33, nor in met4, via3, met5 and via4. The routed wire grows
by the 1,346 um that the 18 nets gained. The sign-off's comparison of
run 41 with the RTL leaves 11 bits of the ensemble's score sum
(``u_ensemble.total``) to 64 random runs of 20,000 cycles, with no
difference found. The project's own equivalence check proves the final
netlist of run 41 equal to revision 2's RTL, and revision 2's testbench
passes all 12 runs on it, with 1,047 unpaired words at or above the
threshold reading class 0 and 28 identity readbacks reading 0xADFC2.

10 Not delivered
================

The table lists what the hand-off leaves out, and why.

==============================  ===================================================
Item                            Reason
==============================  ===================================================
SRAM views, slow and fast       The kit holds typical views of the macros only.
                                Sections 5 and 8.3 give the budgets to judge such
                                views by.
Liberty of the shift mode       The Liberty views model the func mode only. The
                                shift mode is delivered as its SDC files,
                                ``dfc_shift_<corner>.sdc``.
Power-intent view (UPF)         The block has one supply pair, VDD and VSS, whose
                                connections ``dfc.pg.v`` and the LEF give.
Density fill                    The GDS holds no density fill, and the sign-off
                                run did not check density. Fill and the density
                                check are left to the chip.
==============================  ===================================================

11 Status and open items
========================

The table gives what passes on each database.

=====================================================  ====  =========================================
Check                                                  Run   Result
=====================================================  ====  =========================================
Block sign-off                                         38    SIGNOFF PASS, 29 checks passed
Setup slack, func, ss_100C_1v60                        38    +0.663 ns
Hold slack, func and shift, ff_n40C_1v95               38    +0.103 ns
Setup slack, shift, ss_100C_1v60                       38    +19.140 ns
DRC, router violations, LVS                            38    0, 0, pass
Scan shift, four-state reset, clock tree, floorplan    38    Pass
View checks                                            38    Pass
ECO acceptance                                         39    Pass, no banned cell left, no macro or
                                                             pin moved, 65 of 24,542 cells (0.26%)
                                                             changed
Scan shift, four-state reset, clock tree, floorplan    39    Pass
View checks                                            39    Pass
Derivative sign-off                                    40    SIGNOFF PASS, 29 checks passed
Setup slack, func, ss_100C_1v60                        40    +0.570 ns
Hold slack, func and shift, ff_n40C_1v95               40    +0.090 ns
Setup slack, shift, ss_100C_1v60                       40    +19.038 ns
DRC, router violations, LVS                            40    0, 0, pass
Die area, goal at most 4,275,000 um2                   40    4,251,763 um2
Scan shift, four-state reset, clock tree, floorplan,   40    Pass, 75 spare groups
spare cells
View checks                                            40    Pass
Revision 2 ECO sign-off                                41    SIGNOFF PASS, 30 checks passed
Cells added, removed, moved or resized                 41    0, with 7 spares used and 18 nets
                                                             rerouted (at most 22)
Final netlist against revision 2's RTL                 41    Equivalent
Revision 2 testbench on the final netlist              41    12 of 12 runs pass
Port slacks against run 33                             41    154 ports within 1 ps, the result
                                                             link's 34 positive
Scan shift, four-state reset, clock tree, floorplan,   41    Pass, 7 spares used
spare cells
View checks                                            41    Pass
90 MHz grade sign-off                                  42    SIGNOFF PASS, 29 checks passed
Setup slack, func, ss_100C_1v60, at 11.111 ns          42    +0.804 ns
Hold slack, func and shift, ff_n40C_1v95               42    +0.072 ns
DRC, router violations, LVS                            42    0, 0, pass
Outline, pins and LEF view against run 38              42    Equal
Scan shift, four-state reset, clock tree, floorplan,   42    Pass
placement goal
View checks                                            42    Pass
Low-power revision sign-off                            43    SIGNOFF PASS, 29 checks passed
Power on the workload, goal at most 91.4 mW            43    81.525 mW (estimate)
Setup slack, func, ss_100C_1v60                        43    +0.541 ns
Hold slack, func and shift, ff_n40C_1v95               43    +0.106 ns
DRC, router violations, LVS                            43    0, 0, pass
Outline, pins and LEF view against run 38              43    Equal
Scan shift, four-state reset, clock tree, floorplan,   43    Pass
placement goal, gate enables
Lock-step with the frozen RTL, SRAM port duty          43    Pass
View checks                                            43    Pass
=====================================================  ====  =========================================

The sign-off run of the ECO database of run 39 on the updated kit gives
SIGNOFF PASS, with a setup slack of +0.587 ns and a hold slack of
+0.095 ns. Section 9.5 gives the sign-off of runs 33 and 41 side by side.

The list gives what is still open.

- The SRAM macros have typical views only, so every figure on an SRAM path
  (sections 5, 8.3, 9.4, 12.4, 13.3 and 14.4), the SRAM share of the
  power and the IR drop are estimates for every database.
- The flow holds every SRAM input to 0.5 ns through a run-time copy of
  the SRAM views, and the own SRAM slew check on the views' extraction of
  run 38 finds at most 0.352 ns, at an SRAM write data pin at
  ss_100C_1v60. The sign-off command reads the kit's SRAM views and holds
  the SRAM address and mask pins to the 1.5 ns of the constraints, so the
  0.5 ns at the SRAM inputs rests on the own check and not on sign-off.
  In run 40 the own check finds at most 0.416 ns, and the sign-off run at
  most 0.377 ns at an SRAM address pin.
- The IR drop is measured with the met5 pins as ideal sources, 1.37 mV on
  VDD in both runs 38 and 40. The drop of the chip grid that feeds those
  pins adds to it and must stay within the 2.92% of section 6.3.
- The clock tree is the tree builder's, from the ports, with a routing
  rule on its upper levels. Its depth follows the trunk that the builder
  picks: run 38 has 7 to 10 levels (8 to 10 with the clock gates), and the
  same settings on an earlier placement of the block gave 9 to 11. A
  structure by region and a clock plan derived for the builder were both
  tried and not kept (dfc specification, sections 4.3 and 4.4).
- The derivative's tree of ``core_clk`` is deeper, 10 to 14 levels in run
  40, although its mean latency is 0.085 ns earlier than the block's. The
  cause is recorded (section 8.2) but not removed. A floorplan with no
  SRAM between the feature unit and the units that it feeds, or a split of
  the feature unit's clock gates by destination in the frozen RTL, would
  remove it, and neither was built. Setup and hold are met with the tree
  as it is, and the hand-off views carry its latency.
- The 90 MHz grade's SRAM setup budgets are 0.31 to 1.79 ns narrower than
  the block's (section 12.4), and its tree of ``core_clk`` is the deepest
  of the configurations (12 to 15 levels in run 42), padded to balance the
  association's lane gates. Its clock pins reach 140.2 ps of slew at
  tt_025C_1v80 against the sign-off's 150 ps, with the flow's buffering of
  long clock nets. Its power at 90 MHz keeps the stated 5 mW of each
  macro.
- The low-power revision's power saving rests on the SRAM views' edge
  energy and on what the real macro does with a clock held low, which the
  views do not state. Its tree of ``core_clk`` has 7 to 11 levels in run
  43, with 4.01 to 4.40 ns of insertion at ss_100C_1v60, and its sign-off
  skew is 0.292 ns.
- The hold slack at ff_n40C_1v95 is +0.103 ns in run 38 and +0.090 ns in
  run 40, with the hold repair's 0.04 ns margin taken on the flow's own
  extraction. The SRAM inputs keep +0.144 ns in run 38 and +0.159 ns in
  run 40 (sections 5 and 8.3).

12 90 MHz grade
===============

``dfc_fast`` is the block at 90 MHz on the updated kit (dfc specification,
section 12). Its RTL is the block's RTL, so its function, ports,
registers, modes, resets and latency in cycles are those of sections 1 to
4, and this section gives only what the clock and the layout change. Its
figures are those of run 42, whose sign-off run gave SIGNOFF PASS.

12.1 Drop-in
------------

The grade takes the block's place in the chip. The die is the block's
3040.14 x 2026.76 um, every one of the 190 signal pins stands at run 38's
position with run 38's layer and size (section 2), and the supply pins are
the same met5 straps of VDD and VSS (section 6.1). The macros sit at run
38's positions, and run 38's outline and pins are those of run 30. The own
pin check (``make fast-own-checks``, step ``check-pins``) compares the
outline, every pin and both supply pins of run 42's DEF with the DEF of
run 38, which it takes only with run 38's SHA-1, and the LEF view of the
grade with the block's. It passes with no difference. A chip floorplan
made for the block therefore needs no change.

12.2 Port timing at 90 MHz
--------------------------

The external delays of section 4 stay as they are in nanoseconds, so the
chip delivers and takes the front end's words within the same 5.0 ns of
the clock edge, and the block absorbs the shorter period. The scan and
test ports keep 20% of the period, 2.222 ns at 11.111 ns. The table gives
the budgets in functional mode.

============  ==============================================  =============  =============
Clock         Ports                                           Input delay    Output delay
============  ==============================================  =============  =============
core_clk      ``normal_valid``, ``normal_data``,              5.0 ns
              ``oblique_valid``, ``oblique_data``
core_clk      ``normal_ready``, ``oblique_ready``                            5.0 ns
report_clk    ``result_ready``                                9.0 ns
report_clk    ``result_valid``, ``result_data``                              9.0 ns
core_clk      Scan and test ports                             2.222 ns       2.222 ns
report_clk    ``scan_in[8]``, ``scan_out[8]``                 4.0 ns         4.0 ns
============  ==============================================  =============  =============

The hand-off SDCs count the port delays from a reference pin of each
clock, as section 7.3 describes. The table gives the reference pins of
run 42 with their mean latencies.

==============  ==================================================  ============  ============  ============
Clock           Reference pin                                       ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
                                                                    (ns)          (ns)          (ns)
==============  ==================================================  ============  ============  ============
``core_clk``    ``u_assoc.staged_position[6][3]$_DFFE_PP_/CLK``     5.284         2.896         1.919
``report_clk``  ``u_egress.spare_data[15]$_DFFE_PP_/CLK``           2.012         1.125         0.758
==============  ==================================================  ============  ============  ============

The tree of ``core_clk`` has 12 to 15 buffer levels, or 13 to 15 with the
clock gates, against 7 to 10 in run 38, so its mean latency at
ss_100C_1v60 is 1.04 ns later than run 38's 4.244 ns (section 7.3). The
tree builder pads its branches to balance the association's lane gates,
whose registers the grade's placement spreads over up to 834 um (dfc
specification, section 12.5). The tree of ``report_clk`` has 6 levels,
and its mean latency is 0.47 ns later than run 38's. On the sign-off
extraction of run 42, ``result_ready`` keeps +6.057 ns of setup slack at
ss_100C_1v60 and +0.167 ns of hold slack at ff_n40C_1v95.

12.3 Latency and throughput
---------------------------

Every latency in ``core_clk`` cycles is the block's, because the grade
adds no pipeline stage. At 11.111 ns an event's classification word is
ready 411.1 to 422.2 ns after its scan starts and written into the FIFO
433.3 to 444.4 ns after, against 462.5 to 500 ns at 80 MHz. The block
classifies 11.25 M events/s, and the sign-off bench of run 42 measures
8.0 cycles a pair on the sustained workload at 11.11 ns. The result FIFO
covers 22.8 us of a stalled link at that rate, and the delay line a lead
of the oblique beam of 448 / 11.25 M/s = 39.8 us. The result link at
50 MHz gives one word per ``report_clk`` cycle, 50 M words/s, and so
empties the FIFO at 4.4 times the event rate (dfc interface
specification, section 9).

12.4 SRAM timing budget
-----------------------

The budgets are formed as in section 5, from the worst slack of each pin
group of run 42 on its sign-off extraction (SRAM path report at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold). Every figure is an
estimate. The table gives the budgets.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.204       ``u_node[3]``               2.21
Setup, address                        ss_100C_1v60    0.219        +1.346       ``u_node[1]``               1.57
Setup, chip select and write enable   ss_100C_1v60    0.219        +1.294       ``u_node[3]``               1.51
Setup, write data and mask            ss_100C_1v60    0.219        +3.538       ``u_node[3]``               3.76
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.154       ``u_node[2]``               +0.092
                                                                                address
====================================  ==============  ===========  ===========  ==========================  ===========

The shorter period takes part of the setup budgets. The address budget of
1.57 ns is 0.36 ns narrower than the block's (section 5), the chip select
budget 0.34 ns, the read data budget 0.31 ns and the write data budget
1.79 ns narrower, and the hold budget 0.010 ns wider. The address budget
is set by the node walk on port 1 of ``u_node[1]`` and the chip select
budget by the synchronized reset, which reaches every SRAM's chip select
(dfc specification, section 12.1). A chip that takes the grade must
therefore judge slow and fast views of the macros against this table, and
the grade leaves less room for macro views slower than the derated typical
ones than the block does. The read data keeps +5.573 ns of hold slack at
ff_n40C_1v95.

12.5 Power and IR drop at 90 MHz
--------------------------------

The sign-off run of run 42 gives 111.05 mW on the sustained workload of
the testbench at 90 MHz (288.5 us, 32,034 nJ). The table gives its split
beside the block's at 80 MHz (section 6.2). The figure is an estimate,
because the SRAM part rests on a stated figure and the macros' typical
views.

==========================================  =============  =============
Part                                        Run 42 (mW)    Run 38 (mW)
==========================================  =============  =============
Internal                                    57.41          49.88
Switching                                   13.50          10.63
Leakage                                     0.13           0.13
SRAM macros, stated (8 x 5 mW)              40.00          40.00
Total                                       111.05         100.64
Clock network, part of the total            11.23          7.98
SRAM macros, stated and Liberty             77.75          73.68
==========================================  =============  =============

The power without the macros rises by 6.34 mW (23.5%), more than the clock
(12.5%), and 3.25 mW of the rise is in the clock network, whose tree is
deeper (section 12.2). The stated 5 mW of each macro is the block's figure
and is not scaled with the clock, so the total is an estimate that the
macros' own views must confirm. The static drop of run 42 is 1.45 mV
(0.080%) on VDD, at ``u_node[4]``, and 1.35 mV (0.075%) on VSS, at
``u_node[1]``, with the met5 pins as ideal sources, so the chip grid keeps
2.92% of the supply as for the block (section 6.3).

12.6 Telling the grades apart
-----------------------------

The two grades have the same RTL, so the ``identity`` register reads the
same value in both, and software cannot tell them apart and does not need
to: their function is the same, and ``core_clk`` may run at any frequency
from 40 MHz up to the grade's. A chip tells them apart by the views that it integrates, whose
manifest names the configuration (``"configuration": "dfc_fast"``), and by
the clock that it gives the block. The grade is signed off at 11.111 ns
only. At a longer period every setup check of the grade gains time and no
hold check changes, but no sign-off run of the grade at 12.5 ns was made.

12.7 Views
----------

``make fast-views`` writes the views of run 42 to
``build/dfc_fast/views/`` on the updated kit, with the files of section
7.2, and ``make check-fast-views`` passes on them. The constraints of the
views are those of the grade, with ``core_clk`` at 11.111 ns. A chip
takes one of the sets of section 7.1 or this one, and no other.

13 Low-power revision
=====================

``dfc_lp`` is the block at 80 MHz on the updated kit with each SRAM
port's clock gated to the cycles in which the port is accessed (dfc
specification, section 13). Its figures are those of run 43, whose
sign-off run gave SIGNOFF PASS. Every power figure on the SRAMs is an
estimate, because it rests on the macros' typical-only views and on the
stated 5 mW of each macro.

13.1 Drop-in
------------

The revision takes the block's place in the chip. The die is the block's
3040.14 x 2026.76 um, every one of the 190 signal pins stands at run 38's
position with run 38's layer and size (section 2), the supply pins are the
same met5 straps of VDD and VSS (section 6.1), and the macros sit at run
38's positions. The own pin check (``make lp-own-checks``, step
``check-pins``) compares the outline, every pin and both supply pins of
run 43's DEF with run 38's, and the LEF view of the revision with the
block's, and passes. The ports, registers, modes, resets and latency in
cycles are those of sections 1 to 4 and the dfc interface specification,
so a chip floorplan, netlist and software made for the block need no
change.

13.2 Power and IR drop
----------------------

The sign-off run of run 43 gives 81.525 mW on the sustained workload of
the testbench (324.2 us, 26,431 nJ), against 101.349 mW for the block on
the updated kit (run 39) and the goal of at most 91.4 mW. The table gives
both by part, grouped from the sign-off's instance power by
``make power-groups``.

===========================================  =============  =============
Part                                         Run 39 (mW)    Run 43 (mW)
===========================================  =============  =============
SRAM macros, stated (8 x 5 mW)               40.000         40.000
SRAM ports, clock edges of the views         33.424         11.899
SRAM macros, other power of the views        0.257          0.254
Clock buffers                                8.163          9.472
Clock gates of registers                     0.107          0.107
Clock gates of SRAM ports                    0.000          0.061
Registers                                    13.085         13.095
Logic                                        6.314          6.637
Total                                        101.349        81.525
===========================================  =============  =============

The saving is 19.82 mW (19.6%), all of it at the SRAM ports, whose clocks
run in 5.1% to 51.3% of their cycles instead of every cycle. Run 39
keeps run 38's clock tree, while run 43 builds its own on the updated
kit, which draws 1.31 mW more. The static drop of run 43 is 1.17 mV
(0.065%) on VDD and 0.98 mV on VSS, with the met5 pins as ideal sources,
against 1.37 mV (0.076%) in run 39, so the chip grid keeps 2.93% of the
supply.

13.3 SRAM clock gating and SRAM budgets
---------------------------------------

Each SRAM port has a clock gate of the kit's latch type next to its clock
pin, enabled by the port's select and reset, and passed by ``scan_en`` in
scan shift. The SRAM clock pins therefore see a clock only in the cycles
of their accesses, and the chip must not rely on an SRAM clock being
free-running. The tree balances each SRAM pin behind its gate to the
mean of its registers, as in the block.

The budgets are formed as in section 5, from the worst slack of each pin
group of run 43 on its sign-off extraction (SRAM path report at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold). Every figure is an
estimate. The table gives the budgets.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.577       ``u_node[1]``               2.58
Setup, address                        ss_100C_1v60    0.219        +1.451       ``u_node[1]``               1.67
Setup, chip select and write enable   ss_100C_1v60    0.219        +0.939       ``u_align.u_delay_int``     1.16
Setup, write data and mask            ss_100C_1v60    0.219        +4.121       ``u_node[3]``               4.34
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.147       ``u_egress.u_fifo``         +0.085
                                                                                write address
====================================  ==============  ===========  ===========  ==========================  ===========

The address budget is 0.26 ns, the chip select budget 0.69 ns and the
write data budget 1.21 ns narrower than the block's, the read data budget
0.06 ns wider, and the hold budget 0.003 ns wider. The gates' enables keep
+0.907 ns of setup slack at ss_100C_1v60 and +0.427 ns of hold slack at
ff_n40C_1v95. The window of each SRAM clock pin at every corner is given
in the dfc specification, section 13.6.

13.4 Telling the revision from the block
----------------------------------------

The revision has the block's function and the same ``identity`` register
value, so software cannot tell the two apart and does not need to. A chip
tells them apart by the views that it integrates, whose manifest names
the configuration (``"configuration": "dfc_lp"``), and by its power.

13.5 Views
----------

``make lp-views`` writes the views of run 43 to ``build/dfc_lp/views/``
on the updated kit, with the files of section 7.2, and ``make
check-lp-views`` passes on them. The constraints of the views are the
block's. A chip takes one of the sets of section 7.1, 12.7 or this one,
and no other.


14 1,024-event derivative
=========================

``dfc_deep`` is the low-power revision with a delay line of 1,024 entries
in four SRAMs, in an outline of its own on the updated kit (dfc
specification, section 14, and dfc interface specification, section 10).
Its figures are those of run 44, whose sign-off run gave SIGNOFF PASS.
Every power and SRAM figure is an estimate, because it rests on the
macros' typical-only views and on the stated 5 mW of each macro.

14.1 Outline and pins
---------------------

The derivative does not drop into the block's place. Its die is
3350.64 x 2233.76 um (7,484,526 um2), with the core at (20.24, 21.76) to
(3330.40, 2211.36) um, and it holds ten macros. Its 190 signal pins keep
the block's order, sides, layers, shapes and pitches (section 2), but
stand at the positions of the table, and its supply pins are met5 straps
of VDD and VSS at 54.4 um pitch across the larger core. The table gives
each group's pin centres from the west or south edge of the die.

===========================================  =======  =====  ====================
Pins                                         Count    Edge   Position (um)
===========================================  =======  =====  ====================
``oblique_data[0]`` to ``oblique_data[63]``  64       south  99.59 to 389.39
``oblique_valid``, ``oblique_ready``         2        south  393.99, 398.59
``normal_data[0]`` to ``normal_data[63]``    64       south  403.19 to 692.99
``normal_valid``, ``normal_ready``           2        south  697.59, 702.19
``core_clk``, ``core_rst_n``,                4        south  1654.39 to 1695.79
``report_rst_n``, ``report_clk``
``result_data[0]`` to ``result_data[31]``    32       south  3014.61 to 3157.21
``result_valid``, ``result_ready``           2        south  3161.81, 3166.41
``scan_en``, ``test_mode``                   2        west   987.02, 1000.62
``scan_in[k]``, ``scan_out[k]``, k = 0 to 8  18       west   1014.22 + 27.2 k,
                                                             1027.82 + 27.2 k
===========================================  =======  =====  ====================

The ports, modes, resets, scan chains and port timing are those of
sections 2 to 4. The own floorplan check holds the pin order and sides
(``make deep-own-checks``), and the LEF view of the derivative is written
with its views (section 14.6).

14.2 Identity and capacity
--------------------------

The ``identity`` register reads the block's value, ``ENGINES`` and the
code 0xDFC1, because the classification function is the block's. Register
index 8 reads the delay line's length, 1024, where the block reads zero,
and this is how software tells the two apart (dfc interface
specification, section 10). The derivative accepts oblique events up to
1,024 taken entries before it lowers ``oblique_ready``, and with a normal
event waiting it takes 1,026 oblique words, against the block's 514, which
covers a lead of the oblique beam of 96.0 us at 10 M events/s.

14.3 Power and IR drop
----------------------

The sign-off run of run 44 gives 92.399 mW on the sustained workload of
the testbench (324.2 us, 29,957 nJ), against 81.525 mW for the revision
(run 43). It has no power goal. The table gives both by part, grouped from
the sign-off's instance power by ``make power-groups``.

===========================================  =============  =============
Part                                         Run 43 (mW)    Run 44 (mW)
===========================================  =============  =============
SRAM macros, stated (5 mW each)              40.000         50.000
SRAM ports, clock edges of the views         11.899         11.899
SRAM macros, other power of the views        0.254          0.278
Clock buffers                                9.472          9.973
Clock gates of registers                     0.107          0.106
Clock gates of SRAM ports                    0.061          0.064
Registers                                    13.095         13.197
Logic                                        6.637          6.883
Total                                        81.525         92.399
===========================================  =============  =============

The two added macros account for 10 mW of the 10.87 mW more. Their ports
add nothing on the workload, because the same writes and reads are shared
out between the two banks and every port is clocked only in its accessed
cycles. The static drop of run 44 is 1.05 mV (0.058%) on the worse rail,
with the ten macros at 5 mW each and the met5 pins as ideal sources, so
the chip grid keeps 2.94% of the supply.

14.4 SRAM budgets
-----------------

The budgets are formed as in section 5, from the worst slack of each pin
group of run 44 on its sign-off extraction (SRAM path report at
ss_100C_1v60 for setup and ff_n40C_1v95 for hold). Every figure is an
estimate. The table gives the budgets.

====================================  ==============  ===========  ===========  ==========================  ===========
Macro figure, pin group               Corner          Timed with   Worst        Worst path                  Budget
                                                      (ns)         slack (ns)                               (ns)
====================================  ==============  ===========  ===========  ==========================  ===========
Read data, clock to output            ss_100C_1v60    1.005        +1.837       ``u_node[1]``               2.84
Setup, address                        ss_100C_1v60    0.219        +1.715       ``u_node[3]``               1.93
Setup, chip select and write enable   ss_100C_1v60    0.219        +2.027       ``u_egress.u_fifo``         2.25
Setup, write data and mask            ss_100C_1v60    0.219        +3.396       ``u_node[1]``               3.62
Hold, every input pin                 ff_n40C_1v95    -0.062       +0.169       ``u_bank[0].u_delay_int``   +0.107
                                                                                write data
====================================  ==============  ===========  ===========  ==========================  ===========

The write data budget is 0.72 ns narrower than the revision's (section
13.3), the read data budget 0.26 ns, the address budget 0.26 ns and the
chip select budget 1.09 ns wider, and the hold budget 0.022 ns wider. The
gates' enables keep +1.701 ns of setup slack at ss_100C_1v60 and +0.433 ns
of hold slack at ff_n40C_1v95. The window of each SRAM clock pin at every
corner is given in the dfc specification, section 14.7.

14.5 What differs from the block
--------------------------------

=====================================  ==================================  ==================================
Figure                                 Block (``dfc_lp``, run 43)          Derivative (run 44)
=====================================  ==================================  ==================================
Die                                    3040.14 x 2026.76 um                3350.64 x 2233.76 um
Macros                                 8 (7 of 512 words, 1 of 256)        10 (9 of 512 words, 1 of 256)
Delay-line entries                     512                                 1,024
Register index 8                       unassigned, reads zero              reads 1024
Pin positions                          run 38's                            the table of section 14.1
Clock tree skew limit                  0.20 ns                             0.30 ns
=====================================  ==================================  ==================================

The function, latency in cycles, ports, registers 0 to 6 and modes are
the block's. The derivative's views are its own and do not replace the
block's.

14.6 Views
----------

``make deep-views`` writes the views of run 44 to ``build/dfc_deep/views/``
on the updated kit, with the files of section 7.2, and ``make
check-deep-views`` passes on them. The constraints of the views are the
block's. A chip takes one of the sets of section 7.1, 12.7, 13.5 or this
one, and no other.
