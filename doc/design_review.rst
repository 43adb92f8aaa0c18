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
requirement was eased. After the second review the backlog run of the bench
showed one more fault of the planned architecture, which is listed as B-1.
The fixes are in the dfc specification and the dfc interface specification.

A case is serious when it gives a wrong result, loses a word or a pair,
corrupts a table, hangs a stream, or misses a sign-off limit. Every case of
the architecture reviews is serious, and section 2.1 gives the severity of
each case of the compact derivative.

2 Findings
==========

The table gives each finding with its fix and the test or run that covers
it. Test names are runs of the top-level testbench. The status column gives
the state of that test or run on the frozen RTL, commit f60430b. A bench run
given as passed passes both in Verilator and in four-state simulation.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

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
     - phases and backlog pass at f60430b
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
     - wrap passes at f60430b
   * - DR-3
     - A walk is eight reads in 16 cycles. Events started every eight cycles
       on the same parity asked one node SRAM port for two addresses in half
       of their read cycles.
     - Serious
     - Event k starts at cycle 8k + (k mod 2), so even and odd events read
       on alternate cycles and each port serves one read a cycle.
     - workload (bit-exact), SRAM port assertion in every run
     - workload passes bit-exact at f60430b, and the assertion holds in
       all twelve runs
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
     - config passes at f60430b
   * - DR-5
     - With the result link stalled, the oblique stream kept running. The
       full delay line forced releases that pushed the partners of held
       normal events out of the window, and after about 77 us every
       resumed normal event was unpaired.
     - Serious
     - A full delay line releases its head regardless of time only when no
       normal word waits. Otherwise it stops the oblique stream.
     - stall
     - stall passes at f60430b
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
     - reset_core, reset_report and reset_both pass at
       f60430b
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
     - The synthesis of the final flow (run 30) holds no banned cell and
       implies no change, and its layout holds none either. The ECO of
       run 31 on the layout of run 30 changed 39 of 24,382 cells
       (0.16%) and moved no macro or pin, by its acceptance check. Its
       sign-off on the updated kit gave SIGNOFF PASS. Release 1.0's ECO
       (run 26) swapped the 5 dlygate4sd1 hold buffers of run 25.
   * - DR-8
     - A 200 um west middle band (0.137 mm2) could not hold the association
       (about 0.14 mm2), which would spill into the routing channels.
     - Serious
     - Band heights follow the logic area at no more than 60% local density.
       The west middle band is 514.96 um high in the frozen floorplan.
     - Band-density report of the floorplan in runs/, global-route overflow
       map of the first placement in runs/
     - Passes. The floorplan of f60430b holds the west middle band at
       56.3%. The global route of run 5, the first measured, has no
       overflow. The first global route of run 30 has
       10 tracks of overflow on 10 gcell edges, each with free tracks left,
       and the router ends with no violation.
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
     - Passes. Floorplans were built at 6, 8 and 10 engines, each with
       every band at or below 60%. The frozen one is at 10.
   * - R2-1
     - After 600 oblique events with the normal stream quiet, a late normal
       event freed the 448 heads left in the delay line. The 64 entries held
       by window slots stood next in ring order, so the write pointer was
       blocked, and the scan waited for a later head or an empty skid buffer.
       Both streams hung.
     - Serious
     - Freeing a head clears every slot written before it at the next slot
       boundary, since each is older still, and their entries are given
       back.
     - deadlock
     - deadlock passes at f60430b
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
     - reset_both passes at f60430b
   * - R2-3
     - A readback packet blocked at the ingress did not count as a waiting
       normal word, so a full delay line forced releases and pushed out the
       partners of stalled normal events.
     - Serious
     - A configuration packet waiting in the block counts as a waiting
       normal word, so a full delay line stops the oblique stream.
     - config
     - config passes at f60430b
   * - R2-4
     - Oblique time marks advanced the ageing reference and aged out the
       partner of a normal event held by back-pressure.
     - Serious
     - The reference time for ageing is the time of the latest normal event
       or normal time mark that passed the association. Oblique time marks
       are accepted and discarded.
     - stall
     - stall passes at f60430b
   * - R2-5
     - An age limit near half a wrap let a stale candidate survive and pair
       a wrap later.
     - Serious
     - The age limit register is 18 bits and clamps a larger write to
       262143, so a step of 2^16 between time marks cannot carry a slot past
       half a wrap.
     - wrap (age limit written as 500,000)
     - wrap passes at f60430b
   * - B-1
     - A full window aged by a normal time mark alone kept its 64 aged
       entries until the next normal event scanned it, because only a scan
       cleared aged slots. A backlog of 500 oblique events then found the
       delay line full after 448 of them and forced releases. These moved
       the ring position, so a tied pair later took the other partner and
       backlog word 127 came out wrong.
     - Serious
     - Every normal time mark runs a scan of the window, which clears the
       aged slots and makes no pair or payload read.
     - backlog
     - backlog passes at f60430b

2.1 Compact derivative
----------------------

The plan of ``dfc_compact`` (dfc specification, section 10) was read
against the requirements before its first kept layout, looking for
failures across the floorplan, the kit and the constraints. The table
gives each finding with its failing case, its fix and the run or test that
shows it fixed. CD-1 and CD-2 are serious; CD-13 was found by the block's
clock tree check on trial 32f, not by the reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CD-1
     - The derivative's own checks and CI ran only the block's early
       sign-off, on the original kit, the block's netlist and its die
       goal of 6,161,700 um2, so nothing judged the derivative's
       placement before routing.
     - Serious
     - The early sign-off of ``signoff/dfc_compact.toml`` runs on the
       derivative's own placement in CI (``compact-signoff-early``), and
       the check procedures take the configuration by variable.
     - ``make ci``
     - Passes on run 32's scripts
   * - CD-2
     - The power grid copied the block's straps and only printed a drop
       estimate. It chose no pitch or width from the current, would have
       built the same grid at any power density, and left the SRAM
       current out.
     - Serious
     - The floorplan script derives the met4 pitch from the densest
       current, the block's share of the drop and the rows of the
       narrowest channel, reports the SRAM current per met5 strap, and
       fails where no pitch meets the budget.
     - Floorplan report of run 32; the same script at 100 and 1,000
       times the power density
     - 135.70 um derived; 54.28 um at 100 times; fails at 1,000 times
   * - CD-3
     - An edge node column's inner channel was sized for half its engine
       nets, although its other side has no channel, and the west edge
       channel left out the 20 scan pins.
     - Minor
     - An inner channel takes all the engine nets of an edge column; the
       west edge channel counts the scan pins.
     - Floorplan report of run 32
     - Needs 198.3 and 162.7 um, widths 198.7 and 162.8 um
   * - CD-4
     - The outline took the block's 25% growth at placement, so the
       derivative placed at 63.9%, not 65%.
     - Minor
     - The growth is the derivative's own (9%), and the outline is set by
       the channels where they need more than the area.
     - Floorplan check of run 32
     - 63.5%, set by the channels (section 10.1)
   * - CD-5
     - The clock plan found only columns of two macros, so the node
       columns of three were counted as the south band.
     - Minor
     - Stacks of any height form a column, with a middle band between
       each pair.
     - Clock stage log of run 32; the block's DEF of run 30 rebuilt
       byte for byte
     - Bands of all three columns found
   * - CD-6
     - The equivalence check proved the derivative's netlist against the
       original Liberty, which still holds the banned cells.
     - Minor
     - The check takes the updated ss_100C_1v60 Liberty.
     - ``make compact-own-checks``
     - Equivalent (exit 0) on run 32
   * - CD-7
     - The banned cells stayed out only because the updated Liberty lacks
       them; a stage that read another Liberty could have used them.
     - Minor
     - Every step of the derivative names them dont-use, from the
       kit-update script's own list.
     - Banned-cell check of run 32
     - None of 230,695 cells banned
   * - CD-8
     - New make settings took their values from the environment, so an
       exported ``CONFIG`` or ``RCX_DIR`` could change the block's build.
     - Minor
     - They are set with ``:=`` and change only from the command line.
     - The block's DEFs of runs 30 and 31 rebuilt byte for byte
     - Equal
   * - CD-9
     - ``make compact`` wrote the layout and the views in two sub-makes,
       which race under ``make -j``.
     - Minor
     - One sub-make writes both.
     - ``make compact``
     - Fixed
   * - CD-10
     - The comparison of arrangements had no make target.
     - Minor
     - ``make compact-congestion`` writes the crowded places and their map,
       and the implementation runs give the commands of each trial.
     - Implementation runs, release 1.3
     - Trial 32w rebuilt by its command
   * - CD-11
     - The derivative's views carry the block's name ``dfc``, so two
       deliveries would hold two different ``dfc`` macros.
     - Minor
     - The manifest names the configuration, and the integration notes
       state which outline each view set holds.
     - Views check of the derivative
     - Passes
   * - CD-12
     - New checks and cases were untracked, so a commit of the make files
       alone would fail CI.
     - Minor
     - They are committed with the make files.
     - ``.ci/run`` from a clean clone
     - Passes
   * - CD-13
     - The feature unit's gated clock spans about 1 mm, and its top net
       reached 0.531 ns of slew at ss_100C_1v60 against the 0.5 ns limit
       (trial 32f).
     - Serious
     - Clock nets longer than a buffer's reach are buffered after the tree
       is built.
     - Clock tree check of run 32
     - Worst clock slew 0.425 ns

2.2 Spare cells and the metal-only ECO
--------------------------------------

The spare plan of ``dfc_compact`` and the plan of the ECO that makes
revision 2 on it (dfc specification, sections 10.8, 10.9 and 11) were
read against the requirements before the spare base was built for the
record, looking for faults that a failing case could show. The reading
used the plan's first build (trial 33a) for its evidence. The table gives
each finding with its failing case, its fix and the run or test that
covers it. SP-1 to SP-5 are serious.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SP-1
     - The spare flops are registers with no clock and no chain, so the
       own scan, placed-design and clock tree checks failed on all 70 of
       trial 33a, and the chain-length check on the final netlist failed
       on the first of them.
     - Serious
     - The four checks exempt exactly the flops whose clock and reset
       pins are on nets that only tie cells drive, found by connection,
       count them, and still fail on any other register off the chains
       or without a clock.
     - Planted copies with a spare flop on ``core_clk`` and one with a
       free reset (``check-faults``, ``check-clock-tree-fault``,
       ``check-scan-lengths-fault``); own checks of run 33
     - Pass; 75 spare flops counted apart
   * - SP-2
     - The ECO's frozen layers held li1, but the sign-off counts every
       li1-to-met1 via as an li1 shape, and a spare output that was open
       needs a new one, so any use of a spare would fail the layer check.
     - Serious
     - li1 is left out of the held layers, and the masks that change are
       counted from the layouts (section 11).
     - Sign-off of run 34, frozen layers
     - Frozen check passes; the li1 mask is unchanged in the GDS
   * - SP-3
     - The reach timed the spare at a fixed 0.3 ns input slew instead of
       the slew that the source gives the first leg; with that slew the
       1.25 ns budget gives 188 um, and trial 33a left 30 logic cells
       beyond it. The budget itself had no reason.
     - Serious
     - The derivation carries the source's slew into the spare, and the
       budget is the setup slack that 98% of the endpoints hold at
       ss_100C_1v60, 1.5 ns, giving 231 um. The plan keeps an allowance
       measured on the trials.
     - ``flow/spare_reach.py``; spare check of run 33
     - Largest distance 214.3 um
   * - SP-4
     - Every band got a group before the rest were shared by area, so the
       field band, with 56% of the logic, got 15 of 70 groups (0.71% of
       its logic) while thin bands got up to 73%.
     - Serious
     - The bands share 1% of the expected final cell area by logic area
       with no floor; the reach gives thin bands theirs. The spare check
       fails on a band below its share.
     - Spare check, band table; planted band shortfall
       (``check-spares-fault``)
     - Field band 23 groups for 21 needed
   * - SP-5
     - The spare check passed a used spare with a floating input and an
       open output, which neither equivalence checking nor LVS would see.
     - Serious
     - A used spare must have every input driven from elsewhere and its
       output loaded.
     - Planted ``used_open`` copy (``check-spares-fault``); spare check of
       run 34
     - Passes with six spares used
   * - SP-6
     - The identity select of the first draft, ``packet_index == 6``,
       lacked the register-read load term, so a patch on it alone would
       corrupt table readbacks at node index 6 modulo 16, of which the
       bench reads one and only for bit 0.
     - Minor
     - The patch takes the register-read load term into the select, and
       equivalence checking proves the ECO's netlist against revision 2.
     - Equivalence of run 34
     - Equivalent
   * - SP-7
     - The ECO holds the clock tree, so a spare flop cannot be used in
       this configuration.
     - Minor
     - Stated in section 10.9: a fix that needs a register must take the
       clock tree out of the frozen items, with a reason and its own
       check of the other sinks.
     - Specification, section 10.9
     - Stated
   * - SP-8
     - The cell classes counted 99 RTL registers named ``spare_*`` as
       spare cells.
     - Minor
     - Only instance names of the groups' pattern count.
     - Cell records of run 33
     - 1,200 spare cells counted
   * - SP-9
     - Neither CI nor the own checks ran the spare check on a real
       layout, only on planted copies.
     - Minor
     - CI runs it on the derivative's placement, and the own checks on
       the final layout.
     - ``make ci`` (``check-spares-placed``); own checks of run 33
     - Passes on run 33
   * - SP-10
     - The spare check never failed on band coverage.
     - Minor
     - It recomputes each band's logic from the layout and fails where
       the groups fall short of the share.
     - Planted band shortfall (``check-spares-fault``)
     - Fails as planted
   * - SP-11
     - The share was taken against the cells at insertion grown by 9%
       again, which global placement had already added, so the limit of
       2% would have let through 2.12% of the placed area.
     - Minor
     - The share is of the placed cells and the 7% that later stages
       add, measured at 6.1% on the trials.
     - Spare plan of run 33
     - 1.84% of the final cell area
   * - SP-12
     - Section 11 did not give the ECO's spares, the bound on rerouted
       nets or the masks.
     - Minor
     - Section 11 derives them from the patch.
     - Specification, section 11
     - Section 11.4

2.3 90 MHz grade
----------------

The timing plan and floorplan of ``dfc_fast`` (dfc specification,
sections 12.1 to 12.5) were read against the requirements and the grade's
limits after the report of the frozen RTL at 11.111 ns and before the
sign-off run, looking for faults in the budgets at the new period, the
half-period SRAM paths, hold at the fast corner, the ports and the
drop-in. The table gives each finding with its failing case, its fix and
the run or test that covers it. FG-1 and FG-2 are serious. No RTL was
changed, before or after the reading.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FG-1
     - The endpoint report put only port 0 of a node SRAM in the node
       walk, so the odd engines' walk on port 1 fell under other SRAM
       inputs, and chip selects from the reset synchronizer counted as
       node walk. The plan gave the node walk +0.810 ns where port 1 of
       ``u_node[1]`` keeps +0.535 ns.
     - Serious
     - The class takes both ports and only paths from the walk, and the
       reset's chip selects are a class of their own. A table of known
       endpoints, port 1 among them, tests the classifier, and a copy with
       one class changed must fail.
     - ``make check-slack-classes`` (in CI); specification, sections
       12.3 to 12.5
     - Node walk +0.535 ns in run 35
   * - FG-2
     - The synchronized core reset had no budget. It crosses the die
       through about 20 buffers that take 7 to 9 ns of the period, run
       30's reset recovery of +1.346 ns becomes -0.001 ns at 11.111 ns,
       and its chip select to ``u_delay_int`` was the worst path at
       placement (+0.277 ns).
     - Serious
     - Reset recovery and reset to chip selects are rows of the budget,
       and the plan names a reset tree bounded by macro column as the
       change that a faster grade would need.
     - Specification, sections 12.1 and 12.3; sign-off of run 35
     - Recovery +2.450, chip selects +0.517 ns in run 35
   * - FG-3
     - The budget table counted six classes that would miss where its own
       rows gave seven, left out the alignment unit, the scan ports and
       the reset, and took the core's loss from the FIFO's read, which
       runs on ``report_clk``.
     - Minor
     - The table is built from every class of run 30's report, with the
       scan ports at 8.555 ns and the FIFO read on ``report_clk``. Nine
       classes would miss.
     - Specification, section 12.1
     - Stated
   * - FG-4
     - The clock gate enables were budgeted at the full 10.778 ns, and
       the plan placed them inside one band, but the worst enable is
       captured 1.836 ns early at its gate and runs about 590 um from an
       ingress configuration register to the association's gates.
     - Minor
     - The budget is the period less the arrival difference, 8.942 ns
       on the worst enable, and the enable is named as a path that
       crosses bands.
     - Specification, sections 12.1 and 12.4
     - +0.241 ns in run 35
   * - FG-5
     - The skew budget took the placement goal's 0.556 ns below zero as
       time that the tree could spend, which has the sign the wrong way
       round.
     - Minor
     - The local skew that a path tolerates is its placement slack less
       the 0.10 ns kept for the routed wires, 0.18 to 0.31 ns on the
       tightest paths, against the builder's 0.20 ns aim.
     - Specification, section 12.2
     - Skew 0.233 ns at ss in run 35
   * - FG-6
     - The plan kept the block's clock script and reported none of the
       grade's trees, which are deeper (7 to 11 levels, 794 cells) and
       draw 10.77 mW at ss against 7.56 mW in run 30.
     - Minor
     - The grade's trees are given at every corner with their slew, and
       trial 35a, the frozen RTL at 12.5 ns on the updated kit (8 to 11
       levels, 843 cells), a clock stage with the original kit's wire
       values (the same 804 cells) and the clock depth report part the
       cause: the association's lane gates spread wider and the builder
       pads the other branches.
     - Own clock tree check of run 35; trial 35a
     - Stated, not removed
   * - FG-7
     - The SRAM clock-pin windows added a setup bound at ss to a hold
       bound at ff as if they were the same nanoseconds.
     - Note
     - Each bound is given at its own corner with the pin group that sets
       it, and no width is formed.
     - Specification, section 12.5
     - Stated
   * - FG-8
     - The pin check took whatever the block's build folder held as its
       reference, so a shared change that moved a pin in both layouts
       passed, and CI never compared the grade with the block.
     - Minor
     - The check requires the reference's SHA-1 to be run 30's, and an
       excerpt of run 30's outline and pins, generated from that DEF,
       lets CI compare the grade's placement with it.
     - ``make fast-own-checks`` (``check-pins``); ``make ci``
       (``check-fast-pins-placed``)
     - Passes on run 35, fails on a moved pin
   * - FG-9
     - Small figures: the cell count of the grade's synthesis named no
       source, 5.777 ns was truncated where 5.778 ns is the rounded
       figure, and no check held the placement goal.
     - Note
     - The count is the sign-off's synthesized cells (19,793), the
       budget reads 5.778 ns,
       and an own check compares the placement's slack with the goal,
       with a planted fault.
     - ``make check-placement-goal-fault`` (in CI)
     - Passes on run 35 (+0.408 ns)

2.4 Low-power revision
----------------------

The power plan and floorplan of ``dfc_lp`` (dfc specification, sections
13.1 to 13.6) were read against the requirements and the revision's
limits after the report of the frozen RTL in the revision's flow and
before the RTL change was committed, looking for faults in the gate
enables' timing, the read data after a cycle without a clock, scan,
resets, the FIFO's read side and savings that the report does not bear
out. The reading took the draft RTL and its trial layout (trial 36b) as
its evidence. No case is serious. The table gives each finding with its
failing case, its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - LP-1
     - Every gate enable holds the synchronized core reset, so reset to
       the gate enables is the revision's tightest class: in trial 36b the
       worst setup path of the layout runs from ``u_core_reset_sync`` to
       the FIFO write port's gate with +0.669 ns, and the FIFO's chip
       select keeps +0.866 ns, not the 1.6 ns that the plan gave. The
       gates' clock insertion is 0.34 to 0.39 ns, not 0.3.
     - Minor
     - The plan gives the reset to the gate enables as a class of its own
       with the trial's figures, and names a registered reset copy for
       each macro column as the change if it shrinks. The reset stays in
       the enable, so that no first access after a reset loses its clock.
     - Specification, section 13.3; sign-off slack of run 36
     - Stated
   * - LP-2
     - The SRAM clock pin windows were not derived again, and the gate
       adds a bound: the FIFO write port's early bound falls from 7.28 ns
       to about 0.7 ns, set by its enable. The typical corner had no
       windows.
     - Minor
     - The SRAM path report gives the setup and hold of each port gate's
       enable, and a window script gives each pin's window at all three
       corners, failing on a pin outside it.
     - ``make lp-sram-windows`` on run 36's extraction; specification,
       section 13.6
     - Run 36
   * - LP-3
     - The placement is timed with ideal clocks, where the gate's clock is
       not ahead of the launching registers, so the placement goal could
       not see the gate enables, which become the worst class at the
       clock-tree stage.
     - Minor
     - An own check times every SRAM port gate's enable at placement less
       an estimated lead of 1.0 ns (0.8 ns in trial 36b) against the
       placement goal, and fails on a lead far beyond it.
     - ``make check-lp-gate-enables`` and its fault, in the revision's
       own checks
     - Run 36
   * - LP-4
     - The port 1 squares of the two macros of each node column overlap by
       4.2 um across the 45.76 um channel.
     - Note
     - A square slides along its macro's edge by whole squares until it
       is clear, and the floorplan script fails when none is.
     - Floorplan log of run 36
     - Fixed
   * - LP-5
     - The kit's SRAM model holds the read data through a cycle without a
       clock, so the sign-off's bench and netlist simulation cannot see a
       design that relies on stale read data, and the plan said that the
       model gives nothing for such a cycle.
     - Note
     - The plan says what the model does and what the views promise, and
       the revision's own benches take a model that makes the read data
       unknown after its promise ends, with a planted fault in CI.
     - Specification, section 13.4; ``make lp-lockstep``
     - Fixed
   * - LP-6
     - The plan counted 3,097 registers on the tree clock where the report
       sums 3,101, and gave about 3 uW for a gate against 3.75 uW measured
       in trial 36b.
     - Note
     - The figures are the report's, with the four reset synchronizer
       flops named.
     - Specification, sections 13.1 and 13.2
     - Fixed
   * - LP-7
     - The plan did not describe the lock-step comparison or say whether
       equivalence checking could prove the change.
     - Note
     - The plan gives the lock-step bench, the duty monitor, their faults
       and run lengths, and what equivalence checking proves.
     - Specification, section 13.7
     - Fixed
   * - LP-8
     - Found after the reading, by the own placed-design check in shift
       mode on the first layout of the committed RTL: with ``test_mode`` in
       the gate enables, case analysis holds every enable at 0, timing
       takes the SRAM clocks for stopped although ``scan_en`` passes them,
       and 284 endpoints behind the SRAMs are unconstrained in shift mode.
     - Minor
     - ``test_mode`` leaves the gate enables and stays in the chip selects,
       so functional mode is unchanged and shift mode times the SRAM
       clocks as in the block.
     - ``make lp-own-checks`` (placed-design check in both modes); run 36
     - Fixed

2.5 1,024-event derivative
--------------------------

The plan of ``dfc_deep`` (dfc specification, sections 14.1 to 14.5, and
dfc interface specification, section 10) was read against the
requirements with the derivative's RTL and its first layout (trial 37a)
before the RTL and floorplan were settled, looking for faults in the
index widths and their wraps, full and empty at 1,024 entries with
entries held by window slots, bank conflicts in one cycle, resets while
both banks hold entries, the outline derivation, the pins on the longer
edge, IR with ten macros and SRAM timing with the longer wires. The
reading found the index widths, wraps, full and empty rules, bank
conflicts, resets mid-fill, identity, outline, pins and IR sound, each
with its own bench or figure. Three cases are serious. A tenth case came
from the first trial sign-off. The table gives each finding with its
failing case, its fix and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 16 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DD-1
     - The channels shared the core width evenly (115.6 um), with no
       demand behind the width. The route stage's global routing of trial
       37a was 782 tracks short, 407 of them on vertical edges of the
       channel between the second delay column and the centre node
       column, where 308 tracks were needed and 272 fitted.
     - Serious
     - Edge channels of 80 um and inner channels weighted by the measured
       demand, the association's region centred on the bank seam, a lower
       placement density, pin strips under the lower macros and a 150 um
       corridor between the delay and node columns' lower macros, each
       judged at the route stage's global routing (trials 37b to 37f).
     - Specification, section 14.3; implementation runs, release 1.7
     - Fixed
   * - DD-2
     - The core reset reached the delay line's chip selects and gate
       enables through about 40 buffers, and the placed timing report
       named the bank select: the write port's chip select of bank 0 kept
       +0.386 ns, and the gate enable check at placement was 0.061 ns
       from its goal (-0.564 ns after the 1.0 ns lead).
     - Serious
     - The write selects are registered by bank with the write, and each
       bank takes a copy of the core reset that releases one cycle later,
       placed near its macros. No access comes in the first two cycles
       after a reset, so no output changes.
     - Gate enable check of the derivative's own checks; lock-step
       bench, first accesses after each reset
     - Fixed
   * - DD-3
     - The sign-off bench ran only the block's cases, none of which takes
       the delay line past 512 entries, so a derivative with 512 entries
       passed it. A case under the folder of the derivative gets the
       plain procedure of the locked testbench, so its reset cases would
       pass without a reset.
     - Serious
     - The bench takes the derivative's ``banks`` and
       ``full_line/backlog`` cases, which fill the line to 1,024 and
       reach the aged slots' clears. The reset cases with both banks
       holding entries, the derivative's deadlock and ``full_line/config``
       are listed as misses of the locked testbench and run in the
       derivative's case bench. The sign-off plants a delay line of 512
       entries, which its bench must fail, and one of 1,023, which the
       capacity bench at the ports must fail.
     - Sign-off faults of ``dfc_deep``; ``make deep-case-bench``,
       ``make deep-capacity-bench``
     - Fixed
   * - DD-4
     - The association's region spanned the whole middle band
       (1,481.7 x 219.6 um), so each window bank's gated clock reached
       registers up to 1,643 um apart, and the tree ran 11 to 15 levels
       with 0.455 ns of skew.
     - Minor
     - A region 809.7 um wide centred on the bank seam, sized at the
       placement density.
     - Clock tree check of run 37 against the clock plan
     - Fixed
   * - DD-5
     - The capture registers of the read data sat at the east end of the
       band, so bank 0's read data crossed 1.0 to 1.35 mm and kept +2.018
       ns (payload) against run 36's +4.115 ns.
     - Minor
     - The region centred on the seam takes the capture logic between
       both banks' port 1 pins.
     - SRAM windows of run 37
     - Fixed
   * - DD-6
     - The interface specification said every output equals the block's
       below 512 entries, but a read of register index 8 differs.
     - Minor
     - Section 10 of the interface specification and section 14.1 name
       that readback as the one difference.
     - Lock-step bench, which excuses that word alone
     - Fixed
   * - DD-7
     - The middle band was sized without the macro halos, so the
       region stood at 61% at placement against the 60% of the rule.
     - Minor
     - The region is sized at the placement density and the band holds
       it with a halo and a pin strip at each SRAM edge.
     - Floorplan report of run 37
     - Fixed
   * - DD-8
     - The outline had 0.47% of headroom under the goal, and the
       floorplan script never compared it with the goal.
     - Minor
     - The script fails when the derived die exceeds 7,520,000 um2, and
       section 14.2 gives the headroom.
     - Floorplan of run 37
     - Fixed
   * - DD-9
     - The plan said the stream pins enter under both delay columns, gave
       no IR figure, and the design file named the revision's flow
       settings.
     - Note
     - Sections 14.3 and 14.5 corrected, and the design file names the
       derivative's settings.
     - Specification, section 14
     - Fixed
   * - DD-10
     - Found by the first trial sign-off: synthesis folded the reset
       synchronizers' scan bypass into the FIFO gates' enables, so that
       ``core_rst_n`` reached the read port's gate enable past the
       test-mode select, and the crossing check failed.
     - Serious
     - The bypass is a library multiplexer instance in the derivative's
       reset synchronizer, so the asynchronous port meets only its
       deselected input in functional mode.
     - Crossing check of run 37
     - Fixed

3 Verification
==============

The bench has twelve runs, which are workload, phases, backlog, gates,
wrap, config, stall, deadlock, reset_core, reset_report, reset_both and
random. At commit f60430b all twelve pass in Verilator and in four-state
simulation. The workload run gives 8.000 cycles per pair against the goal
of at most 8.0. The sign-off command's design, bench, coverage and mutant
checks pass on the same RTL. Its mutant checks catch 30 of 30 mutants of
the design and 20 of 20 mutants of its control logic. The egress changed at commit
60f5f00, whose read rule the stall and config runs now check by the
link's rate after a stall. On it the twelve runs pass in the sign-off of
run 38, with 8.000 cycles per pair and the same mutant scores.

4 Open points
=============

Every case is covered by a run on the frozen RTL or on its layout of run
30, and each of these runs passes. DR-7 also rests on the sign-off
of the ECO of run 31 on the updated kit, which gave SIGNOFF PASS. The
cases of the compact derivative are covered by run 32 and its sign-off,
which gave SIGNOFF PASS, and those of its spare cells and of the ECO by
runs 33 and 34, whose sign-off runs gave SIGNOFF PASS. The cases of the
90 MHz grade are covered by run 35, its own checks and CI. FG-6 is stated
but not removed: the grade's deeper tree of the updated kit stays. The
cases of the low-power revision are covered by run 36, its own checks and
CI, and LP-1 is stated: the reset stays in the gate enables. The cases of
the 1,024-event derivative are covered by run 37, its own checks and CI.
The runs of release 1.8 (38 to 44) on the changed egress repeat these
sign-off runs and own checks for every configuration, and each passes.
No other case is open.
