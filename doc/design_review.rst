..  ----------------------------------------------------------------------
..  design_review.rst
..  Failing cases found in review and their fixes
..  ----------------------------------------------------------------------

=====================
dfc design review
=====================

1 Scope
=======

The architecture of dfc was reviewed against the requirements before design
work began, by working concrete cases through it and recomputing its
budgets. Only faults shown by a failing case were kept. A second review of
the revised architecture followed. Every finding was accepted, and no
requirement was eased. The fixes are in the dfc specification and the dfc
interface specification.

A case is serious when it gives a wrong result, loses a word or a pair,
corrupts a table, hangs a stream, or misses a sign-off limit. Every case
below is serious.

2 Findings
==========

The table gives each finding with its fix and the test or run that covers
it. Test names are runs of the top-level testbench. The status column gives
the state of that test or run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 16 10

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Twelve oblique-only events wait while the normal stream is quiet,
       then a thirteenth arrives with its partner N. Releases made only on
       demand, at most eight per slot, left the partner in the delay line
       when N was scanned, and N came out unpaired. An isolated N late in a
       slot missed even a lone partner.
     - Serious
     - Releases run ahead at up to one per cycle. A scan starts only when
       release has caught up for its event and every staged release is
       written, and a slot starts when its event is ready.
     - phases, backlog
     - Not yet run
   * - DR-2
     - An oblique head older than half a wrap of the 20-bit time looks as if
       it lay in the future and blocks release, so every later normal event
       is unpaired. Window slots kept for several wraps pass the time gate by
       aliasing.
     - Serious
     - The front end sends a time mark after 2^16 quiet time units on either
       stream. Heads and slots older than the reference time minus the age
       limit are freed or cleared.
     - wrap
     - Not yet run
   * - DR-3
     - A walk is eight reads in 16 cycles. Events started every eight cycles
       on the same parity asked one node SRAM port for two addresses in half
       of their read cycles.
     - Serious
     - Event k starts at cycle 8k + (k mod 2), so even and odd events read
       on alternate cycles and each port serves one read a cycle.
     - workload (bit-exact), SRAM port assertion in every run
     - Not yet run
   * - DR-4
     - A node-table write behind event E1 landed while E1 was still in the
       association, and E1 walked the new node. Register writes changed the
       gates under accepted events. A readback with the FIFO full dropped its
       word or overran the FIFO.
     - Serious
     - A configuration packet waits at the ingress until every earlier
       normal event has reached the FIFO, and no later event passes until
       its access is done. A readback word takes a FIFO credit.
     - config
     - Not yet run
   * - DR-5
     - With the result link stalled, the oblique stream kept running. The
       full delay line forced releases that pushed the partners of held
       normal events out of the window, and after about 77 us every
       resumed normal event was unpaired.
     - Serious
     - A full delay line releases its head regardless of time only when no
       normal word waits. Otherwise it stops the oblique stream.
     - stall
     - Not yet run
   * - DR-6
     - The shared FIFO reset reached each side asynchronously. A core reset
       tore a word on the link, a report reset lost a started event or
       leaked a credit, results finished during a reset had nowhere to go,
       and a clear during a table write could write a wrong node.
     - Serious
     - Each FIFO side takes the other domain's reset through a two-flop
       synchronizer on its own clock. The output register is reset by the
       report reset alone. The credit is zero while the write side is in
       reset, and an eight-word holding buffer takes finished results. Chip
       selects are forced inactive in reset.
     - reset_core, reset_report, reset_both
     - Not yet run
   * - DR-7
     - The window row reads and the engines' operand selects mapped to 928
       to 1,312 mux4 cells. Replacing each in the kit-update ECO would
       change 10.3% to 14.6% of 36,000 instances, over the 10% limit.
     - Serious
     - Wide selects are one-hot AND-OR structures. Every synthesis reports
       the banned-cell count and the change count that it implies, and over
       6% the RTL is restructured before freeze. The frozen design is still
       closed on the kit as it stands.
     - Synthesis record in runs/ (banned-cell and projected change counts),
       ECO change count at its sign-off
     - Not yet run
   * - DR-8
     - A 200 um west middle band (0.137 mm2) could not hold the association
       (about 0.14 mm2), which would spill into the routing channels.
     - Serious
     - Band heights follow the logic area at no more than 60% local density.
       The west middle band is about 400 um.
     - Band-density report of the floorplan in runs/, global-route overflow
       map of the first placement in runs/
     - Not yet run
   * - DR-9
     - At ENGINES = 10 a fourth column needs 3,032 um against a 2,970 um
       core. At 6 three columns need 2,789 um against 2,601 um, and the
       FIFO does not fit the south band.
     - Serious
     - The floorplan script derives positions from ENGINES. At 6 the FIFO
       takes the east column's empty slot, and at 10 the fifth node SRAM
       stands in the south band beside the FIFO.
     - Floorplan and band-density report at the chosen ENGINES in runs/,
       floorplan check at the other two values
     - Not yet run
   * - R2-1
     - After 600 oblique events with the normal stream quiet, a late normal
       event freed the 448 heads left in the delay line. The 64 entries held
       by window slots stood next in ring order, so the write pointer was
       blocked, and the scan waited for a later head or an empty skid buffer.
       Both streams hung.
     - Serious
     - Freeing a head clears the whole window at the next slot boundary,
       since every slot is older still, and their entries are given back.
     - deadlock
     - Not yet run
   * - R2-2
     - A reset asserted just before a clock edge changed the SRAM address
       pins inside the macro's setup window while chip select was active,
       corrupting a node table.
     - Serious
     - Each domain's reset is synchronized on both edges, and every register
       is cleared from the synchronized signal, so nothing changes between
       clock edges. Chip selects are forced inactive from the same signal and
       in test mode.
     - reset_both (reset during a table write, tables read back intact)
     - Not yet run
   * - R2-3
     - A readback packet blocked at the ingress did not count as a waiting
       normal word, so a full delay line forced releases and pushed out the
       partners of stalled normal events.
     - Serious
     - A configuration packet waiting in the block counts as a waiting
       normal word, so a full delay line stops the oblique stream.
     - config
     - Not yet run
   * - R2-4
     - Oblique time marks advanced the ageing reference and aged out the
       partner of a normal event held by back-pressure.
     - Serious
     - The reference time for ageing is the time of the latest normal event
       or normal time mark that passed the association. Oblique time marks
       are accepted and discarded.
     - stall
     - Not yet run
   * - R2-5
     - An age limit near half a wrap let a stale candidate survive and pair
       a wrap later.
     - Serious
     - The age limit register is 18 bits and clamps a larger write to
       262143, so a step of 2^16 between time marks cannot carry a slot past
       half a wrap.
     - wrap (age limit written as 500,000)
     - Not yet run

3 Open points
=============

None of the covering tests or runs has been run yet. The status column is
updated as each one passes or fails.
