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
specification.

The table gives the physical figures that the chip floorplan needs.

===========================  ================================================
Item                         Value
===========================  ================================================
Outline                      3:2 rectangle, long edge south
Die                          2840 x 1893 um (trial figure until RTL freeze)
Signal layers used           met1 to met4
Power layers                 met4 and met5
Functional pins              170, south edge
Scan and test pins           20, west edge
SRAM macros inside           7
===========================  ================================================

The block uses met1 to met4 for its own signals and met4 and met5 for its
grid, and met5 over the block carries its supply straps, so the chip routes
no signal across the block.

2 Pins
======

2.1 South edge
--------------

The functional pins stand on the south edge in the front end's pin order,
from west to east. Every bus runs from bit 0 upward. The table gives the
order, numbered from the west end.

===========  ===========================================  =======
Position     Pin                                          Count
===========  ===========================================  =======
1            ``oblique_valid``                            1
2            ``oblique_ready``                            1
3 to 66      ``oblique_data[0]`` to ``oblique_data[63]``  64
67           ``normal_valid``                             1
68           ``normal_ready``                             1
69 to 132    ``normal_data[0]`` to ``normal_data[63]``    64
133          ``core_clk``                                 1
134          ``core_rst_n``                               1
135          ``report_rst_n``                             1
136          ``report_clk``                               1
137          ``result_valid``                             1
138          ``result_ready``                             1
139 to 170   ``result_data[0]`` to ``result_data[31]``    32
===========  ===========================================  =======

The clocks and resets stand between the front-end streams and the result
link, so each clock tree starts next to the pins of its own domain. The pin
coordinates and layers are those of the LEF view.

2.2 West edge
-------------

The scan and test pins stand on the west edge. The table lists them. Their
order along the edge is set by the pin placement and is given by the LEF
view.

=================  =====  ===============================================
Pin                Width  Use
=================  =====  ===============================================
``scan_en``        1      Scan shift enable
``test_mode``      1      Test mode
``scan_in``        9      Chain inputs, chains 0 to 7 on ``core_clk``,
                          chain 8 on ``report_clk``
``scan_out``       9      Chain outputs
=================  =====  ===============================================

Both ``scan_en`` and ``test_mode`` must be tied or driven low in functional
operation.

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
result link's receiver on that basis. The only crossing between the clocks
is inside the block.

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

The block's supply pins are its met5 straps, VPWR and VGND. The macros
inside take vccd1 and vssd1 from the same nets through the block's macro
grid, so the chip connects only the two block supplies.

The static drop inside the block is held to 3% of the supply on each rail,
taking 5 mW for each SRAM macro, 35 mW for the seven. This is the block's
share only. The drops of the levels of a hierarchy add, so the chip grid must
deliver the supply at the block's met5 pins within what the chip's own limit
leaves after the block's 3%.

The standard-cell power comes from the activity of the sustained workload
run, and is added to this section when that run has passed.

6 Hand-off views
================

The block's Makefile builds the views listed in the table.

===========  ================================================================
View         Contents
===========  ================================================================
GDS          Final layout, with the SRAM and standard-cell layouts merged
LEF          Abstract with the outline, pins, pin layers and blockages
Liberty      Timing arcs at ss_100C_1v60, tt_025C_1v80 and
             ff_n40C_1v95
Netlist      Verilog netlist of the final layout, with scan chains stitched
SPEF         Parasitics extracted at the max, nominal and min RC corners
SDC          Constraints of the ``func`` and ``shift`` modes
===========  ================================================================

The SRAM macros have a typical Liberty view only, which is used at every
corner with a 10% derate. Every figure of the block's Liberty view on a path
through an SRAM is therefore an estimate.

7 Open items
============

The block is not signed off yet, and none of the views above has been built
from a signed-off database. The list gives what is still open.

- The die size is a trial figure. It is set by trial synthesis and frozen at
  RTL freeze.
- The scan chains are stitched after placement. Until then ``scan_out`` is
  tied low.
- None of the testbench runs, the floorplan reports or the synthesis record
  that cover the design review has been run yet.
- The supply pin names and the pin layers are to be confirmed against the
  power grid and pin placement scripts.
- The order of valid, ready and data within each stream is to be confirmed
  with the front end's pin list.
- The standard-cell power figure waits for the sustained workload run.
- The kit-update ECO database and its views follow the block's sign-off.
