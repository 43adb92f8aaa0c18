..  ----------------------------------------------------------------------
..  floorplan_outline.rst
..  Derivation of the dfc outline and band heights
..  ----------------------------------------------------------------------

==========================
Outline and band heights
==========================

The outline follows from the synthesized netlist of ten engines (run 7
onwards). It is a 3:2 rectangle with its long edge south and a 20 um
margin from die to core. Cells, taps and macros fill 45% of the core at
placement.

1 Outline
=========

The floorplan script sums the area of every cell in the netlist, taking
each flip-flop at the area of the scan twin that replaces it, and the
area of the macros found by query. Two shares measured on the first
placements of the block complete the sum. Placement adds 25% to the cell
area of the scan netlist, almost all of it buffers for the 0.5 ns slew
limit on nets that cross the macro columns, and taps cover 1.64% of the
core outside the macros.

The table gives the terms.

================================  ==============
Term                              Value
================================  ==============
Cells of the scan netlist         343,916 um2
Cells at placement (x 1.25)       429,895 um2
Macros (seven 512x32, one FIFO)   2,182,482 um2
Tap share of the free core        0.0164
Target utilization                0.45
================================  ==============

With U the target, t the tap share, C the cell area at placement and M
the macro area, the core area A follows from U A = C + M + t (A - M):

    A = (C + M (1 - t)) / (U - t) = (429,895 + 2,146,689) / 0.4336 = 5,942,307 um2

The die width W then solves (W - 40) (2W/3 - 40) = A, which gives
3,035.3 um. The width is rounded up to three sites (1.38 um), so that the
height is exactly two thirds of it.

=====================  ==========================
Item                   Value
=====================  ==========================
Die                    3,036.00 x 2,024.00 um
Core                   2,995.52 x 1,980.16 um
Core area              5,931,609 um2
Placed utilization     45.08% (cells, taps, macros)
=====================  ==========================

The core is 0.2% smaller than the target area because its lower left
corner is moved onto the row and site grid.

2 Macro columns and bands
=========================

The three columns are 683.1 um wide and share the rest of the core width
as four channels of 236.6 um. The node SRAM of engines 8 and 9 and the
FIFO stand in the south band, the FIFO flush with the east core edge and
80 um above the south edge. Each SRAM's top edge lies 0.8 um above a
multiple of 6.9 um.

Each column is filled from the north edge down, every band being as high
as its logic needs at 60% density, and at least 40 um for routing at the
SRAM pins. The association's band also keeps a 15 um strip of rows along
each SRAM edge outside its region, for the buffers of the SRAM outputs.
The south band holds everything else. The floorplan report gives the
densities below.

=============  ==========  ==========  =======
Band           Logic um2   Band um2    Density
=============  ==========  ==========  =======
west upper     2,630       28,362      9.3%
west middle    193,916     347,056     55.9%
centre upper   8,200       28,362      28.9%
centre middle  16,435      31,259      52.6%
east upper     8,195       28,362      28.9%
east middle    16,414      31,259      52.5%
south          98,126      1,926,197   5.1%
=============  ==========  ==========  =======

The logic areas are those of the scan netlist, before placement adds its
buffers. The south band is large because the outline is set by the 45%
utilization, which the macros dominate (2.18 of 2.61 mm2).

3 Checks
========

The floorplan check of the placed design passed: utilization 46.2% in
run 5 and 45.1% from run 7, every macro R0 or MX with a halo, soft
blockages in the channels, 170 south pins in the written order and 20
scan pins on the west edge, nine chains, and routing layers met1 to met4.
The floorplan stage was also run at six and eight engines, each from its
own synthesis, and neither was placed. The table gives their outlines.

=======  ====================  ========  ===================================
ENGINES  Die um                Channels  Macro arrangement
=======  ====================  ========  ===================================
6        2,663.40 x 1,775.60   143.4 um  FIFO in the east column's upper slot
8        2,856.60 x 1,904.40   191.7 um  FIFO in the south-east corner
10       3,036.00 x 2,024.00   236.6 um  FIFO and node SRAM 4 in the south band
=======  ====================  ========  ===================================

Every band stayed at or below 60% in both, with the association's band
at 56%.

4 Outline at RTL freeze
=======================

The RTL was frozen at commit f60430b. Its synthesis (19,779 cells) gives
349,911 um2 of scan-netlist cells, so the same derivation yields a core of
5,959,588 um2 and the frozen die below. The floorplan report of that build
gives the other figures.

=====================  ==========================
Item                   Value
=====================  ==========================
Die                    3,040.14 x 2,026.76 um
Core margin            20 um
Placed utilization     45.1% (cells, taps, macros)
West middle band       56.3%
=====================  ==========================

The outline is frozen at this size. The table of section 3 and the
derivation of section 1 come from the earlier netlist of run 7.
