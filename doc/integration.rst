..  ----------------------------------------------------------------------
..  integration.rst
..  Pins, clocks, power and views for chip integration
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
and the outline is frozen with it.

The table gives the physical figures that the chip floorplan needs.

===========================  ================================================
Item                         Value
===========================  ================================================
Outline                      3:2 rectangle, long edge south
Die                          3040.14 x 2026.76 um
Core                         (20.24, 21.76) to (3019.90, 2004.64) um
Signal layers used           met1 to met4
Power layers                 met4 and met5
Supply pins                  VDD and VSS, met5
Functional pins              170, south edge, met2
Scan and test pins           20, west edge, met3
SRAM macros inside           8
Standard cells               19,779 after synthesis, 30,752 after placement
                             in run 16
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
west edge of the die in the LEF view of run 16.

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
position 3 + 2k and ``scan_out[k]`` at 4 + 2k. Chains 0 to 7 are on
``core_clk`` and chain 8 on ``report_clk``. Both ``scan_en`` and
``test_mode`` must be tied or driven low in functional operation.

3 Clocks and resets
===================

The table gives the clocks at the boundary.

==============  ==========  =================  ===================================
Clock           func        shift              Relation
==============  ==========  =================  ===================================
``core_clk``    80 MHz      20 MHz             Clocks the front-end streams
``report_clk``  50 MHz      20 MHz             Asynchronous to ``core_clk``,
                                               clocks the result link
==============  ==========  =================  ===================================

Each clock tree is built inside the block from its pin. The block's
insertion delay is part of the arcs of its Liberty view, and the chip's tree
must balance the block's clock pins with the front end's registers and the
result link's receiver on that basis. In the final layout of run 16 the
mean latency from the pin to the registers at ss_100C_1v60 is 3.663 ns on
``core_clk`` and 1.433 ns on ``report_clk``. The only crossing between the
clocks is inside the block.

Both resets are active low and may be asserted and released at any time.
Each is synchronized inside the block on both clocks, on assertion as well
as release, so the chip needs no reset synchronizer of its own for them.
Each reset must be held for at least the minimum length given in the dfc
interface specification (section 7.2), and both clocks must run while it is
asserted. Either reset may be used alone. In test mode the reset pins reach
the block's registers directly, so the tester must hold them inactive while
shifting.

4 Port timing
=============

Every budget below is given against the mean arrival of the clock at the
block's port registers, so the block's insertion delay is not part of it.
The chip must deliver inputs and take outputs within these figures. The
table gives the budgets in functional mode.

==============================================  ============  =============  =============
Ports                                           Clock         Input delay    Output delay
==============================================  ============  =============  =============
``normal_valid``, ``normal_data``,              core_clk      5.0 ns
``oblique_valid``, ``oblique_data``
``normal_ready``, ``oblique_ready``             core_clk                     5.0 ns
``result_ready``                                report_clk    9.0 ns
``result_valid``, ``result_data``               report_clk                   9.0 ns
Scan and test ports                             own clock     20% of period  20% of period
==============================================  ============  =============  =============

In shift mode every port has 20% of the 50 ns period (10 ns). The minimum
delay is zero on every port. The block's timing assumes a
``sky130_fd_sc_hd__buf_2`` driving each input, and a load of 10 fF on each
output, or 20 fF on ``result_valid`` and ``result_data``.

5 Power
=======

The block's supply pins are VDD and VSS, the names of the supply nets of its
power grid. Each is a set of horizontal met5 straps 1.6 um wide. Of each
net, 37 straps cross the whole core from x = 20.24 um to 3019.90 um at a
pitch of 54.4 um, with the VDD and VSS straps alternating, and one shorter
strap belongs to the macro grid. The standard cells' VPWR and VPB pins
and the macros' vccd1 pins are on VDD, and VGND, VNB and vssd1 are on VSS,
through the block's macro grid. The chip therefore connects only the two
block supplies, on met5.

The static drop inside the block is held to 3% of the supply on each rail,
taking 5 mW for each SRAM macro, 40 mW for the eight. This is the block's
share only. The drops of the levels of a hierarchy add, so the chip grid must
deliver the supply at the block's met5 pins within what the chip's own limit
leaves after the block's 3%.

The standard-cell power is to come from the activity of the sustained
workload run, which passes. The power and IR drop checks have not been run
on the final layout, so this section gives no power figure yet.

6 Hand-off views
================

The Makefile's ``views`` target writes the hand-off views of the final
layout, which is that of run 16 at present. The table lists them.

===========  ================================================================
View         Contents
===========  ================================================================
GDS          Final layout, with the SRAM and standard-cell layouts merged
             and the block pins copied from datatype 16 to 20
LEF          Abstract with the outline, the signal and supply pins and
             their layers, and blockages over the occupied layers
Liberty      Timing model at each of ss_100C_1v60, tt_025C_1v80 and
             ff_n40C_1v95, one view a corner, in the ``func`` mode
Netlist      Verilog netlist of the final layout, with the nine scan chains
             stitched
SPEF         Parasitics of the routed wires, extracted once with the kit's
             extraction rules
SDC          Constraints of the ``func`` mode as applied to the final layout
===========  ================================================================

Each Liberty view is written in a session that holds only its own corner,
and its constraints leave out the input drivers, which the model would
otherwise count into every arc from a port. The ``shift`` mode is not part
of the views. Its constraints stay with the block's sources.

The SRAM macros have a typical Liberty view only, which is used at every
corner with a 10% derate. Every figure of the block's Liberty view on a path
through an SRAM is therefore an estimate.

7 Status and open items
=======================

The layout of run 19 (the flow of commit 753a574) on the frozen RTL passes
the whole sign-off of the block, and the views above are written from it.
Its pins stand where they stood in run 16. The figures of the passing run
are in the implementation runs (sign-off runs, section 3). Timing and power
on SRAM paths rest on the SRAMs' typical views and are estimates.

The list gives what is still open.

- The kit-update ECO database passes its acceptance check (no banned cell
  left, no macro or pin moved, 0.16% of the cells changed) and its own
  sign-off on the updated kit. Its views are written by the ECO stage into
  ``build/eco`` and are not yet gathered by the ``views`` target.
- The IR drop of the block is measured with its met5 pins as ideal
  sources. The drop of the chip grid that feeds those pins adds to it and
  must stay within the chip's share of the 3% limit.
- The SRAM macros' timing and power views are typical only.
