..  ----------------------------------------------------------------------
..  synthesis_size.rst
..  Cell count of the whole design and the choice of ENGINES
..  ----------------------------------------------------------------------

===============================
Synthesis size and ENGINES
===============================

1 Cell count
============

The first synthesis of the whole design, at the default of eight tree
engines, gave 17,803 standard cells, 7,998 of them flip-flops, with the
netlist written flat. Keeping the six units as modules, so that every
cell carries its unit's name for the floorplan, gave 17,873 cells, which
is 0.4% more. The trial synthesis below was then run at each accepted
size, on the same RTL, with the flow's settings (slow corner, registers
kept under their names, units kept as modules).

The table gives the result of each trial. Area is the standard-cell area
before the scan flops replace the plain flops.

=======  ===========  ==========  ===========  =================
ENGINES  Cells        Flip-flops  Clock gates  Cell area um2
=======  ===========  ==========  ===========  =================
6        17,307       7,445       37           262,303
8        18,199       7,964       41           276,341
10       19,282       8,483       45           290,941
=======  ===========  ==========  ===========  =================

An engine costs about 450 cells (251 of them flip-flops), so even ten
engines leave the block near half of the planned 36,000 cells. ENGINES is
set to 10, the accepted value nearest the plan, and the Makefile builds
that size. Nothing else was resized to reach the plan. At 10 the fifth
node SRAM stands in the south band, as the floorplan section of the dfc
specification sets out.

The RTL kept changing while the flow was brought up. At the revision the
placement runs use, ten engines give 19,202 cells with 8,483 flip-flops
and 290,846 um2 of cells.

2 Kit-update projection
=======================

Every synthesis writes ``cell_report.txt`` beside the netlist. The report
of the ten-engine netlist that the placement runs use is below.

::

    standard cells                 19202
    flip-flops                      8483
    clock gates                       45
    macros                             8
    banned by the kit update (count, changes each)
      mux4             0  x 4
      xor3             0  x 3
      xnor3            0  x 3
      dlygate          0  x 1
    banned cells                       0
    projected ECO changes              0  (0.00% of cells, limit 6% = 1152)
    ECO projection               within the limit

The trial netlists held between zero and one banned cell (a single xnor3
at six engines, three changes). The one-hot AND-OR selects of the window
and the engines leave no mux4, so the projection stays far below the 6%
at which the RTL would have to be restructured.

3 At RTL freeze
===============

The frozen RTL (commit f60430b) gives 19,779 standard cells with 8,565
flip-flops and 45 clock gates. Its cell report lists three xnor3 cells,
which project nine ECO changes (0.05% of the cells). Hold repair after the
clock tree adds nine dlygate4sd1 cells to the final layout, so the frozen
layout holds twelve banned cells in all.

4 Not covered
=============

The counts are before placement. Placement adds about 10,000 buffers
(see the placement record), which the projection does not include because
none of them is a banned cell.
