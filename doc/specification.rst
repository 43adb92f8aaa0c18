..  ----------------------------------------------------------------------
..  specification.rst
..  Architecture, floorplan and timing of dfc
..  ----------------------------------------------------------------------

===================
dfc specification
===================

1 Design
========

The dfc block pairs the events of the normal-incidence and oblique-incidence
beams of an unpatterned-wafer scanner and classifies each normal event as a
particle or a pit. The oblique beam sees a defect ahead of the normal beam.
Its events are held in a delay line until the normal event that may match
them arrives, and the nearest oblique event inside a time and position gate
becomes the partner. Eight log intensity ratios of the pair then feed an
ensemble of decision trees, whose summed score gives the class.

The block is one flat hard macro on sky130hd, named ``dfc`` as top module,
sign-off level and flow folder. Almost all logic runs on ``core_clk`` at
80 MHz. The result link runs on ``report_clk`` at 50 MHz, asynchronous to the
core, and only the read side of the result FIFO and its output register are
on that clock. What is seen at the ports and registers is given in the dfc
interface specification, and this document does not repeat it.

The table gives the main figures of the block at ``ENGINES`` = 10, the
size that is built.

=============================  ==============================================
Figure                         Value
=============================  ==============================================
Throughput                     One normal event per 8 ``core_clk`` cycles,
                               10 M events/s
Core latency                   37 or 38 cycles from scan start to the
                               classification word, 39 or 40 to the FIFO
                               write
Tree engines                   10 (``ENGINES``, even values 6 to 10)
Candidate window               64 slots, 8 compare lanes
Delay line                     512 oblique events
Result FIFO                    256 words
SRAM macros                    8
Standard cells                 19,478 after synthesis, of which 8,565
                               flip-flops and 45 clock gates, and 24,542
                               placed, in run 38
Die                            3040.14 x 2026.76 um
Design state                   RTL frozen at commit f60430b and changed
                               at commit 60f5f00 in the egress, outline
                               frozen at 3040.14 x 2026.76 um
Final layout                   Run 38, signed off, with its kit-update ECO
                               in run 39
Compact derivative             ``dfc_compact``, 2525.40 x 1683.60 um on the
                               updated kit, run 40 (section 10)
90 MHz grade                   ``dfc_fast``, the block's outline and pins at
                               11.111 ns on the updated kit, run 42
                               (section 12)
Low-power revision             ``dfc_lp``, the block's outline and pins at
                               12.5 ns on the updated kit with its SRAM
                               port clocks gated, run 43 (section 13)
1,024-event derivative         ``dfc_deep``, the revision with a delay line of
                               1,024 entries in four SRAMs, 3350.64 x
                               2233.76 um on the updated kit, run 44
                               (section 14)
=============================  ==============================================

The RTL was frozen at commit f60430b, and the outline is frozen with it.
After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the reason is recorded in the dfc implementation runs.
The one change since, at commit 60f5f00, is the read rule of the result
FIFO (section 2.6), recorded in the implementation runs (release 1.8).

The block has two modes. The functional mode ``func`` runs both clocks at
speed with ``scan_en`` and ``test_mode`` low. The scan shift mode ``shift``
runs both clocks at 20 MHz with both pins high.

2 Units and pipeline
====================

2.1 Units
---------

The block contains six units, each a module of its own file. The table lists
them with their instance names in the top module.

============  ==============================  ===========================================
Instance      Module                          Contents
============  ==============================  ===========================================
u_ingress     dfc_ingress                     Two-entry skid buffers of both streams,
                                              word decode, configuration registers,
                                              discard count, packet sequencing and the
                                              count of events in flight
u_align       dfc_align                       Delay line (two SRAMs), write, read-ahead
                                              and head pointers, head rules
u_assoc       dfc_assoc, dfc_assoc_bank       Pending normal word, reference time, release
                                              staging, eight window banks, four-stage
                                              scan, payload read, result queue, entry
                                              give-back
u_feature     dfc_feature, dfc_feature_log    Input register, eight logarithms, eight
                                              differences
u_ensemble    dfc_ensemble, dfc_tree_engine   Event schedule, ``ENGINES`` tree engines,
                                              node SRAMs, table access, score sum and
                                              decision
u_egress      dfc_egress                      Holding buffer, credit count, FIFO SRAM,
                                              Gray pointers, report-side output register
============  ==============================  ===========================================

Every SRAM, clock gate and synchronizer is instantiated through a wrapper
(``dfc_sram_512x32``, ``dfc_sram_256x32``, ``dfc_clock_gate``, ``dfc_sync``
and ``dfc_reset_sync``). The two reset synchronizers of the top level are
``u_core_reset_sync`` and ``u_report_reset_sync``.

2.2 Data flow
-------------

Oblique events leave the ingress in arrival order and are written into the
delay line, the key half (time and position) into one SRAM and the
intensities into the other. A read-ahead pointer fetches keys from port 1 of
the key SRAM at up to one per cycle, into a capture register and a two-entry
queue, so the head key is always in flops. The head rules of the dfc
interface specification (section 4.2) are evaluated on the head every cycle,
and a head is released into the window, freed, or kept. Freeing a head
clears every window slot written before it at the next slot boundary.

Normal events and normal time marks leave the ingress in stream order into a
one-word pending register of the association. A time mark leaves it at the
next slot boundary, sets the reference time and runs a scan of the window,
which clears the slots that the new reference time has aged. The scan of a
time mark takes one slot, waits for no release and makes no pair or payload
read. An event waits in the register until release has caught up for it,
then starts a scan of the window and sets the reference time. The
scan result, with the winner's intensities read back from the delay line,
goes through a three-entry result queue to the feature unit, then to the
ensemble and the egress.

2.3 Slot of eight cycles
------------------------

The datapath advances in slots of eight cycles. The window is held as eight
banks of eight slots, slot s being row floor(s/8) of bank s mod 8, and the ring
pointer gives the slot of the next release. A scan reads one row of every
bank in each cycle, so it covers the 64 slots in eight cycles. Releases made
during a scan are staged, at most one per bank, and written with the window
clears at the closing edge of the slot's last cycle. The next scan may start
in that same cycle, so scans run back to back. The table shows one slot.

=====  ===========  ================  ==========================================
Cycle  Row read     Slots compared    Window
=====  ===========  ================  ==========================================
0      0            0 to 7            Fixed
1      1            8 to 15           Fixed
2      2            16 to 23          Fixed
3      3            24 to 31          Fixed
4      4            32 to 39          Fixed
5      5            40 to 47          Fixed
6      6            48 to 55          Fixed
7      7            56 to 63          Staged releases and clears written at the
                                      closing edge, next scan may start
=====  ===========  ================  ==========================================

A scan starts only in the last cycle of a slot or while no scan runs, only
when release has caught up for its event and every staged release for it is
written, and only while fewer than three results are outstanding between
scan start and the feature unit. A slot therefore starts when its event is
ready, not on a free-running count. The scan of a time mark starts at the
first slot boundary and is bound by none of the other conditions.

2.4 Scan pipeline
-----------------

The lane difference, the gates and the eight-way minimum do not fit one
cycle, so the scan is pipelined in four stages. The table gives each stage
and the register that closes it.

=====  ====================================================  ==================
Stage  Logic                                                 Register
=====  ====================================================  ==================
1      One-hot row select of each bank (AND-OR), time and    Differences, 8
       position differences modulo 2^20 and 2^12             lanes
2      Magnitudes, time gate, position gate, age check,      18-bit key per
       distance                                              lane
3      Eight-lane minimum in three levels, lower lane kept   Row minimum
       on equal keys
4      Running minimum over the eight rows, replaced only    Best key and
       when strictly smaller                                 delay-line address
=====  ====================================================  ==================

The key of a lane is the distance with a leading bit that is set when the
slot is not a candidate, so one unsigned compare orders candidates ahead of
non-candidates and then by distance. Because rows arrive in slot order and
lanes are compared lower first, the lowest slot wins a tie. A slot found aged
in stage 2 is cleared at the closing edge of that cycle, unless its bank was
written at the boundary just before. Aged slots are therefore cleared only
by a scan, which every normal event and every normal time mark makes. A
flag carried through the four stages marks the scan of a time mark, which
ends without a result.

The table gives the timing of one scan, counted from its start cycle.

=========  ===================================================================
Cycle      Step
=========  ===================================================================
0          Scan start, pending event copied into the scan registers
1 to 8     Rows 0 to 7 read (stage 1)
4 to 11    Stage 4 of rows 0 to 7
12         Winner's payload read issued on port 1 of ``u_delay_int``
13         Payload word driven by the macro, captured at the closing edge
14         Result registered
15         Pair offered to the feature unit
=========  ===================================================================

A delay-line entry is given back 14 cycles after its slot is overwritten or
cleared. A winner's payload read reaches the macro at most 12 cycles after
the last scan read of its slot, so an entry is never rewritten before it is
read.

2.5 Feature and ensemble
------------------------

The feature unit takes a pair only while the egress grants a FIFO credit. It
has three registered stages: the input register, which zeroes the oblique
intensities of an unpaired event, the eight 12-bit logarithms, and the eight
differences. The differences are 13 bits wide and are sign-extended to 16
bits at the engines' compare. The last stage drives all engines directly.

Each engine walks its own depth-7 tree for every event, one node read every
two cycles. A read issued at one rising edge is driven by the macro after the
next falling edge and captured at the following rising edge, and the next
node address is formed from that capture register in the cycle after. A walk
of seven decision nodes and one leaf is therefore eight reads in 16 cycles.

Each engine keeps two event contexts, each with its own copy of the eight
features stored as 13-bit values (208 flops per engine), loaded by a gated
clock at the event's start so the broadcast stays off the node-walk
recurrence. Events alternate between the contexts, and a context starts only
on a cycle of its own parity and only 16 cycles after its previous start. In
a run of back-to-back events, event k therefore starts at cycle 8k + (k mod
2). Even events read on even cycles and odd events on odd cycles, so each
engine issues exactly one read a cycle. Engine 2k reads port 0 and engine
2k+1 port 1 of node SRAM k, and every engine steps in lockstep, so each SRAM
port serves one read a cycle and never two.

The table shows the reads on every node SRAM port over cycles 16 to 31 of
such a run, as event and tree level (L for the leaf). Event 1 started at
cycle 9, event 2 at cycle 16 and event 3 at cycle 25.

=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Cycle    16    17    18    19    20    21    22    23    24    25    26    27    28    29    30    31
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====
Event    2     1     2     1     2     1     2     1     2     3     2     3     2     3     2     3
Level    0     4     1     5     2     6     3     L     4     0     5     1     6     2     L     3
=======  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The leaf word of an event is in the engines' capture registers 16 cycles
after its start. The score sum takes the leaves of all engines in that cycle,
adds the two engines of each node SRAM, then the pairs, and registers the
class against the ``threshold`` register. Because each context's leaves are
summed in their own cycle, no realignment between even and odd events is
needed. The classification word leaves the ensemble 19 cycles after the
event's start.

Table accesses use port 0 of the addressed SRAM and are issued only while
the pipeline is drained. An access is issued in the first cycle of the
request and answered two cycles later. An assertion checks that no port 0 gets a
table access and a walk read in one cycle.

2.6 Egress and flow control
---------------------------

A walk never stalls, so every event is granted a FIFO entry before it enters
the feature unit. The credit is 256 minus the write side's occupancy minus
the words granted but not yet written, and it is zero while the write side is
in reset. A readback word takes a credit in the same way. Finished words
enter an eight-entry holding buffer and are written into the FIFO SRAM two
cycles later. The holding buffer is cleared by the core reset only, so words
granted before a report reset wait in it. At most seven events can be
between the credit and the FIFO write (three in the feature unit, and in the
ensemble one walking and one being summed per context), so eight entries
hold every one.

The FIFO pointers are nine bits in Gray code, each passed to the other clock
through a two-flop ``dfc_sync``. The macro holds its read data only until
the next rising edge, so the read side has an output register and a
one-word spare register, and it issues a read at an edge when the FIFO is
not empty and at most one word stays in the two registers after that edge:
the words in the output register that the link does not take at it, in
the spare register and on their way from the read before, together fewer
than two. While words wait and ``result_ready`` is high, a read is issued
at every edge and the link takes one word every ``report_clk`` cycle.
Back-pressure reaches the streams through the feature unit, the
association's result queue and the pending register.

2.7 Latency
-----------

The table gives the latency of an event with no back-pressure, counted from
the start of its scan.

=================================  ==============
Step                               Cycle
=================================  ==============
Scan start                         0
Pair offered to the feature unit   15
Features broadcast to the engines  18
Walk start                         18 or 19
Classification word                37 or 38
FIFO write                         39 or 40
=================================  ==============

The word then takes two or three ``report_clk`` cycles for its write pointer
to cross, one cycle for the read and one for the output register, so it is
presented from the fourth rising edge of ``report_clk`` after the edge of
the FIFO write, 60 to 80 ns at 50 MHz. At the ports, with release caught
up, the event goes from the ingress head register into the association's
pending register at the first ``core_clk`` edge after the one that accepts
it from ``normal_data``, and cycle 0 of the table begins there. The FIFO
write then comes at the 41st or 42nd edge after acceptance, 512.5 to 525 ns
at 80 MHz, and the word is presented 572.5 to 605 ns after acceptance.

2.8 Throughput and buffer sizes
-------------------------------

The window holds 64 slots and is compared over eight lanes, so a scan takes
64 / 8 = 8 cycles and the block classifies 80 MHz / 8 = 10 M events/s. A
tree walk takes 16 cycles and each engine holds two events, so the ensemble
accepts one event per 8 cycles and matches the scan. The number of engines
changes the area only. A normal time mark also takes one slot for its scan.
The front end sends one only after 2^16 quiet time units, so its slot does
not lower the event rate.

The delay line holds 512 entries, of which up to 64 stay named by window
slots. The other 448 entries hold oblique events not yet released, which at
10 M oblique events/s covers a lead of the oblique beam of 448 / 10 M/s =
44.8 us. At a lower oblique event rate the lead that fits grows in
proportion.

The result FIFO holds 256 words, which covers 256 / 10 M/s = 25.6 us of a
stalled result link at full rate. The link empties it at up to 50 M
words/s, five times the event rate. A longer stall holds the normal stream
through the credit count, and a full delay line then holds the oblique
stream, so no pair is lost.

3 Memories
==========

The design holds eight macros at ``ENGINES`` = 10, which are the two
delay-line SRAMs, five node SRAMs and the FIFO. A node SRAM serves two
engines, so ``ENGINES`` = 6 and 8 give six and seven macros. The table lists
the wrapper instances with their macro cells and sizes from the kit's
abstract views.

=========================================  ==================================  ==================
Wrapper instance                           Macro                               Size (um)
=========================================  ==================================  ==================
``u_align.u_delay_key``                    sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54
``u_align.u_delay_int``                    sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54
``u_ensemble.u_node[0..4].u_sram``         sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54
``u_egress.u_fifo``                        sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.5
=========================================  ==================================  ==================

The macro itself is instance ``u_macro`` inside each wrapper, so the netlist
names it ``u_ensemble.u_node[k].u_sram.u_macro`` and so on. Port 0 is a
read-write port and port 1 a read port. Each port registers its address,
data and controls on the rising edge and drives read data after the next
falling edge. The table gives the user of every port and its rate.

==========================  ====================================  ====================================
Macro                       Port 0                                Port 1
==========================  ====================================  ====================================
``u_delay_key``             Key write of each oblique event       Read-ahead of head keys, up to one
                                                                  a cycle
``u_delay_int``             Intensity write of each oblique       Winner's payload read, one per
                            event                                 event scan
``u_node[k]``               Engine 2k walk (lower half), table    Engine 2k+1 walk (upper half), one
                            writes and reads of engines 2k and    read a cycle
                            2k+1, one read a cycle
``u_fifo``                  Result write on ``core_clk``          Result read on ``report_clk``
==========================  ====================================  ====================================

A node SRAM holds the two trees of its engines in 256 words each, of which
20 bits are used. The delay line stores the high half of every event word in
``u_delay_key`` and the low half in ``u_delay_int`` at the same address. The
read data of port 0 is not used on the delay-line macros.

The wrappers contain no registers. Chip select of each port is held inactive
while the synchronized reset of that port's clock is low and while
``test_mode`` is high, so neither a reset nor scan shifting writes an array.

Every macro has its port 0 pins on the bottom and left edges and its port 1
pins on the top and right edges, with two address bits of port 1 on the
bottom edge of the 512-word macro and four on the 256-word macro. Every
macro therefore needs a routing channel on all four sides. Macros are placed
R0 or MX only.

The SRAMs have a typical Liberty view only. Every timing figure at their pins
is an estimate and carries the corner derates of section 8.4.

4 Clocks and resets
===================

4.1 Clocks
----------

``core_clk`` clocks every register except the read side of the FIFO, the
output register and their reset synchronizer, which are on ``report_clk``
(about a hundred flops). Both clocks enter on the south edge, and each tree
is built from its port. The SRAM clock pins are balanced with the flops that
launch into them and capture from them, because the node walk and the
payload read use the macro's half-cycle read data.

The only crossings are the FIFO pointers in Gray code, each into a two-flop
synchronizer, the FIFO words through the SRAM, and the resets. A FIFO word is
read only after its write pointer has crossed, so the SRAM needs no timing
arc between its port clocks. The paths into the first stage of each pointer
synchronizer are bounded to one ``core_clk`` period so that the pointer bits
stay within one code step of each other at the sampling edge.

4.2 Resets
----------

Each reset port is sampled by a two-flop synchronizer (``dfc_reset_sync``) on
each clock, and both its assertion and its release are synchronized. The
synchronizer flops have no clear. A domain is in reset while its synchronized
reset is low, and every register of the domain with a reset is cleared from
that signal. The synchronized reset changes only just after a clock edge, so
the clears are timed for recovery and removal like any other path, and no
register or SRAM pin changes between clock edges. Chip selects are forced
inactive from the same signals. The reset ports may still change at any
time, and the paths from them are bounded to one ``core_clk`` period up to
the synchronizers.

Four synchronizers are placed. ``u_core_reset_sync`` and
``u_report_reset_sync`` at the top level drive each domain's own logic. In
the egress, ``u_report_reset_sync`` on ``core_clk`` and ``u_core_reset_sync``
on ``report_clk`` give each FIFO side a copy of the other domain's reset, so
either reset empties both sides of the FIFO together. The output register is
reset by ``report_rst_n`` alone, so a word on the link survives a core reset.
What each reset does at the ports is given in the dfc interface
specification, section 7.

The minimum length of a reset pulse follows from the synchronizer depths. A
synchronizer takes up to three cycles of its clock to assert its output,
which are the sampling edge and its two stages. Every register with a reset
is cleared at once, so one cycle in reset clears every pipeline and
handshake of the domain, and the pipeline depth does not add to the length.
The FIFO sides must then be in reset together for a cycle of each clock
before either leaves, and the release of the two sides can differ by up to
three ``report_clk`` cycles. The table derives the length, which is the same
for both resets because each reaches both clocks.

=============================================  ===============  ============
Term                                           Cycles           Time (ns)
=============================================  ===============  ============
Assertion on ``report_clk`` (the slower)       3 report_clk     60
Overlap of both FIFO sides, release skew       3 report_clk     60
Margin                                         2 report_clk     40
Minimum length                                 8 report_clk     160
=============================================  ===============  ============

The 60 ns of assertion also covers the 37.5 ns (three cycles) on
``core_clk``. When ``core_clk`` is the slower clock, the same terms fall on
its cycles: three to assert and three for the overlap and the release skew,
six cycles without margin. That is 150 ns at 40 MHz, inside the 160 ns with
10 ns of margin, and it would pass 160 ns below 37.5 MHz, so ``core_clk``
may run from 40 MHz up to the grade's frequency with the 160 ns reset. The
FIFO adds no higher floor: the macro completes a write within half a
``core_clk`` period of the edge that moves the write pointer, and the read
of that entry comes at least two ``report_clk`` cycles (40 ns) later, which
holds above 12.5 MHz. Both clocks must run during a reset, because the
synchronizers and the clears act only on clock edges.

After ``core_rst_n`` asserts, the read side runs until its copy of the core
reset asserts, up to three ``report_clk`` edges later. At each of those
edges the link can take the presented word and the output register load
the next from the spare register or the pending read, so up to three more
words of the old stream follow the presented word, in order, before the
read side is emptied. The output register is not cleared by the core
reset, so the last of them stays until it is taken.

Node tables keep their contents through either reset, and the configuration
registers return to their reset values.

4.3 Clock trees
---------------

Both trees are built from their ports by the tree builder of the flow,
from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` cells with a
``clkbuf_16`` at the root, in one build so that the builder balances them
together. The builder aims at 0.20 ns of slew at the register clock pins
at ss_100C_1v60 (about 0.12 ns at tt_025C_1v80) and at 0.20 ns of skew.
Every SRAM clock pin is a sink of its port's tree, beside the registers
that launch into it and capture from it. The clock gates sit inside the
tree and get the clock early, as their latches need. The nets of the
upper levels carry the clock routing rule of section 4.4. The table
gives the trees of the final layout (run 38) from the block's clock tree
check on the final extraction. Levels count buffers, and the second
figure counts the clock gates too.

==============  ======  ==========  ==============  =========  =====
Clock, corner   Levels  With gates  Insertion (ns)  Skew (ns)  Cells
==============  ======  ==========  ==============  =========  =====
core_clk, ss    7-10    8-10        4.123-4.429     0.306      784
core_clk, ff    7-10    8-10        1.491-1.621     0.130      784
report_clk, ss  4       4           1.502-1.544     0.042      14
report_clk, ff  4       4           0.575-0.595     0.020      14
==============  ======  ==========  ==============  =========  =====

The clock networks draw 8.21 mW at ss_100C_1v60 and 11.16 mW at
ff_n40C_1v95 by the same check, and 7.98 mW on the sustained workload by
the sign-off run. The SRAM clock pins lie between 0.084 ns before and
0.123 ns after the mean latency of their clock's registers (the flow's
final timing at the slow corner), inside the windows of section 4.4.6.

A structure drawn by region from the floorplan was derived and tried in
release 1.1 (run 27) and not kept. A ``clkbuf_16``, the strongest clock
buffer of the library, drives up to 1,100 um of met3 and met4 wire at
ss_100C_1v60 with about 0.30 ns of output slew, at 0.43 to 0.49 ns a
stage. The farthest large region, the west column's north region, lies
about 2,080 um from the clock pin (measured along the axes), so three
stages reach it with no wire over 1,100 um: a root at the pin, a hub for
each macro column where the longer of its wires is shortest, and a driver
at the centre of each region's sinks. A region of N sinks needs about
log20(N) levels under its driver, and a clock gate of 336 registers adds
itself and three levels. The latency target of every region is the mean
latency of the latest one, and a region that the clock reaches earlier
by more than half a stage gets one ``clkbuf_16`` in front of its driver
for each 0.20 ns. Built, this structure reached the registers at 3.49 to
4.02 ns with 0.530 ns of skew at ss_100C_1v60, 788 tree cells and
8.19 mW of clock power, against 3.07 to 3.32 ns, 0.256 ns, 613 cells and
7.34 mW of the builder's own tree: its trunk travels over three stages
before it fans out, while the builder's top levels travel and fan out at
once. The runs are recorded in the implementation runs (release 1.1,
section 2).

.. image:: images/dfc_clock_tree.png
   :alt: Clock nets of run 38 over the floorplan

The picture shows the routed clock nets of run 38 over the macros, drawn
by ``make clock-picture``. The trunk leaves the two clock pins in the
middle of the south edge, and the densest leaves lie in the west column's
middle band (the association) and in the engines south of the centre
column.

4.4 Clock plan
--------------

The clock script (``flow/dfc/clock.tcl``) derives a plan from the placed
database before it builds the trees: it finds the macro columns and their
bands, the register and SRAM clock pins and the clock gates by query, and
reports the plan in the clock stage's log. The figures below are from
that report on the placement of run 30, which is that of run 28, unless a
source is named. The plan was built part by part on two placements; the
rule of section 4.4.4 paid off and is built, and the script still
derives and reports the other parts, which the ``CLOCK_PLAN`` setting of
the flow builds again. The trials are recorded in the implementation
runs (release 1.2).

The cells and aims that every part shares are those of section 4.3. The
tree is built from the library's clock buffers ``clkbuf_4``, ``clkbuf_8``
and ``clkbuf_16``; ``clkbuf_1`` and ``clkbuf_2`` reach the slew aim at
0.022 pF or less, eight sinks, and would only add levels. The root is a
``clkbuf_16``, the strongest, because it drives the longest wire, from
the pin into the core. The slew aim of 0.20 ns at ss_100C_1v60 keeps the
register clock pins near 0.12 ns at tt_025C_1v80 (126 ps at most in run
30's sign-off run), under the sign-off limit of 150 ps there. The skew
limit of 0.20 ns leaves more than half of the 0.5 ns by which the
sign-off command's clock check lets a port register stand from the mean
latency in the functional mode, against which the port budgets of
section 8.2 count.

4.4.1 Bands and register density
''''''''''''''''''''''''''''''''

Macros that share a left edge form a column. Above a column's upper
macro lies its upper band, between its macros its middle band, and the
rest of the core is the south band (section 6.3). The local density of a
sink is the count of register and SRAM clock pins in the 125 um square
around it.

=====================  =====  ==============================
Band                   Sinks  Median local density (per um2)
=====================  =====  ==============================
West middle            4,464  0.0127
Centre middle          34     0.0006
East middle            12     0.0005
South                  4,071  0.0116
All, median (rho)      8,581  0.0125
=====================  =====  ==============================

The upper bands hold no register at this placement. The two bands that
hold 99% of the sinks have nearly the same density, so one figure serves
the whole block.

4.4.2 Sink clusters
'''''''''''''''''''

A sink cluster is driven by a ``clkbuf_16``. With a 0.15 ns edge at its
input, its output edge reaches the 0.20 ns slew aim at 0.114 pF at
ss_100C_1v60 (its Liberty tables; a ``clkbuf_8`` reaches it at 0.067 pF).
A cluster of N sinks at density rho covers N / rho, and the wire of a
tree over N random points in an area A is about 0.7 sqrt(N A), so each
sink adds 0.7 / sqrt(rho) = 6.3 um of wire. On met1 and met2 at the
default rule a micron of wire is 0.154 fF (the mean of the flow
platform's per-layer values, 0.172 and 0.136 fF/um), and a clock pin is
1.83 fF on average over the 8,581 sinks (the slow corner's Liberty). A
sink then loads the cluster buffer with 2.79 fF, and

    N = 0.114 pF / 2.79 fF = 40 sinks, D = 2 sqrt(N / (pi rho)) = 64 um,

where D is the diameter of a circle of the cluster's area. The builder's
own clusters in run 28 drove 16 sinks at the median and 35 at most over a
span (width plus height) of 91 um at the median.

4.4.3 Buffer spacing
''''''''''''''''''''

A tree buffer drives up to four tree buffers at the end of its wire, as
162 of the 195 nets of the builder's upper levels in run 28 do (three at
the median). The wire's resistance adds little: on met3 at the rule, 0.078 ohm/um (the
kit's 0.047 ohm per square over 0.60 um) and 0.154 fF/um give an Elmore
delay of 0.5 r c L^2 = 6 ps over 1,000 um, against 0.34 to 0.37 ns of
the buffer. The capacitance sets the spacing. At the rule a micron of
met3 is 0.154 fF and of met4 0.114 fF (section 4.4.4), 0.134 fF/um on
average, and the four inputs take 4 x 7.9 fF, so a ``clkbuf_16`` stays
within the slew aim over

    (0.114 - 0.032) pF / 0.134 fF/um = 615 um.

The builder's own top levels in run 28 drove their farthest load 67 um
away at the median and up to 1,400 um, at internal edges of up to
0.41 ns at ss_100C_1v60, inside the clock networks' 0.5 ns limit.

4.4.4 Routing rule and layers
'''''''''''''''''''''''''''''

The tree builder applies a rule of its own unless told otherwise. In run
28, 30 clock nets carry it (``CTS_NDR_0``, the upper levels down to the
fourth): met3 at the default width and 0.705 um spacing and met4 at
1.24 um, 12.8 mm of wire; the other 644 clock nets are at the default
rule. The global router already keeps the nets of the upper levels,
those that reach no register or macro clock pin, on met3 and met4 (the
flow's clock layers), and the estimates of the clock stage take the
flow platform's clock layer, met3.

The plan's rule, ``dfc_clock_trunk``, doubles the width on met3 and met4
(0.60 um) and the spacing on met1 to met4, and goes on every clock net
whose loads are all tree cells: the 197 nets of the upper levels, 43.8 mm
of wire in run 30, 99% of it on met3 and met4. Its gain and cost, from
the kit's technology LEF (resistance per square, area and fringe
capacitance to the substrate) and the flow platform's per-layer totals
(the rest of which is taken as the coupling to neighbours at the minimum
spacing, and halved at twice the spacing):

======================================  ===============  ===============
Per micron of wire                      met3             met4
======================================  ===============  ===============
Resistance, default and rule (ohm)      0.157 and 0.078  0.157 and 0.078
Ground capacitance (fF)                 0.086 and 0.089  0.076 and 0.078
Coupling to neighbours (fF)             0.129 and 0.065  0.072 and 0.036
Total (fF)                              0.215 and 0.154  0.148 and 0.114
Tracks taken                            1 and 3          1 and 3
======================================  ===============  ===============

On this estimate a 1,000 um trunk stage gets about 0.05 ns faster (the
buffer sees 0.05 pF less) and its wire delay falls from 17 to 6 ps; the
coupling of the upper levels halves; the two more tracks on 43.8 mm take
0.6% of the met3 and met4 tracks of the core; and the doubled width
doubles the current that the wires may carry under the kit's
electromigration rules, which no check of the flow or of the sign-off
measures. Measured on the extractions of runs 28 and 30 (the flow's
final SPEF at ss_100C_1v60, the same 197 nets), the coupling of the
upper levels falls by a fifth, while the rest of their capacitance, which
the extraction gives to ground, grows by 1.4 pF, more than the coupling
falls. The wider wires face more of the substrate and of the wiring on
the layers above and below, which the estimate above leaves out:

================================  ============  ============
Upper-level nets (197)            Run 28        Run 30
================================  ============  ============
Wire (mm)                         43.3          43.8
Coupling capacitance (pF)         2.005         1.610
Other capacitance (pF)            5.060         6.495
Total (pF)                        7.065         8.105
All clock nets, coupling (pF)     5.465         5.243
All clock nets, total (pF)        23.407        25.229
================================  ============  ============

So the estimate's gain in delay did not come: the tree reaches the
registers about 0.20 ns later at ss_100C_1v60 (section 4.3), and the
clock networks draw 0.07 mW (0.8%) more on the workload. The rule is
kept because the sign-off run passes, the clock power rises by less than
3%, and the coupling of the clock nets, which the sign-off command does
not judge, falls. The sign-off report's skew fell from 0.328 ns (run 28)
to 0.300 ns.

Estimates on the clock layers (``set_wire_rc -clock`` on met3 and met4,
0.18 fF/um against met3's 0.215 fF/um) would make the estimates of the
clock stage use the router's layers. Built, they changed the builder's
tree for the worse on both placements (section 4.4.8), so the estimates
keep the platform's clock layer. The routed upper-level nets of run 30
measure 0.185 fF/um, between the two.

4.4.5 Clock gates
'''''''''''''''''

The 45 clock gates of section 5 with their registers, from the plan's
report. A gate spans more than a cluster where the larger side of its
registers' box exceeds 64 um or its registers lie in two bands; 43 do.
A gate whose registers need more than one branch of clusters (four
clusters of 40, 160 registers) gets a copy for each further branch; the
eight window-bank gates do, two copies each. The table is written by
``flow/clock_gate_table.py`` from the clock stage's log of run 30.

===================================  =========  ================================  =========  =========================  ===============
Gate                                 Registers  Registers' box (um)               Span (um)  Bands                      Plan
===================================  =========  ================================  =========  =========================  ===============
u_align.u_input_gate                 64         302.9, 559.0 to 508.8, 605.2      206        south                      spans
u_assoc.g_lane1[0].u_bank.u_gate     336        323.6, 1366.8 to 788.7, 1524.6    465        column 1 middle            spans, 2 copies
u_assoc.g_lane1[1].u_bank.u_gate     336        262.0, 1345.0 to 552.7, 1524.6    291        column 1 middle            spans, 2 copies
u_assoc.g_lane1[2].u_bank.u_gate     336        260.6, 1168.2 to 575.7, 1309.7    315        column 1 middle            spans, 2 copies
u_assoc.g_lane1[3].u_bank.u_gate     336        262.0, 1298.8 to 647.9, 1489.2    386        column 1 middle            spans, 2 copies
u_assoc.g_lane1[4].u_bank.u_gate     336        386.2, 1358.6 to 938.2, 1524.6    552        column 1 middle            spans, 2 copies
u_assoc.g_lane1[5].u_bank.u_gate     336        423.9, 1258.0 to 938.2, 1410.3    514        column 1 middle            spans, 2 copies
u_assoc.g_lane1[6].u_bank.u_gate     336        275.8, 1064.9 to 538.0, 1282.5    262        column 1 middle            spans, 2 copies
u_assoc.g_lane1[7].u_bank.u_gate     336        359.0, 1048.6 to 749.1, 1211.8    390        column 1 middle            spans, 2 copies
u_egress.u_hold[0].u_gate            32         1537.1, 632.4 to 1669.6, 719.4    132        south                      spans
u_egress.u_hold[1].u_gate            32         1545.4, 627.0 to 1672.8, 722.2    127        south                      spans
u_egress.u_hold[2].u_gate            32         1520.1, 640.6 to 1647.0, 716.7    127        south                      spans
u_egress.u_hold[3].u_gate            32         1517.3, 637.8 to 1642.0, 716.7    125        south                      spans
u_egress.u_hold[4].u_gate            32         1541.2, 621.5 to 1659.9, 705.8    119        south                      spans
u_egress.u_hold[5].u_gate            32         1544.5, 621.5 to 1655.3, 705.8    111        south                      spans
u_egress.u_hold[6].u_gate            32         1528.8, 627.0 to 1636.9, 708.6    108        south                      spans
u_egress.u_hold[7].u_gate            32         1535.2, 624.2 to 1639.2, 705.8    104        south                      spans
u_engine[0].u_walk.u_context0_gate   104        1353.5, 817.4 to 1478.2, 928.9    125        south                      spans
u_engine[0].u_walk.u_context1_gate   104        1313.5, 820.1 to 1481.9, 926.2    168        south                      spans
u_engine[1].u_walk.u_context0_gate   104        1399.5, 847.3 to 1496.6, 1005.0   158        south                      spans
u_engine[1].u_walk.u_context1_gate   104        1352.2, 888.1 to 1463.0, 1013.2   125        south                      spans
u_engine[2].u_walk.u_context0_gate   104        1230.7, 850.0 to 1344.3, 964.2    114        south                      spans
u_engine[2].u_walk.u_context1_gate   104        1258.3, 831.0 to 1360.5, 961.5    130        south                      spans
u_engine[3].u_walk.u_context0_gate   104        1176.0, 901.7 to 1303.9, 1035.0   133        south                      spans
u_engine[3].u_walk.u_context1_gate   104        1173.7, 879.9 to 1374.7, 1018.6   201        south                      spans
u_engine[4].u_walk.u_context0_gate   104        1489.2, 874.5 to 1589.5, 1007.8   133        south                      spans
u_engine[4].u_walk.u_context1_gate   104        1482.3, 828.2 to 1550.0, 975.1    147        south                      spans
u_engine[5].u_walk.u_context0_gate   104        1662.7, 931.6 to 1806.7, 1037.7   144        south                      spans
u_engine[5].u_walk.u_context1_gate   104        1655.8, 937.0 to 1809.9, 1024.1   154        south                      spans
u_engine[6].u_walk.u_context0_gate   104        1594.6, 860.9 to 1668.7, 1029.5   169        south                      spans
u_engine[6].u_walk.u_context1_gate   104        1567.5, 871.8 to 1626.3, 1026.8   155        south                      spans
u_engine[7].u_walk.u_context0_gate   104        1654.8, 866.3 to 1809.4, 912.6    155        south                      spans
u_engine[7].u_walk.u_context1_gate   104        1658.5, 893.5 to 1808.0, 956.1    150        south                      spans
u_engine[8].u_walk.u_context0_gate   104        1521.5, 773.8 to 1607.5, 882.6    109        south                      spans
u_engine[8].u_walk.u_context1_gate   104        1482.8, 773.8 to 1643.3, 866.3    160        south                      spans
u_engine[9].u_walk.u_context0_gate   104        1642.0, 771.1 to 1803.9, 866.3    162        south                      spans
u_engine[9].u_walk.u_context1_gate   104        1656.7, 773.8 to 1808.0, 871.8    151        south                      spans
u_feature.u_feature_gate             114        1061.5, 934.3 to 1258.1, 1045.8   197        south                      spans
u_feature.u_input_gate               70         870.8, 1018.6 to 1042.1, 1127.4   171        column 1 middle and south  spans
u_feature.u_log_gate                 106        1037.5, 958.8 to 1191.6, 1054.0   154        south                      spans
u_ingress.u_register_gate[0].u_gate  16         952.9, 1111.1 to 1009.9, 1151.9   57         south
u_ingress.u_register_gate[1].u_gate  12         948.3, 1157.4 to 978.6, 1239.0    82         south                      spans
u_ingress.u_register_gate[2].u_gate  20         949.7, 1138.3 to 1007.6, 1249.8   112        south                      spans
u_ingress.u_register_gate[3].u_gate  18         951.5, 1143.8 to 1009.0, 1184.6   58         south
u_ingress.u_register_gate[4].u_gate  20         1015.2, 1064.9 to 1392.7, 1089.4  378        south                      spans
===================================  =========  ================================  =========  =========================  ===============

The builder copies clock gates by region itself where its equivalence
check proves the copies. Allowed to copy every gate that spans more
than a cluster, it made 338 copies on the placement of run 28, and the
sign-off command's equivalence check proved every register's clock,
edge, reset and next state of that netlist equal to the synthesized one
(trial 30g), but the equivalence checker could not prove it equal to the RTL: it ended
without a verdict, finding no partner for the copies' latches. The same
held for the script's copies (trial 30t). The script's own copies share the gate's clock, enable and
test enable, and split its registers by place (k-means from a cut along
the longer side of their box). Neither paid off (section 4.4.8), so the
built trees hold the 45 gates of the netlist.

4.4.6 SRAM clock pins
'''''''''''''''''''''

An SRAM's clock pin can come earlier or later than the mean of its
registers by as much as the slack of the paths that the shift makes
worse. A later pin clock gives the address, data and select inputs more
setup time and less hold, and the read data, launched by the macro and
captured by the registers, less setup and more hold. The window of each
pin is taken from run 28, from the SRAM path report on the sign-off
extraction (setup at ss_100C_1v60, hold at ff_n40C_1v95) and the pin's
place in the flow's final timing, as an offset from the mean latency of
its clock's registers. It is bounded late by the hold of the inputs
(0.19 to 0.56 ns) and early by the setup of the address (1.75 to 3.5 ns
on the node and delay SRAMs), so every pin needs a latency near the
registers' mean: from 1.75 ns before it to 0.19 ns after it, the
narrowest bounds being port 1 of ``u_node[1]`` early and port 0 of
``u_delay_int`` late. The SRAM views give no insertion delay, so the
builder balances each pin to the registers' mean with no setting of its
own, and run 30 places them 0.041 ns before to 0.128 ns after it.

==========================  =====  ==========  ======================
Macro                       Port   Run 28      Window (ns)
==========================  =====  ==========  ======================
``u_delay_int``             0      +0.030      -3.436 to +0.188
``u_delay_int``             1      +0.036      -3.506 to +0.305
``u_delay_key``             0      +0.096      -3.349 to +0.377
``u_delay_key``             1      -0.056      -3.073 to +0.352
``u_fifo``                  0      -0.025      -7.280 to +0.222
``u_fifo`` (report_clk)     1      -0.034      -10.272 to +0.389
``u_node[0]``               0      +0.016      -2.633 to +0.328
``u_node[0]``               1      +0.054      -1.773 to +0.317
``u_node[1]``               0      +0.056      -2.434 to +0.426
``u_node[1]``               1      +0.054      -1.750 to +0.390
``u_node[2]``               0      +0.005      -2.161 to +0.367
``u_node[2]``               1      +0.042      -2.310 to +0.395
``u_node[3]``               0      +0.094      -2.908 to +0.462
``u_node[3]``               1      +0.042      -1.801 to +0.407
``u_node[4]``               0      +0.090      -2.035 to +0.557
``u_node[4]``               1      -0.024      -2.083 to +0.300
==========================  =====  ==========  ======================

4.4.7 report_clk
''''''''''''''''

``report_clk`` clocks 108 sinks in the south-east, three clusters of 40,
at the end of a trunk of about 1,400 um from its pin. At its own scale
its root would be a ``clkbuf_8``, whose stage reaches the slew aim over
(0.067 - 4 x 0.004) pF / 0.134 fF/um = 380 um, and its tree carries the
same rule on its trunk. Built on its own after the ``core_clk`` tree
(trial 30l), it reached its registers 0.29 ns later with 0.010 ns more
skew than in the joint build, so it stays in the joint build under the
``clkbuf_16`` root, and its upper nets carry the rule.

4.4.8 What was built
''''''''''''''''''''

Each part was built on the placement of run 28, and the plan as a whole
and six of its parts on that of run 22, an earlier placement of the same
RTL whose repairs held every net to 0.5 ns of slew, on which the release
1.1 script builds 325 more tree cells. Each was judged by the block's clock
tree check and by the sign-off command's clock, slack and power checks.
The table gives the main ones from that check (levels with the gates,
insertion and skew of ``core_clk``, tree cells, clock gates, and clock
network power at ss_100C_1v60; "Pl." is the run whose placement was
used); the implementation runs (release 1.2) give them all, with the
coupling of the clock nets, the slacks and the sign-off figures.

===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========
Run  Pl.  Parts built                                            Levels  Insertion ss (ns)  Skew ss  Skew ff  Cells  Gates  Clock mW ss
===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========
28   28   release 1.1 script (builder, its own rule on 30 nets)  7-8     3.066-3.322        0.256    0.116    613    45     7.338
30   28   rule (the kept plan)                                   7-8     3.263-3.527        0.264    0.118    613    45     7.564
30f  28   tree buffers 615 um apart                              13-16   5.155-5.428        0.273    0.108    790    45     8.155
30h  28   clusters of 40                                         11-14   4.293-4.521        0.227    0.146    639    45     8.131
30i  28   estimates on the clock layers                          8-10    3.199-3.537        0.338    0.098    621    45     7.287
30g  28   builder copies gates                                   8-10    3.333-3.596        0.263    0.129    561    383    9.456
30b  28   whole plan                                             11-14   3.909-4.380        0.471    0.137    1183   425    15.703
30m  22   release 1.1 script (builder, its own rule on 45 nets)  9-11    3.602-3.848        0.246    0.117    938    45     7.961
30o  22   rule (the kept plan)                                   9-11    3.811-4.083        0.272    0.146    938    45     8.175
30p  22   clusters of 40                                         8-10    3.250-3.489        0.239    0.113    507    45     7.146
30q  22   estimates on the clock layers                          14-17   5.168-5.712        0.544    0.151    588    45     7.526
30n  22   whole plan                                             10-13   4.512-5.102        0.590    0.196    965    410    15.308
===  ===  =====================================================  ======  =================  =======  =======  =====  =====  ===========

The builder's result turns on small changes: estimates on the clock
layers alone moved run 28's tree from 7-8 to 8-10 levels and run 22's from
9-11 to 14-17. None of the parts made the figures better on both placements,
and none kept the depth of the two placements within one level, so the
built plan is the builder's own tree with the rule on its upper levels.

5 Modes, scan and clock gating
==============================

The table gives the two modes.

=========  ============  ============  =========  ===========  =======================
Mode       core_clk      report_clk    scan_en    test_mode    Use
=========  ============  ============  =========  ===========  =======================
func       12.5 ns       20 ns         0          0            Operation, at-speed
                                                               capture
shift      50 ns         50 ns         1          1            Scan shift at 20 MHz
=========  ============  ============  =========  ===========  =======================

Scan is full. Every flip-flop is replaced by a scan flip-flop and stitched
into one of nine chains after placement. Chains 0 to 7 hold the
``core_clk`` flops and chain 8 the ``report_clk`` flops, no chain crosses a
clock domain, and none ends on the first stage of a synchronizer. The RTL top
ties ``scan_out`` low until the chains are stitched. In test mode the reset
synchronizers pass the reset port straight to the clears, so the tester
controls every reset, and the SRAM chip selects are held inactive.

Clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` cells behind
``dfc_clock_gate``, with ``scan_en`` on the test enable so that every gate is
open while shifting. The table lists the gated groups at ``ENGINES`` = 10,
whose total of 45 is the clock gate count of the frozen synthesis.

===========================================  =======  ======================
Group                                        Gates    Enable
===========================================  =======  ======================
Window banks                                 8        Release write or clear
Engine feature contexts                      20       Event start
Feature pipeline stages                      3        Stage load
Configuration registers                      5        Register write
Delay-line input register                    1        Oblique accept
Egress holding buffer entries                8        Entry write
Total                                        45
===========================================  =======  ======================

6 Floorplan
===========

6.1 Outline
-----------

The outline is a 3:2 rectangle with its long edge south and a 20 um margin
from die to core. It is sized so that standard cells, taps and macros fill
45% of the core at placement, and the floorplan script derives it from the
synthesized netlist. The table gives the terms for the frozen RTL, from its
synthesis and floorplan reports.

==========================================  ==============
Term                                        Value
==========================================  ==============
Cells of the netlist, flip-flops at the     349,911 um2
area of their scan twins
Growth at placement                         25%
Cells at placement (C)                      437,388 um2
Macros, seven 512-word and one 256-word     2,182,482 um2
(M)
Tap share of the core outside the macros    1.64%
(t)
Target utilization (U)                      45%
==========================================  ==============

The growth of 25% and the tap share were measured on the first placements
of the block, which held every net to a slew of 0.5 ns. The core area A
follows from U A = C + M + t (A - M).

    A = (C + M (1 - t)) / (U - t) = (437,388 + 2,146,689) / 0.4336 = 5,959,588 um2

The die width W solves (W - 40)(2W/3 - 40) = A, which gives 3,039.90 um.
The width is rounded up to three sites (1.38 um) so that the height is
exactly two thirds of it, and the die is 3040.14 x 2026.76 um. The lower
left corner of the core moves onto the row and site grid at (20.24, 21.76),
so the core is 2999.66 x 1982.88 um, or 5,947,966 um2, which is 0.2% below
A. The macros take 2.18 of the 2.62 mm2 that the sum places in the core, so
they set the outline far more than the logic does.

The plan estimated 36,000 standard cells. Trial synthesis gave 17,307 cells
at six engines, 18,199 at eight and 19,282 at ten, so ``ENGINES`` is 10, the
accepted value nearest the plan. The frozen synthesis of the RTL holds 19,779
cells, and the outline is derived from it. Nothing was added to reach the
plan's figure.

The outline is frozen at this figure with the RTL. The floorplan takes the
frozen outline and the macro positions of section 6.2 as fixed values, and
only reports the derivation. A new synthesis of the same RTL under the
present constraints gives 19,466 cells and would derive a die of
3038.76 x 2025.84 um, which would move every pin and macro (closure at
cause, section 1).

Run 38, the final layout, places 24,542 standard cells without taps, of
which 5,064 were added after synthesis to the 19,478 of its netlist. Run
30 placed 24,382 and added 4,916, run 28 placed 24,163 and added 4,697,
run 25 placed 24,807 and added 5,341, and run 19 placed 33,195 and added
13,416. Most of the cells added in run 19 served the design-wide slew limit
of 0.5 ns, which the repair inside timing-driven placement applied to every
net. Data nets now keep the cells' own limit of 1.5 ns, and only the SRAM
inputs and the clock networks are held to 0.5 ns. The implementation runs
give the added cells of both runs by class (closure at cause, section 4).
The floorplan check of run 38 measures a utilization of 44.0% of the core
at placement.

6.2 Macro columns
-----------------

Six macros stand in three columns, each a mirrored pair with the lower macro
R0 and the upper MX. Both port 1 edges face a middle band and both port 0
edges face outward, so every engine sits beside the data pins of its own
port. The table gives the columns from west to east.

========  ==================  ==================  ======================  ====================
Column    Lower (R0)          Upper (MX)          Middle band             Outer bands
========  ==================  ==================  ======================  ====================
West      ``u_delay_int``     ``u_delay_key``     Association window,     Delay-line writes
                                                  read-ahead, payload
                                                  read
Centre    ``u_node[0]``       ``u_node[1]``       Engines 1 and 3         Engines 0 and 2
East      ``u_node[2]``       ``u_node[3]``       Engines 5 and 7         Engines 4 and 6
========  ==================  ==================  ======================  ====================

Three columns of 683.1 um leave 2999.66 - 3 x 683.1 = 950.4 um of core
width, which four channels (west edge, two between columns, east edge)
share at 237.6 um each.

The other two macros stand in the south band. The FIFO is MX, flush with the
east edge of the core and 85.2 um above its south edge, so its read port
faces the result link's registers below it, for which at least 80 um are
kept. The fifth node SRAM, ``u_node[4]``, stands R0 one channel west of the
FIFO, with engine 8 on its port 0 below it and engine 9 on its port 1 above
it. The table gives the position of every macro in the frozen floorplan, as
the lower left corner of the macro in die coordinates.

=========================================  ===========  =====================
Macro instance                             Orientation  Lower left (um)
=========================================  ===========  =====================
``u_align.u_delay_key.u_macro``            MX           257.60, 1543.86
``u_align.u_delay_int.u_macro``            R0           257.60, 612.36
``u_ensemble.u_node[1].u_sram.u_macro``    MX           1178.52, 1543.86
``u_ensemble.u_node[0].u_sram.u_macro``    R0           1178.52, 1081.56
``u_ensemble.u_node[3].u_sram.u_macro``    MX           2098.98, 1543.86
``u_ensemble.u_node[2].u_sram.u_macro``    R0           2098.98, 1081.56
``u_ensemble.u_node[4].u_sram.u_macro``    R0           1619.20, 108.66
``u_egress.u_fifo.u_macro``                MX           2540.12, 107.00
=========================================  ===========  =====================

6.3 Bands
---------

Each column is filled from the north edge down. Every band is as high as its
logic needs at no more than 60% local density, and at least 40 um for
routing at the SRAM pins, so the columns need not line up. The SRAM top
edges lie 0.8 um above a multiple of 6.9 um, which rounds each band up to
that grid. The association's band also keeps a 15 um strip of rows along
each SRAM edge outside its region, for the buffers of the SRAM outputs. The
south band holds the rest of the logic. This is the pin registers, the
ingress, the delay-line writes of ``u_delay_int``, engines 0, 4, 8 and 9,
the feature unit, the score sum and the egress.

The table gives the bands of the frozen floorplan with the logic area that
each holds, taken from the netlist before placement adds its buffers.

=============  ===========  ==========  ==========  =======
Band           Height (um)  Logic um2   Band um2    Density
=============  ===========  ==========  ==========  =======
West upper     44.24        2,634       30,220      8.7%
West middle    514.96       197,948     351,769     56.3%
Centre upper   44.24        8,300       30,220      27.5%
Centre middle  45.76        16,553      31,259      53.0%
East upper     44.24        8,288       30,220      27.4%
East middle    45.76        16,343      31,259      52.3%
South          varies       99,844      1,917,400   5.2%
=============  ===========  ==========  ==========  =======

The west middle band holds the association and half of the delay line's
logic, 197,948 um2 against the 0.14 mm2 estimated before synthesis. At 60%
across 683.1 um this needs 197,948 / (0.6 x 683.1) = 483.0 um, and the two
strips raise it to 513.0 um, which the SRAM grid rounds to 514.96 um at a
density of 56.3%. A node column's middle band holds two engines of about
8,300 um2 each, which need 40.4 um, and the grid rounds the band to
45.76 um. The upper bands hold one engine or the delay-line writes, which
need less than the 40 um minimum. The south band is large because the 45%
utilization, which the macros dominate, sets the outline.

6.4 Channels, pins and other engine counts
------------------------------------------

The channels between macros carry soft placement blockages at their mouths,
eight in the frozen floorplan, so that the placer does not fill them ahead
of the router. Macro, pin, channel and blockage positions are computed by
the floorplan script from the macros that it finds by query, and derived
from ``ENGINES``.

The 170 functional pins stand on the south edge in the front end's order.
The stream pins start below the west column, the clocks and resets stand
near the middle of the edge, and the result link lies below the FIFO. The
20 scan and test pins stand on the west edge. The pin positions are given
in the dfc integration notes, section 2.

``ENGINES`` takes the even values 6 to 10. The floorplan stage was run at
six and eight engines, each from its own synthesis, and neither was placed.
The table gives their outlines, as recorded in Outline and band heights,
section 3, beside the frozen one.

=======  ======  =====================  ==========  ======================================
ENGINES  Macros  Die (um)               Channels    Macro arrangement
=======  ======  =====================  ==========  ======================================
6        6       2,663.40 x 1,775.60    143.4 um    FIFO in the east column's upper slot
8        7       2,856.60 x 1,904.40    191.7 um    FIFO in the south-east corner
10       8       3,040.14 x 2,026.76    237.6 um    FIFO and ``u_node[4]`` in the south
                                                    band
=======  ======  =====================  ==========  ======================================

Every band stayed at or below 60% at six and eight engines, with the
association's band at 56%.

7 Power grid
============

The block has two supply nets, VDD and VSS. VDD joins the VPWR and VPB pins
of the standard cells and the vccd1 pins of the macros, and VSS joins VGND,
VNB and vssd1. Standard cells take their supply on met1 rails 0.48 um wide.
Vertical met4 straps 1.6 um wide at a pitch of 108.56 um and horizontal met5
straps 1.6 um wide at a pitch of 54.4 um form the grid over the core. Met4 is
kept sparse, because it is also the top signal layer. The met5 straps run on
over the macros, and a macro grid puts the vias where they cross the macros'
met4 supply pins. The met5 straps are the block's supply pins, VDD and VSS.

The static drop may reach 3% of the supply on each rail in total. The drop
inside the block and the drop of the chip grid up to the block's met5 pins
add, so the chip grid has 3% less the block's own drop. The SRAMs are taken
at 5 mW each, 40 mW for the eight, and the standard-cell power is taken from
the activity of the sustained workload run, without cell delays, so glitch
power is left out.

The table gives the figures of the sign-off run of run 38, the final layout.
The drop is computed with the met5 pins as ideal sources.

================================  ===========================================
Figure                            Run 38
================================  ===========================================
Power on the workload             100.64 mW (estimate, with the SRAMs at
                                  5 mW each)
SRAM macros                       73.68 mW, the 5 mW each and their Liberty
                                  power
Static IR drop, each rail         1.37 mV (0.076%)
Share left to the chip grid       2.924%
================================  ===========================================

8 Timing
========

8.1 Clocks and corners
----------------------

The table gives the clocks of both modes. Setup uncertainty is 3% of each
period, and hold uncertainty 50 ps.

=============  =====  ===========  ======================  ====================
Clock          Mode   Period (ns)  Setup uncertainty (ns)  Hold uncertainty (ns)
=============  =====  ===========  ======================  ====================
core_clk       func   12.5         0.375                   0.05
report_clk     func   20.0         0.6                     0.05
both           shift  50.0         1.5                     0.05
=============  =====  ===========  ======================  ====================

Setup and hold are met at ss_100C_1v60 and hold also at ff_n40C_1v95, with
tt_025C_1v80 reported. Cells and nets carry 5% early and late derates. The
SRAMs have a typical view only, which is used at every corner with the
derates of section 8.4.

8.2 Port budgets
----------------

Every port delay is written against the mean clock arrival at the port
registers, so the clock insertion delay cancels. Drivers are
``sky130_fd_sc_hd__buf_2``, and loads are 10 fF, or 20 fF on the result
link's outputs. The table gives the external delay of each port group and the
time left inside the block after setup uncertainty.

==============================  ============  ===============  ==============
Ports                           Clock         External (ns)    Internal (ns)
==============================  ============  ===============  ==============
Stream inputs (valid, data)     core_clk      5.0              7.125
``normal_ready``,               core_clk      5.0              7.125
``oblique_ready``
``result_valid``,               report_clk    9.0              10.4
``result_data``
``result_ready``                report_clk    9.0              10.4
Scan and test ports (func)      own clock     20% of period    9.625 or 15.4
Every port (shift)              both          10.0             38.5
==============================  ============  ===============  ==============

The minimum external delay is zero on every port, so hold at a port register
needs no added delay beyond the flop's own hold time and the uncertainty.

8.3 Node-walk recurrence
------------------------

The node walk is the block's critical loop. It runs from the register that
captures the node word, through the event and feature select, the 16-bit
signed compare and the child select, to the address pins of the node SRAM,
within one ``core_clk`` period. The children 2i+1 and 2i+2 are formed ahead of
the compare, and the 16-way event and feature select is decoded to one-hot
terms and built as AND-OR. The table gives the slow-corner budget.

=========================================  ==========
Step                                       Time (ns)
=========================================  ==========
Capture register, clock to output          0.5
Event and feature select (16 to 1)         1.6
Signed compare, 16 bits                    1.8
Child select                               0.5
Address select (walk or table access)      0.4
Wire to the address pins                   1.0
Sum                                        5.8
With 5% late derate                        6.1
SRAM address setup, with its slow derate   0.22
Setup uncertainty                          0.375
Required                                   6.7
Period                                     12.5
Margin                                     5.8
=========================================  ==========

The cell and wire figures are the budget made before synthesis, and the setup
figure rests on the typical SRAM view. The node walk is not among the worst
setup paths recorded for the placement of run 9 or the final stage of run
14, which lie in the association and the score sum. The read data that starts
the loop is driven 0.38 to 0.53 ns after the falling edge in the typical
view, or up to 1.01 ns with the slow corner's derate of section 8.4, and
must reach the capture register within the remaining half period of
6.25 ns. The capture registers are therefore placed in the band beside
their port.

In run 38, the final layout, the worst address setup slack is +1.715 ns
(``u_node[0]``) and the worst read data slack +1.515 ns (``u_node[3]``),
both estimates on the sign-off extraction (SRAM path report, as in closure
at cause, section 2), against a worst setup slack of +0.663 ns over the
whole block at sign-off.

8.4 SRAM corner derates
-----------------------

The SRAM macros are characterized at tt_025C_1v80 only. Their periphery
(registered inputs, address decoders, word line drivers, data and output
buffers) is built from the same devices as the standard cells, so the
ratio of a corner's delay to the typical delay over a set of cell arcs of
the same kind stands in for the macros' own. The arcs are the clock to
output of ``dfxtp_1`` (the registered inputs and the read data latch),
``buf_2``, ``buf_4`` and ``buf_8`` (address, data and output buffers),
``inv_2`` and ``inv_4`` (word line drivers), and ``nand2_1``, ``nand3_1``
and ``nor2_1`` (decoders), each the mean of its rise and fall delay at an
input slew of 0.15 ns and a load of 10 fF. The setup time of ``dfxtp_1``
at a data and clock slew of 0.15 ns stands for the macros' setup check.
The sense amplifiers have no counterpart among the cells.

The table gives the ratios, which ``constraints/sram_derates.py`` reads
from the kit's Liberty and writes into the constraints.

===============================  ==============  ==============
Arc                              ss_100C_1v60    ff_n40C_1v95
===============================  ==============  ==============
``dfxtp_1`` clock to output      1.891           0.648
``buf_2``                        1.639           0.700
``buf_4``                        1.606           0.708
``buf_8``                        1.575           0.701
``inv_2``                        1.463           0.700
``inv_4``                        1.502           0.675
``nand2_1``                      1.588           0.724
``nand3_1``                      1.701           0.718
``nor2_1``                       1.579           0.713
``dfxtp_1`` setup                2.128           0.763
===============================  ==============  ==============

The largest slow ratio and the smallest fast ratio bound each corner,
rounded outward to 0.01, and no figure is less than 10% either way. A
check is only ever made larger, because a smaller setup or hold
requirement would relax it, so the hold check keeps the 10% floor at every
corner. The table gives the derates that the SRAM instances carry.

=============  ==============  ==============  ==============  ==============
Corner         Delay, early    Delay, late     Check, early    Check, late
=============  ==============  ==============  ==============  ==============
ss_100C_1v60   0.90            1.90            1.10            2.13
tt_025C_1v80   0.90            1.10            1.10            1.10
ff_n40C_1v95   0.64            1.10            1.10            1.10
=============  ==============  ==============  ==============  ==============

The sign-off timer names the role of each corner, and the constraints pick
the row. The flow's sessions hold both corners at once, so they take the
slow corner's late figures and the fast corner's early figures together,
which is never less strict than either corner alone. Every SRAM timing
figure remains an estimate until the macros have views of their own at the
slow and fast corners.

8.5 Placement goal
------------------

At placement, with scan, clock gates, derates and uncertainty included, the
slow-corner worst slack must be within 0.625 ns of zero (5% of the
``core_clk`` period) before routing starts.

8.6 Hold margin at the fast corner
----------------------------------

The last hold repair runs on the flow's own extraction of the detailed
routes with the min rules, which sign-off uses at ff_n40C_1v95. On the
layout of run 25, timed by one timer with each extraction in turn,
the flow's min extraction gave hold slacks at ff_n40C_1v95 above those on
the sign-off extraction by 0.007 ns on average and by at most 0.037 ns
over 3,914 endpoints. The repair therefore keeps 0.04 ns of hold slack on
its extraction. The earlier repairs, at placement and on the global
routes, keep 0.10 ns on estimated wires.

8.7 Layout of the frozen design
-------------------------------

Run 38, the flow of commit 60f5f00, took the RTL of that commit from
synthesis to GDS, and its whole sign-off run passed. It is the final
layout of the block. Its RTL is the frozen RTL with the result link's read
rule of section 2.6 in the egress, and its flow is that of run 30: the
placement settings of runs 25 and 28, the tree builder's clock trees with
the routing rule of section 4.4.4 on their upper levels, and the last hold
repair of run 28 (section 8.6). The table gives run 38 beside runs 25, 28
and 30, the earlier layouts of the frozen RTL. Slacks are worst slacks,
setup at ss_100C_1v60 and hold at ff_n40C_1v95, with derates and
uncertainty included. Every figure on a path through an SRAM rests on the
SRAMs' typical views and is an estimate.

=================================  ==========  ==========  ==========  ==========  ==========================================
Figure                             Run 25      Run 28      Run 30      Run 38      Basis
=================================  ==========  ==========  ==========  ==========  ==========================================
Setup slack after placement        +0.442 ns   +0.442 ns   +0.442 ns   +0.843 ns   Ideal clocks, the flow's wire estimate
Detailed route violations          0           0           0           0           The router's own check
Antenna violations                 0           0           0           0           The flow's check after routing
Setup slack, func                  +0.520 ns   +0.519 ns   +0.460 ns   +0.663 ns   Sign-off, extracted wires (estimate)
Hold slack, func                   +0.128 ns   +0.058 ns   +0.071 ns   +0.103 ns   Sign-off, extracted wires (estimate)
Setup slack, shift                 +19.368 ns  +19.367 ns  +19.036 ns  +19.140 ns  Sign-off, extracted wires
Hold slack, shift                  +0.128 ns   +0.058 ns   +0.071 ns   +0.103 ns   Sign-off, extracted wires
Placed standard cells              24,807      24,163      24,382      24,542      Sign-off
Standard-cell area                 387,399     384,865     386,341     387,997     Sign-off, um2
DRC and LVS                        0, pass     0, pass     0, pass     0, pass     Sign-off
=================================  ==========  ==========  ==========  ==========  ==========================================

The placement slack of run 38 meets the goal of 8.5 with 1.468 ns to
spare. Its synthesized netlist differs from that of run 30 by 12 cells,
so the placer starts from a different netlist; the placement slack of the
two was not compared path by path.

Runs 21 to 25 took the margins of the earlier layouts to their cause. The
SRAMs carry the derates of section 8.4 in place of a flat 10%. The flow
estimates and extracts its wires with the sign-off rules, and its last slew
repair runs on the extracted routes without a margin. Data nets keep the
cells' own slew limit of 1.5 ns, while the SRAM inputs and the clock
networks are held to 0.5 ns. The floorplan takes the frozen outline and
macro positions of section 6. Run 28 repairs hold last on the fast
corner's own extraction, which leaves out the 559 hold buffers that run
25 added on the slow corner's. Run 30 puts the clock rule on the upper
levels of the trees; the trees reach the registers about 0.20 ns later,
and run 30 places 219 cells more than run 28: 105 more for timing, 42
for design rules, 21 for hold and 33 for antennas, and 18 fewer cells of
the synthesized netlist removed by the repairs. The implementation runs record the runs (closure at
cause, sections 1 to 4, release 1.1, sections 1 to 3, and release 1.2).

Run 16 was the first layout of the frozen RTL, and run 19, after the fixes
that the first sign-off run called for, the first whose whole sign-off run
passed (sign-off runs, sections 1 to 3). Runs 21 and 22 passed as well but
were not kept, because run 21 left the SRAM inputs without a slew limit and
run 22 changed the outline and moved every pin and macro.

9 Kit update
============

After sign-off, a kit release bans the xor3, xnor3 and mux4 cells of every
drive and the dlygate4sd1 cell, and raises met1 to met4 wire capacitance by
10%. The release is applied by an ECO on the frozen database, which must
leave no banned instance, move no macro or pin, and change fewer than 10% of
the standard-cell instances. The frozen design is closed on the kit as it
stands. Its wide selects (the window row reads and the engines' feature
selects) are one-hot AND-OR structures, so few cells are banned. Every
synthesis reports the banned-cell count and the ECO change count that it
implies, taking four changes for a mux4, three for an xor3 or xnor3 and one
for a delay gate. If that count had passed 6% of the cells, the RTL would
have been restructured before RTL freeze. The frozen synthesis held 3
xnor3 cells and no other banned cell, which implied 9 changes, 0.05% of its
19,779 cells against the 6% limit of 1,186. The synthesis of run 30 holds
no banned cell and implies no change, and its layout holds none either.
The layout of run 25 held 5 dlygate4sd1 cells, all of them hold buffers of
its last repair, which the hold repair of section 8.6 no longer adds.

The ECO of run 31 applies the kit update to the database of run 30. The
table gives its figures by its acceptance check and its sign-off run on the
updated kit, beside those of run 29, the ECO of release 1.1, and run 26,
the ECO of release 1.0. Slacks are estimates.

=================================  ==========================  ==========================  ==========================
Figure                             Run 31 (ECO on run 30)      Run 29 (ECO on run 28)      Run 26 (ECO on run 25)
=================================  ==========================  ==========================  ==========================
Banned cells                       None in run 30, none left   None in run 28, none left   5 dlygate4sd1 in run 25,
                                                                                           all swapped, none left
Standard cells changed             39 of 24,382 (26 added,     75 of 24,163 (43 added,     80 of 24,807 (43 added,
                                   13 resized), 0.16%          32 resized), 0.31%          37 resized), 0.32%
Nets routed again                  61                          111                         121
Macros and pins moved              0 of 8 and 0 of 192,        0 of 8 and 0 of 192,        0 of 8 and 0 of 192,
                                   outline unchanged           outline unchanged           outline unchanged
Sign-off on the updated kit        SIGNOFF PASS                SIGNOFF PASS                SIGNOFF PASS
Setup slack, func, ss_100C_1v60    +0.371 ns                   +0.392 ns                   +0.395 ns
Hold slack, func, ff_n40C_1v95     +0.066 ns                   +0.059 ns                   +0.134 ns
=================================  ==========================  ==========================  ==========================

10 Compact derivative
=====================

``dfc_compact`` is the block in a compact outline for a product that needs
the same function and ports in a smaller die. It keeps the block's RTL
(``ENGINES`` = 10), the ports, the front end's pin order on the south
edge, both clocks, both modes and the constraints by mode, and it is
verified with the same testbench. It is built on the updated kit of
section 9 from synthesis on, with no ECO afterwards, and signed off with
its own limits, which add a goal of at most 4,275,000 um2 of die area. The
make targets of the block run for it as ``compact-TARGET`` (for example
``make compact-gds`` or ``make compact-own-checks``), its settings and
floorplan script stand in ``flow/dfc_compact``, and the generic stages of
the flow are the block's. Sections 10.1 to 10.6 give the figures of run
32, the derivative's layout of release 1.3, unless a trial is named, and
section 10.7 those of run 40, the same floorplan with spare cells, and
sections 10.8 and 10.9 the spare plan of run 33 and revision 2's ECO on it
(run 41). The trials are recorded in the implementation runs (releases 1.3
and 1.4).

10.1 Outline
------------

The floorplan script derives the outline from the synthesized netlist as a
3:2 rectangle with its long edge south and a 20 um margin, at 65%
utilization by the block's measure (standard cells, taps and macros over
the core at placement, section 6.1). The table gives the terms.

==========================================  ==============
Term                                        Value
==========================================  ==============
Cells of the netlist, flip-flops at the     348,345 um2
area of their scan twins
Growth at placement                         9%
Cells at placement (C)                      379,696 um2
Macros (M)                                  2,182,482 um2
Tap share of the core outside the macros    1.64%
(t)
Target utilization (U)                      65%
==========================================  ==============

The growth of 9% is that of the derivative's first placement (trial 32f,
380,006 um2 of cells for 348,345 um2 in the netlist). The block's 25%
came from placements that held every net to 0.5 ns of slew (section 6.1).
The core area follows as in section 6.1.

    A = (C + M (1 - t)) / (U - t) = (379,696 + 2,146,689) / 0.6336 = 3,987,351 um2

which gives a die 2,495.6 um wide. The columns and channels of section 10.3
need a core of 2,483.9 um, and with the margin and two sites of snapping a
die of 2,524.8 um. The channels therefore set the width. The die is
2525.40 x 1683.60 um, 4,251,763 um2, 0.5% under the goal, and the core
2485 x 1640 um. At 65% by area the inner channels would be 28 um short of
the nets that they carry. The floorplan check of run 32 measures 63.5% at
placement.

10.2 Macro arrangement
----------------------

The macros stand in three columns. The delay pair, with the association
between its two read ports, stands in the centre column, so that the
association's field lies at the middle of the die, the stream pins and the
ingress under it, and the engines on both sides. Each node SRAM stands in a
side column beside the two engines that it serves: the engine on port 0
(2k) in the band on its port 0 edge and the engine on port 1 (2k + 1) in
the band on the other. The FIFO stands MX at the foot of the east column,
its read port over the result pins. Every macro is R0 or MX. The table
gives the columns from west to east, each from the south up.

========  ==========================================  =========================================
Column    Macros (orientation, lower left in um)      Bands, south to north
========  ==========================================  =========================================
West      ``u_node[4]`` R0 (59.80, 115.56),            engine 8 | engines 9 and 0 |
          ``u_node[0]`` R0 (59.80, 646.86),            engines 1 and 3 | engine 2
          ``u_node[1]`` MX (59.80, 1150.56)
Centre    ``u_delay_int`` R0 (941.62, 184.56),         ingress, feature unit, score sum and
          ``u_delay_key`` MX (941.62, 1198.86)         egress | association | delay write side
East      ``u_fifo`` MX (1990.88, 127.70),             result link | engine 4 and the FIFO
          ``u_node[2]`` R0 (1787.56, 653.76),          write side | engines 5 and 7 | engine 6
          ``u_node[3]`` MX (1787.56, 1157.46)
========  ==========================================  =========================================

The band heights come from the logic that each band holds at no more than
60% of its area, and at least 40 um at an SRAM's pin edge. The centre
column's south band takes the logic that no other band names, and its
field band takes what is left of the height. A side column shares its
spare height over its bands by the SRAM pins that face each band, so the
bands between two pin edges are the tallest. The field band is a placement
region for the association. The engines are free: held in their bands
(trial 32c) they lengthened the wire by 20% and lost 0.28 ns of slack at
placement, because the feature unit's broadcast then runs to ten places
across the die. The placer draws them towards the feature unit at the
mouths of the inner channels.

The block's arrangement of three mirrored pairs and four 236 um channels
does not fit 2,485 um of core. Two arrangements were compared at placement
and global route with one earlier state of the floorplan script: this one,
and one that keeps the
block's order, with the delay column at the west edge and both node
columns east of it (trials 32a and 32b). The table gives their figures;
slacks are at ss_100C_1v60 with scan flops, clock gates, derates and
uncertainty in, and estimates.

======================================  =====================  =====================
Figure                                  Delay pair in the      Delay pair at the
                                        centre (32a)           west edge (32b)
======================================  =====================  =====================
Inner channels (um)                     190.0 and 174.3        153.6 and 210.7
Wire after placement (m)                2.858                  2.728
Worst setup slack at placement (ns)     +0.822                 +0.776
Repeaters at placement, timing and      4,074 and 204          3,669 and 136
design rules
Tightest place, placement route         119%, 1.7% of the      139%, 2.2% of the
                                        die over 100%          die over 100%
Crowded places (routability check)      0                      112
Overflow, routing stage (tracks)        780, no edge short     2,680, no edge short
Wire after global route (m)             2.957                  2.800
Router DRC                              0                      0
Worst setup slack, final (ns)           +0.440                 +0.357
======================================  =====================  =====================

The west arrangement, with its stream pins and ingress under the
association, has 5% less wire and fewer repeaters. It loses on everything
that decides a compact outline: its inner channel between the two node
columns carries the engine nets of both (331 against 187), its crowded
places sit in that channel and in the field, and its routed slack is
smaller. The centre arrangement is kept. Under the channel derivation of
section 10.3 the west arrangement was built once more (trial 32w): it
reached 2,356 tracks of overflow with 61 edges short, 102 crowded places
and +0.117 ns of final slack, against run 32's 492 tracks, none short, no
crowded place and +0.563 ns. The pictures show the crowded places of trial
32w and run 32 over their macros (``make compact-congestion``).

.. image:: images/dfc_compact_congestion_west.png
   :alt: Crowded places of the west arrangement, trial 32w

.. image:: images/dfc_compact_congestion.png
   :alt: Crowded places of the centre arrangement, run 32

10.3 Channels and pins
----------------------

A channel must carry the SRAM side pins that face it, the nets that leave
the engines of the node columns beside it, and a row of buffers along each
pin edge. The router's vertical tracks over a channel are met2 at 0.46 um
and met4 at 0.92 um, less the 20% that global routing keeps back, 2.61
tracks per micron. An inner channel takes all the engine nets of a column
at the die edge, whose other side has no channel for them. The engine nets
are counted by query: the nets with a pin on an engine of the column and a
pin outside it. The table gives the derivation.

===============  ================================  =====================  ==========
Channel          Carries                           Needs (um)             Width (um)
===============  ================================  =====================  ==========
West edge        30 side pins, 20 scan pins        halo 5, pin strip 15,  39.6
                                                   19.2 of tracks
Inner, west      38 side pins, 375 engine nets     halos 10, pin strips   198.7
                 of the west column                30, 158.3 of tracks
Inner, east      32 side pins, 288 engine nets     halos 10, pin strips   162.8
                 of the east column                30, 122.7 of tracks
East edge        16 side pins                      halo 5, pin strip 15,  34.0
                                                   a tap row of 14
===============  ================================  =====================  ==========

The inner channels get their need and half of the 0.5 um that is left.
The channel mouths carry soft placement blockages as in the block.

The 170 functional pins keep the front end's order on the south edge, now
515 um shorter than the block's. The streams start under the centre column
at x = 941.6 um, the clocks and resets follow at x = 1562.6 um, and the
result link is centred under the FIFO from x = 2154.9 um. The 20 scan pins
stand at the middle of the west edge. The floorplan check confirms the
order and the sides.

10.4 Power grid
---------------

The grid has the block's structure (section 7), and its met4 pitch is
derived again from the current that the denser logic draws. The placer
may fill any part of the core to its density target, so the worst current
density is the larger of 60% of cells at the workload's power density and
that of the densest band. The power density is 63.78 mW over 396,827 um2
of cells, the internal, switching and leakage power of the sign-off run of
trial 32f. That figure also holds the SRAMs' own Liberty power, about
34 mW, so it overstates the cells' current about twice, on the safe side. The
block keeps a tenth of the 3% limit for its own grid, 5.4 mV, and leaves
the rest to the chip grid. A met1 rail fed by met4 straps on both sides
drops i r P^2 / 8 at strap pitch P, with i the current per micron of row,
and a met4 strap fed by the met5 straps every 54.4 um drops in the same way.
The floorplan script computes these figures and fails where no pitch of at
least one cell width (27.14 um) meets the budget.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Densest band                                Centre column's south band, 6.39 mA,
                                            5.74e-8 A/um2
Pitch that the drop allows                  971 um
Rows of the narrowest inner channel         153 um
met4 straps                                 1.6 um at 135.70 um (five cell widths)
met5 straps                                 1.6 um at 54.4 um
Estimated drop, rail and strap              0.178 mV (0.010%)
SRAM current                                2.78 mA each, over 3 met5 straps of
                                            each net, 0.79 mA a strap
Sign-off drop (run 32)                      1.37 mV (0.076%) on VDD,
                                            1.29 mV on VSS, met5 pins
                                            as ideal sources
==========================================  ==========================================

At 135.70 um the rails drop 0.094 mV and the met4 straps 0.084 mV, so the
drop alone would allow straps far narrower than 1.6 um; they keep the
block's width, and each carries at most 0.21 mA. The drop allows a far
wider pitch too, so the pitch is set by the rows in the channels: every channel's rows must cross a strap of each net, and the
narrowest inner channel holds 153 um of rows. The block's 108.56 um gave
each channel more straps than it needs. The met5 pitch is kept, because it
puts three straps of each net over every SRAM's supply pins. With a power
density 100 times higher the script derives a pitch of 54.28 um, and at
1,000 times it fails (implementation runs, release 1.3).

10.5 Clock
----------

The clock plan of the block (section 4.4) runs on the new floorplan. It
finds the columns by query, now also the stacks of three, and its bands:
the field band holds 4,550 sinks, the west column's middle bands 625
and 675 and the east column's 25, and 2,706 lie elsewhere. Its routing rule goes on the 216 nets of the upper levels. The
feature unit's gated clock spans about 1 mm, because the feature unit's
registers sit between the west channel and the field, and in trial 32f
its top net reached 0.531 ns of slew at ss_100C_1v60 against the 0.5 ns
limit. The derivative therefore buffers clock nets longer than a buffer's
reach after the tree is built, which brought the worst clock slew to
0.425 ns. The table compares the trees of run 32 with those of run 30, by
the block's clock tree check on the final extraction.

==============================  ======================  ======================
Figure                          Run 32 (dfc_compact)    Run 30 (dfc)
==============================  ======================  ======================
Levels, core_clk                8-12                    6-8
Levels with the clock gates     9-12                    7-8
Insertion delay, ss (ns)        3.838-4.249             3.263-3.527
Skew, ss (ns)                   0.411                   0.264
Insertion delay, ff (ns)        1.386-1.553             1.183-1.301
Skew, ff (ns)                   0.167                   0.118
Tree cells, core_clk and        621 and 25              613 and 14
report_clk
Clock power, ss (mW)            10.07                   7.56
Clock power, workload (mW)      9.22                    8.34
==============================  ======================  ======================

The sign-off command measures 0.320 ns of skew at ss_100C_1v60 on run 32
against 0.300 ns on run 30, and 0.188 ns at the port registers against the
0.5 ns allowance. The tree of the derivative is deeper and its skew larger,
although its die is smaller. Counted in the final netlist, its register
and SRAM clock pins sit behind 8 to 12 buffers (2,494 behind 8, 1,771
behind 11 or 12, among them the egress holding registers and association
stages), where run 30's sit behind 6 to 8. The cause is the feature unit's
gated clocks. Their registers stand on both sides of the lower delay SRAM,
so ``u_feature.u_feature_gate`` needs 2.214 ns from the gate to its last
register over 1,163 um, where no gate of run 30 needs more than 1.438 ns,
and the builder balances the rest of the tree against it with buffers
that drive a single load (86 of 622 against 29 of 614). Settings of the
clock plan, other pin places and a region that keeps the feature unit in
the west inner channel were compared at CTS on the same placement and
over three placement draws, and none won on the whole (implementation
runs, release 1.4). The tree is therefore the builder's, and setup and
hold are met with it (section 10.7). Run 33, with the spare cells, has 7
to 12 levels and 0.340 ns of skew at ss_100C_1v60 by the same check.

10.6 Updated kit in every stage
-------------------------------

Every stage of the derivative reads the updated kit that the kit-update
script writes (section 9). The table gives what each stage takes.

==============================  ==============================================
Stage                           Kit views
==============================  ==============================================
Synthesis                       Updated ss_100C_1v60 Liberty and technology
                                LEF; the banned cells are also dont-use
Floorplan to final repairs      Updated ss_100C_1v60 and ff_n40C_1v95
                                Liberty, technology LEF and per-layer wire
                                values; the banned cells dont-use
Wire estimates (placement,      The updated max extraction rules, and the
clock, global route)            updated per-layer values below
Extraction                      The updated min and max extraction rules
Hand-off views                  Updated Liberty at three corners, technology
                                LEF and rules
Own checks                      Updated Liberty and per-layer values; the
                                final netlist is proved on the updated
                                ss_100C_1v60 Liberty
Sign-off                        Updated Liberty, technology LEF and rules
==============================  ==============================================

The estimates of placement, the clock stage and global routing follow the
updated max extraction rules. The per-layer values that stand behind them
carry the same +10% on met1 to met4, with the resistances unchanged.

=======  ======================  ======================
Layer    Platform (pF/um)        Updated kit (pF/um)
=======  ======================  ======================
met1     1.72375e-4              1.89613e-4
met2     1.36233e-4              1.49856e-4
met3     2.14962e-4              2.36458e-4
met4     1.48128e-4              1.62941e-4
met5     1.54087e-4              1.54087e-4
=======  ======================  ======================

A check of the derivative's own finds no banned cell in the final netlist
of run 32 (230,695 cells with fill), and fails on a copy of a netlist with
one xor3 planted. Its patterns are the kit-update script's own list.

10.7 Layout of run 40
---------------------

.. image:: images/dfc_compact_layout.png
   :alt: Layout of dfc_compact, run 40

The picture shows the final layout of the derivative, run 40, with its
spare cells. The association fills the centre column between the delay
SRAMs, and the engines and the feature unit sit at the mouths of the inner
channels. The sign-off run of run 40 (``signoff run
signoff/dfc_compact.toml --record``) gave SIGNOFF PASS with 29 checks
passed: setup slack +0.570 ns at ss_100C_1v60, hold slack +0.090 ns at
ff_n40C_1v95, 27,247 placed cells of 409,087 um2 with the 1,200 spares,
2.296 m of routed wire, no router, DRC or LVS fault, and 104.01 mW on the
workload (an estimate, with the SRAMs at 5 mW each and their typical
views). Its sign-off utilization, with the fill and antenna cells out, is
64.3%. Run 33, the same floorplan on the egress before the read rule of
section 2.6 and the base of revision 2 (section 11.4), gave +0.426 ns,
+0.102 ns, 26,488 cells of 402,853 um2, 2.221 m and 103.58 mW. Run 32,
the same floorplan without spares, gave +0.760 ns, +0.097 ns, 25,309
cells of 400,455 um2, 2.242 m and 103.39 mW; its setup slack is that of
another placement, since the spares enter at global placement. The
README compares runs 33 and 40 in its release 1.8 section.

10.8 Spare cells
----------------

The base layers of the derivative hold groups of spare cells, so that a
change of function after tape-out can be made in the metal layers alone.
A group holds what a small fix of this logic needs. The netlist is mostly
AND-OR-invert logic, NAND, NOR and inverters around flip-flops with an
asynchronous reset, with two-input multiplexers at the holding registers.
A fix most often gates one term (a NAND or NOR with an inverter), turns a
polarity, adds a term to an AND-OR, selects between two values, or adds a
register stage. A long new connection needs a repeater. The table gives
one group. No cell of the kit update's banned list is in it.

===========================  =====  ==========  ===========================================
Cell                         Count  Area (um2)  Serves
===========================  =====  ==========  ===========================================
``inv_2``                    3      11.26       Polarity, and AND or OR from NAND or NOR
``nand2_1``                  3      11.26       Gating a term, decodes
``nor2_1``                   3      11.26       Gating a term, decodes
``a21oi_1``                  2      10.01       A term added to an AND-OR
``mux2_1``                   1      11.26       A select, or an AND with the tied input
``buf_4``                    2      15.01       A repeater for a long connection
``dfrtp_1``                  1      25.02       A register with reset
``conb_1``                   1      3.75        Tie of the group's inputs
Group                        16     98.84
===========================  =====  ==========  ===========================================

Every input of a group's cells is on the low output of the group's tie,
and every output is open. The flop is therefore held in reset with its
clock low, takes no part in the clock tree, and is inserted after the scan
chains are stitched, so that no chain passes it. The gates and the tie
nets are dont_touch, so that no repair resizes or buffers them. The flop
is left free, because the tree builder stops at a flop that it may not
touch, and its pins stay on the tie net all the same.

**Reach.** A fix that moves a gate's work to a spare adds the spare gate
and two legs of wire, one from the source net to the spare, driven by the
source's gate, and one from the spare back to the load. What a fix can
afford is the setup slack of the path that it lands on. On the first
layout with spares (trial 33a, the flow's extraction at ss_100C_1v60),
98% of the 9,143 register and SRAM data endpoints hold at least 1.5 ns of
the 12.5 ns period, 99% at least 1.09 ns and the worst 0.42 ns, so a fix
may add 1.5 ns. With the mix's nand2_1 driving both legs, the spare's
input at the slew that the source gives its leg, the updated kit's met2
and met3 capacitance (0.193 fF/um on average) and met2's resistance, the
added delay reaches 1.5 ns at 231 um per leg (0.74 ns at 100 um), with
0.78 ns of slew at the spare's output. The largest distance from any logic
cell to the centre of its nearest group is therefore 231 um, Manhattan
(``flow/spare_reach.py`` derives it from the updated Liberty and wire
values). A fix on the tightest 2% of the endpoints, or over a longer
distance, takes one of the group's buffers, which drives 800 um in 0.75 ns
at ss.

**Groups and places.** The placement stage inserts the groups after global
placement, ahead of every repair (``flow/spares.tcl``). It finds the bands
by query: each macro column is cut at its macros' edges, including the
free strip beside the FIFO, and each channel between the columns and at
the core's edges is a band of its own. The bands share 1% of the cell area
that the final layout is expected to hold by their logic area. The
expected area is the placed cells' (global placement has grown them
already) and 7% for the clock tree and later repairs, which added 6.1% on
trial 33a. A band whose share covers it gets its groups at the weighted
medians of its logic. A band that holds logic but whose share is too small
to bring all of it within the reach gets a grid of groups over its whole
area instead, because the clock tree and the repairs later put cells where
there were none (on trial 33c a repair inverter stood 247.7 um from the
nearest group). Groups are then added where they bring the most points of
the logic bands within the planned reach, until none is left beyond it.
The plan samples the bands every 6 um and the groups moved by up to 8.3 um
when legalized (trial 33c), so it keeps 16 um of the reach and places the
groups within 215 um of every point. Columns count from the west (1 is
the west column of section 10.2) and bands from the south, and channel 0
is the core's west edge. The plan of run 33 follows. The thin channels and
the strips above and below the macros hold little logic over long edges,
so the reach, not their area, sets their groups.

======================  ==========  =====  =======  ======
Band                    Logic um2   Share  By area  Groups
======================  ==========  =====  =======  ======
Channel 0               1,323       0.4%   0        5
Column 1 band 0         384         0.1%   0        3
Column 1 band 1         22,908      6.1%   2        3
Column 1 band 2         23,856      6.4%   3        3
Column 1 band 3         405         0.1%   0        3
Channel 1               59,279      15.9%  6        7
Column 2 band 0         14,074      3.8%   2        3
Column 2 band 1         209,941     56.3%  23       23
Column 2 band 2         272         0.1%   0        2
Channel 2               21,536      5.8%   2        6
Column 3 band 0         3,153       0.8%   0        3
Column 3 band 1         4,508       1.2%   1        2
Column 3 band 2         9,074       2.4%   1        3
Column 3 band 3         1,328       0.4%   0        2
Column 3 band 4         309         0.1%   0        2
Channel 3               778         0.2%   0        5
Total                   373,128     100%   40       75
======================  ==========  =====  =======  ======

**Total.** The outline derivation counts the spares at the top of their
share, 2% of the cells at placement, 7,594 um2. This widens the die that
the target utilization needs from 2,495.6 um to 2,499.3 um, still
below the 2,524.8 um that the channels need, so the die stays 2525.40 x
1683.60 um, 4,251,763 um2, under the goal.

An own check (``make check-spares``) reads the layout's DEF. It counts the
groups and their cells by type against the plan and the mix, checks that
every spare input is on its group's tie net, every output open and every
flop's clock tied, and that a spare that an ECO has used has every input
driven from elsewhere and its output loaded. It measures the distance
from every logic cell to the nearest group's centroid against the reach,
each band's groups against its share of its logic, and the spares' share
of the standard-cell area, which must lie between 1% and 2%. It fails on
copies of the placement with one group removed, with a spare input moved
to a logic net, with a used spare left open and with a band short of its
groups (``make check-spares-fault``), and CI runs it on the derivative's
placement and on those copies. The scan, chain-length, placed-design and
clock tree checks pass over the spare flops by connection: a register
whose clock and reset are on nets that only tie cells drive is counted
apart, and any other register off the chains or without a clock still
fails them, which planted copies show.

10.9 Metal-only ECO
-------------------

Revision 2 (section 11) is made on the routed database of the derivative
as a metal-only ECO, in the sign-off configuration ``dfc_compact_eco``. It
starts from the final DEF of run 33 and holds its ports, pins, pin order,
outline, placement, base layers and clock tree, and the metal and via
layers that the patch does not need: met4, via3, met5 and via4. The patch
is routed on met1 to met3 only. li1 is not held by the sign-off's layer
check, because it counts the li1 square of every li1-to-met1 via as an
li1 shape, and each spare output that the patch takes needs a new via
inside its own li1 pin. Section 11 counts the masks that change from the
two layouts.

No tool computes the patch. The patched RTL is synthesized, and its cones
are compared with the base netlist end point by end point (section 11.2).
The changed logic is written as a few gates on existing base nets, and a
script maps each onto the nearest free spare of its type, rewires only the
spare pins and the nets that the change needs, and routes only those nets,
while every other wire is held. No cell is added, removed, moved or
resized, no filler is touched, and no buffer is added. Slew or timing that
a long new connection breaks is mended with the group's spare buffers. The
ECO's configuration sets its goals: no cell added, removed, moved or
resized, and a bound on the nets rerouted, derived from the patch
(section 11). No sign-off figure counts the spare cells used, so the
block's own spare check counts them. The clock tree is held, so this configuration
cannot use a spare flop. A fix that needs a register must take the clock
tree out of the frozen items, with its reason and a check of the tree's
other sinks.

11 Revision 2
=============

Revision 2 changes the class of an unpaired event. In a classification word
whose ``paired`` bit is low, the ``class`` bit reads 0 (pit) whatever the
score, and the ``score`` field still carries the engines' sum. A paired
word is classified as in revision 1, particle when the score is at least
the ``threshold`` register. An event that the oblique beam did not see has
no oblique intensities, so six of its eight features are formed against
zero, and the trees were not built for such an event. Under dual incidence
such an event most likely comes from a pit. The ``identity`` register reads
0xDFC2 in bits 15:0 instead of 0xDFC1, so that software can tell the
revisions apart, and ``ENGINES`` in bits 19:16 as before (dfc interface
specification, section 3). Ports, timing, latency, throughput, resets and
every other field and register are those of revision 1.

11.1 Patches
------------

The frozen RTL, testbench, model and cases stay as they are, so that make
still rebuilds the released databases. Revision 2 is made as a metal-only
ECO in the sign-off configuration ``dfc_compact_eco``, on run 33: the
derivative's layout as it stood before the read rule of section 2.6,
which ``make compact-eco`` rebuilds byte for byte in its own folder from
the egress of that time (``eco/rev2/base/dfc_egress.sv``). The same ECO
makes that read rule on it, so the revision reads the FIFO as the block
does. The function side stands as patches in ``eco/rev2``,
which ``make rev2`` applies to a copy in ``build/rev2``. The table lists
them.

===================  =========================================================
Patch                Change
===================  =========================================================
``rtl.patch``        Class bit of the result word in ``dfc_ensemble``, the
                     compare ANDed with the registered paired flag
                     (``total_paired``). Identity constant of
                     ``dfc_ingress``. One line each.
``model.patch``      The same two rules in the reference model, and its
                     hand-worked checks: an unpaired event of score 14
                     against threshold 0 reads pit, and the identity
                     readback is 0x8068DFC2.
``tb.patch``         Both rules checked by the testbench on every received
                     word (section 11.3).
``interface.patch``  The class rule and the identity code in the dfc
                     interface specification, sections 2.4 and 3.
===================  =========================================================

The revised model writes its own cases into the copy. Their stimulus is
byte for byte that of the frozen cases, and their expected words differ
only in 914 class bits of unpaired words and in the 16 identity readbacks,
which ``make rev2`` checks before it uses them. ``eco/rev2/design.json``
names the patched copies for the sign-off command.

11.2 Netlist changes
--------------------

``make rev2-synth`` synthesizes the patched RTL with the derivative's own
settings on the updated kit into ``build/dfc_compact_eco/synth``. It gives
19,556 cells against the 19,441 of the derivative's own synthesis (run
40). The same synthesis of the frozen RTL gives the derivative's netlist
byte for byte, yet the patched netlist is numbered afresh and partly
restructured far from the change, so the two are compared by function.
Every input pin of a register, clock gate or macro and every output port
is an end point, 22,520 in each netlist. Their cones are simulated with
8,192 random patterns, and the 6,860 cones that are built differently but
simulate alike are proven equal by an SMT solver. Exactly three end points
change, which the table lists with the names of run 33, the base of the
ECO, where the patch reaches them.

=======================================  =====================================  ==========================================
End point                                Revision 2                             Derivative's netlist
=======================================  =====================================  ==========================================
``u_ensemble.result_word[29]`` D         Compare ANDed with ``total_paired``    Net ``u_ensemble._1214_`` from
                                                                                ``u_ensemble._1803_`` (a22o)
``u_ingress.readback_data[0]`` D         Register 6 select term removed         Select net ``u_ingress._0262_`` (and4b)
                                                                                enters at ``u_ingress._0741_`` pin B1
``u_ingress.readback_data[1]`` D         Register 6 select term added           No such term
=======================================  =====================================  ==========================================

The class bit then passes unchanged through the egress holding buffer
(``u_egress.u_hold[k].entry[29]``) and ``u_egress.write_data[29]`` into pin
``din0[29]`` of the FIFO. A change there instead would also have to leave
readback words alone, whose bit 29 is an address bit. The register input
in the ensemble is the smaller change.

11.3 Verification
-----------------

The patched testbench leaves the class bit of unpaired words and bits 15:0
of identity readbacks out of its word comparison and checks them by rule
instead. Every unpaired word must read class 0, and every identity readback
{``ENGINES``, 0xDFC2}. It follows the ``threshold`` writes of the normal
stream, counts the unpaired words whose score is at or above the threshold,
and prints the counts and the misses of each rule. The same testbench run
on the frozen RTL must therefore fail at these two items and nowhere else,
which the expected-failure targets check from the logs. The table gives
the runs, each over the twelve cases of the bench list.

=========================================  ===========================  =============================================
Target                                     Design                       Result
=========================================  ===========================  =============================================
``rev2-bench``                             Patched RTL                  12 of 12 pass. 1,047 unpaired words at or
                                                                        above the threshold read class 0, and 28
                                                                        identity readbacks read 0xADFC2.
``rev2-bench-frozen``                      Frozen RTL                   12 of 12 fail at the two items alone, with
                                                                        1,047 class misses and 28 identity misses.
``rev2-gatesim NETLIST=...``               Patched synthesized netlist  12 of 12 pass.
``rev2-gatesim-base``                      Layout netlist of run 40     12 of 12 fail at the two items alone.
``compact-eco-gatesim``                    Final netlist of run 41      12 of 12 pass.
Sign-off, lock, design and bench groups    ``eco/rev2/design.json``     PASS, 16 of 16 bench items.
=========================================  ===========================  =============================================

Equivalence checking proves the final netlist of the ECO (run 41) equal to
the patched RTL, in the project's own check and in the sign-off's. It also
finds the base netlist of run 33 unequal to the patched RTL at exactly 23
points: the three end points of section 11.2, and the 20 that the FIFO
read drives under the new read rule (the read port's select,
``read_pending`` and the nine bits of the read pointer in binary and in
Gray code). Each group goes away when the gates of the patch that feed it
are added to a copy of the base netlist, and only that group (``make
check-compact-eco-base-differs``).

11.4 ECO on the spare cells
---------------------------

The patch (``eco/rev2/patch.txt``) writes revision 2 as six gates on the
base's nets, and the read rule as a seventh. The class bit's register takes
the compare through a mux whose other input stays on its group's tie, so the
register reads the compare while ``total_paired`` is high and 0 otherwise.
For the identity, the register-read load and the index 6 select are taken
where they enter the bit 0 gates beside the readback registers. Their AND,
X, forces bit 0 to 0 through a second mux and bit 1 to 1 through a NOR and
an inverter, while the table reads and the hold of the readback register
pass as before. The read rule takes ``result_valid`` into the maj3 that
holds back the FIFO read through a mux whose S input is ``result_ready`` and
whose other input stays on the tie, so it counts the output register only
while the link does not take its word. The index 6 select is the and4b net
of the base, unless that net runs on met4, in which case the patch rebuilds
it from two other decode nets. A script maps each gate onto the nearest free
spare of its type, repeats until no gate moves, and stops if a net of the
patch runs on met4 or the nets would pass the bound below. The table gives
the spares that run 41 takes, with the Manhattan distance from the spare to
the farthest pin of the nets that it joins.

=====================  =========  =====================  ============
Spare                  Gate       Group                  Farthest pin
=====================  =========  =====================  ============
``spare_54_mux2_1_0``  Class AND  54, channel 2          152.3 um
``spare_43_inv_2_1``   Not index  43, column 2 band 1    145.3 um
``spare_43_nor2_1_1``  X          43                     119.3 um
``spare_43_mux2_1_0``  Bit 0      43                     72.1 um
``spare_43_nor2_1_2``  Bit 1      43                     67.4 um
``spare_43_inv_2_2``   Bit 1      43                     80.0 um
``spare_59_mux2_1_0``  Read rule  59                     111.4 um
=====================  =========  =====================  ============

**Nets rerouted.** A net is rerouted where the patch touches it: the
output net of each spare taken, each existing net that gains a spare
input, each net that hands a pin to a spare, and the tie net of each group
used. The patch takes at most eight spares (with the rebuilt select), six
nets can gain an input and four lose a pin (``result_valid`` does both,
counted twice here), and the spares come from at most four groups, so the
bound is 22. Run 41 reroutes 18: seven new nets, five that gain an input,
four that lose a pin and three tie nets, with ``result_valid`` among both
kinds.

**Routing and masks.** The changed nets are routed in a session where
every other net is held as fixed wiring, and their wires are spliced into
the edited layout. New wire stays on met1 and met2, because new met3 wire
beside the clock trees' met3 moved clock arrivals by up to 4 ps and every
port slack by 2 ps. Two nets that gain an input and had met3 wire are
rerouted whole on met1 and met2, so met3 loses 75.5 um2 of wire and gains
none, while met1 gains a net 148.3 um2 and met2 89.0 um2 (``make
compact-eco-masks`` on run 41). A comparison of the two GDS files by layer
finds six masks changed: mcon, met1, via, met2, via2 and met3.
li1 differs only by the li1 squares of new vias inside the cells' own li1
pins, so its mask is unchanged, and via3, met4, via4, met5 and every base
layer are unchanged.

**Timing.** The ECO leaves setup at +0.426 ns and hold at ff_n40C_1v95 at
+0.101 ns (sign-off of run 41). The read rule puts ``result_ready`` on the
paths to the FIFO read, whose setup slack goes from 6.836 to 2.338 ns, and
moves ``result_valid`` by 0.115 ns and six bits of ``result_data`` by 2 to
3 ps. Every setup and hold slack of the other 154 ports stays within 1 ps
of the base (``make check-compact-eco-ports``).

12 90 MHz grade
===============

``dfc_fast`` is the block at 90 MHz for a scanner stage that needs
11.25 M events/s. It takes the block's place in the chip: the outline of
run 30 (3040.14 x 2026.76 um), every pin at run 30's position, layer and
size, and the same met5 supply pins. ``core_clk`` runs at 11.111 ns with
0.3334 ns of setup uncertainty (3%, rounded up), while ``report_clk``, scan
shift, every external port delay, corner, layer and IR limit stay those
of the block. The grade is built on the updated kit of section 9 from
synthesis on and keeps the kit update's banned cells out of every step.
Its limits add a ceiling of 42,000 cells and a goal of at most
6,161,700 um2 of die area, the block's outline.

The make targets of the block run for it as ``fast-TARGET`` (for example
``make fast-gds`` or ``make fast-own-checks``), with the constraints
``dfc_fast_func.sdc`` and ``dfc_fast_shift.sdc``. The functional
constraints are the block's with the new period, its uncertainty, the
scan ports' 20% of the period (2.2222 ns) and the one-period bounds of the
synchronizer and reset paths at 11.111 ns, and the shift constraints are
the block's. The RTL of the grade is the file list of its design file,
which takes any module changed for the grade from ``rtl/fast`` in place
of its frozen namesake. Section 12.3 finds that no module needs a change,
so the list is the block's RTL.

12.1 Budgets by path class
--------------------------

A path between registers of ``core_clk`` has the period less the setup
uncertainty, 10.778 ns at 11.111 ns against 12.125 ns in the block, so
every such path loses 1.347 ns. The SRAMs drive their read data after the
falling edge, so a read on ``core_clk`` has half the period less the
uncertainty, 5.222 ns against 5.875 ns, and loses 0.653 ns. The front
end's inputs and outputs keep their 5.0 ns outside the block, so 5.778 ns
is left inside instead of 7.125 ns. The scan and test ports take 20% of
the period outside, so they keep 8.555 ns inside instead of 9.625 ns. The
result link and the FIFO's read port run on ``report_clk`` and lose
nothing. A clock gate's enable is captured at the gate's clock pin, which
the clock reaches before the registers that launch the enable, so its
budget is the period less the uncertainty and that difference in arrival,
8.942 ns on the worst enable of run 35 (1.836 ns earlier).

The table gives the budget of each path class, the worst slack of the
class in run 30, the block's layout on which the grade was planned (the
flow's timing on its own extraction at ss_100C_1v60, ``make
slack-classes``), and that slack less the loss at 11.111 ns. A negative
figure is the time that the grade's synthesis and layout must win back
against run 30, whose synthesis and repairs aimed at 12.5 ns and stopped
once the paths met. The node walk runs on port 0 of a node SRAM for the
even engines and on port 1 for the odd ones, and both ports are in its
class.

===================================  ================================  ========  ========  ===========
Path class                           Timed over                        Budget    Run 30    Run 30 less
                                                                       (ns)      (ns)      loss (ns)
===================================  ================================  ========  ========  ===========
Node-walk address, both ports        Period, SRAM address setup        10.778    +1.137    -0.210
SRAM read data, node SRAMs           Half period from falling edge     5.222     +1.517    +0.864
SRAM read data, delay line           Half period from falling edge     5.222     +3.186    +2.533
SRAM read data, FIFO (report_clk)    Half of report_clk's period       9.400     +7.066    +7.066
SRAM inputs, other                   Period, SRAM setup                10.778    +2.858    +1.511
Reset to SRAM chip selects           Period, SRAM setup                10.778    +1.653    +0.306
Reset recovery                       Period, recovery                  10.778    +1.346    -0.001
Front-end inputs                     Period less 5.0 ns outside        5.778     +3.018    +1.671
Front-end outputs                    Period less 5.0 ns outside        5.778     +4.856    +3.509
Scan and test ports                  Period less 20% outside           8.555     +4.876    +3.807
Association lane minimum             Period                            10.778    +0.838    -0.509
Association running minimum          Period                            10.778    +5.206    +3.859
Association, other registers         Period                            10.778    +0.393    -0.954
Score sum                            Period                            10.778    +0.413    -0.934
Clock gate enables                   Period less arrival difference    8.942     +0.923    -0.424
Feature unit                         Period                            10.778    +0.442    -0.905
Alignment unit                       Period                            10.778    +0.696    -0.651
Egress credit (crosses the die)      Period                            10.778    +0.528    -0.819
Ensemble, other registers            Period                            10.778    +1.543    +0.196
Ingress, other registers             Period                            10.778    +3.173    +1.826
===================================  ================================  ========  ========  ===========

Nine classes would miss at run 30's sizes, by 0.001 to 0.954 ns. Apart
from the node walk, the reset and the egress credit, they are logic
between registers of one unit or two neighbouring units, built for
12.5 ns. The lane minimum is a three-level tree of 18-bit
compares with its address select, the score sum adds five 17-bit pair
sums, and the association's other registers hold its time and position
differences and gate compares. Synthesis at 11.111 ns and the placement's
sizing can win back a few tenths of a nanosecond on such logic, and a
stage would add a cycle of latency to every event, so the plan gives none
of them a stage before the report of section 12.3 says that sizing is not
enough.

The reset recovery is the synchronized core reset, which reaches about
770 register clears and, as part of each chip select, every SRAM. It
leaves the synchronizer in the south and crosses the die through a chain
of about 20 buffers that the repair builds for slew, and the chain takes
7 to 9 ns of the period. It closes by layout when the repair buffers it
for the new period. It is the first class that a faster grade would lose,
and a reset tree bounded by macro column, or a registered copy of the
reset for each column, is the change that such a grade would make.

The node walk has no stage to take. It is fixed at one tree level per two
cycles (section 2.5), and its address must reach the node SRAM within the
cycle in which the node word arrives. It closes by placement and clock
arrival alone: the capture registers and the address logic sit in the
band beside their macro's pins (section 8.3), and each node SRAM's clock
pin is placed in time against both its address setup and its read data's
half period (section 12.5). The worst clock gate enable runs about 590 um
from a configuration register of the ingress unit (``age_limit``) to the
association's lane gates, so it crosses from the centre channel into the
west middle band. The gates stay beside their registers, as in the block,
and the enable closes by sizing.

No class is named as unable to close by layout alone before the report.
A class that the report finds failing by more than the placement's sizing
wins back is the reason for an RTL change, and the change is then recorded
here with its paths before and after.

12.2 Clock insertion, skew and hold
-----------------------------------

Port delays count from the mean clock arrival at the port registers
(section 8.2), so the insertion delay of the tree cancels at the ports
and is free as long as the spread of the port registers' arrivals stays
small. The grade's tree reaches its registers 3.67 to 3.91 ns after the
clock pin at ss_100C_1v60, about a third of the period, and nothing in the
grade needs it shorter. Only the clock gate enables and the SRAM pins see
insertion, as the difference between two arrivals (sections 12.1 and
12.5).

The setup uncertainty of 3% holds jitter and what the models leave out,
and skew is timed on the propagated clocks, so skew takes its share from
each path's own slack. A path that meets at placement with a slack S, with
ideal clocks, tolerates an adverse local skew of S less the 0.10 ns that
the flow keeps for the routed wires, before the repair on the built tree
resizes it. The worst slack at placement is +0.408 ns by the stage's own
report, or +0.277 ns on the reset path to ``u_delay_int`` when the saved
placement is timed again, so the tightest paths tolerate 0.18 to 0.31 ns.
The tree builder aims at 0.20 ns of skew (section 4.3), which fits, and a
path that a larger local skew breaks is repaired on the built tree. The
grade's tree has 0.233 ns of skew at ss_100C_1v60 by the own check, and
the repair after the trees leaves +0.372 ns.

Hold does not depend on the period, apart from the half-period reads,
whose hold margin is about half a period. The hold uncertainty stays
50 ps, the minimum external delay of every port stays zero, and the skew
at ff_n40C_1v95 is that of a tree built by the same plan (0.132 ns in the
grade, 0.118 ns in the block). Hold is repaired at ff_n40C_1v95 as in the
block (section 8.6), with 0.04 ns kept on the fast corner's extraction
and 0.10 ns on estimated wires.

12.3 Report of the frozen RTL at 11.111 ns
------------------------------------------

The frozen RTL was synthesized at 11.111 ns on the updated kit and placed
in the block's floorplan with the block's flow (run 35). The report lists
the worst setup slack of every endpoint under 2.0 ns at ss_100C_1v60 by
unit and path class, on the placement before its timing repair, after it,
after the clock trees, and at the final stage of run 35 with the flow's
extraction (``make fast-slack-classes``). The placement before its repair
is replayed from the floorplan with the place stage's steps.

Before the placement's repair, eight endpoints fail, all in the
association's lane minimum, and every other class meets:

================  ============================  =========  ====  ===========
Unit              Path class                    Endpoints  Fail  Worst (ns)
================  ============================  =========  ====  ===========
``u_assoc``       Association lane minimum      27         8     -0.197
``u_assoc``       Association, other            196        0     +0.027
``u_ensemble``    SRAM read data, node SRAMs    22         0     +0.544
``u_align``       Other logic                   42         0     +0.546
``u_feature``     Other logic                   40         0     +0.725
``u_ensemble``    Score sum                     39         0     +0.741
``u_ensemble``    Node-walk address             51         0     +0.801
``u_ingress``     Reset recovery                3          0     +0.895
``u_egress``      Other logic (credit)          1          0     +1.082
``u_ensemble``    Other logic                   28         0     +1.300
``u_ensemble``    Reset to SRAM chip selects    4          0     +1.403
``u_align``       Reset to SRAM chip selects    2          0     +1.425
``u_ingress``     Front-end inputs              49         0     +1.569
================  ============================  =========  ====  ===========

The failing endpoints are the lane minimum's address and key registers,
each reached from ``u_assoc.stage2_key[6][0]`` through the three compare
levels. The histogram counts the endpoints by slack.

=============  =====  ==========  ==========  ==========  ==========  ==========  ==========
Layout         < 0    0 to 0.1    0.1 to 0.2  0.2 to 0.5  0.5 to 1    1 to 2      Worst (ns)
=============  =====  ==========  ==========  ==========  ==========  ==========  ==========
Before repair  8      6           0           26          93          371         -0.197
Placement      0      0           0           4           42          414         +0.277
Clock trees    0      0           0           26          159         1,201       +0.277
Final          0      0           0           34          141         1,064       +0.241
=============  =====  ==========  ==========  ==========  ==========  ==========  ==========

The placement's sizing takes the lane minimum to +1.019 ns, the clock
trees leave it +0.734 ns and the final stage +0.629 ns. At the final stage
of run 35 the nine classes that section 12.1 expected to miss close with
0.24 to 2.45 ns: the clock gate enables at +0.241, the association's other
registers at +0.281, the egress credit at +0.306, the feature unit at
+0.334, the score sum at +0.435, the node walk at +0.535 (port 1 of
``u_node[1]``), the alignment unit at +0.564, the lane minimum at +0.629
and the reset recovery at +2.450 ns. The reset's chip selects keep +0.517
ns. No class is left that layout cannot close, so the report names no RTL
change. The grade's RTL is the block's RTL, ``rtl/fast`` holds no module,
and the latency of section 2.7 and the interface are the block's.

12.4 Floorplan at 90 MHz
------------------------

The outline, the pins and the supply pins are fixed by the drop-in, so
the floorplan can only move macros, bands and channels inside them, and a
macro moves only where a path between it and its logic needs the time.
The classes that run between a macro and its band are the node walk, the
node SRAMs' read data, the delay line's reads into the association and
the other SRAM inputs. The reset's chip selects and the egress credit
cross the die between units, and the worst clock gate enable crosses from
the centre channel into the west middle band. On the block's floorplan at
11.111 ns these keep +0.535 ns (node walk), +1.068 ns (node read data),
+2.885 ns (delay line read data), +2.828 ns (other SRAM inputs),
+0.517 ns (reset to chip selects), +0.306 ns (egress credit) and
+0.241 ns (clock gate enable) on the layout of run 35. The other
classes with little slack, the association's registers, the feature unit
and the score sum, lie inside one band each, where moving a macro does not
shorten them. A macro move would shorten the node walk of one column only
at the expense of another, and none of these classes misses, so the data
flow at 90 MHz calls for no move, and the grade keeps the block's macro
columns and positions (section 6.2).

The bands and channels follow from the macros, the logic area and the
SRAM pins, and none of them depends on the period. Synthesis gives
19,793 cells against the block's 19,466 (the sign-off's synthesized
cells of runs 35 and 30), so the
bands take the block's shares, and the channels keep their widths for the
same pin counts. The floorplan script's derivation asks for 5,958,510 um2
of core, 0.18% more than the frozen outline's 5,947,966 um2, and puts the
west middle band at 56.6% of its area against the 60% aim. The own
floorplan check finds 44.1% of the core used at placement, within the
block's 45% and its 2% tolerance.

The floorplan was judged at placement and on the global routes of run
35. At placement the stage's own report gives a worst slow-corner slack of
+0.408 ns with ideal clocks (+0.277 ns when the saved placement is timed
again), inside the goal of no worse than 0.556 ns below zero. The global
router ends with 16 tracks of overflow on 16 gcell edges and no edge
short of tracks, as the block's run 30 ends with 10 on 10, and the slack
on the global routes is +0.171 ns. The layout picture of run 42, the
grade's final layout (section 12.6), is ``doc/images/dfc_fast_layout.png``.

12.5 Clock plan at 90 MHz
-------------------------

The block's clock plan (section 4.4) derives its sink clusters, buffer
spacing, routing rule and gate table from the slew aim, the register
density and the wire values, and none of them from the period. Of its
parts only the routing rule is built, and the wire capacitances that the
script states for the original kit enter only the parts that are derived
and reported, so the grade builds its trees with the block's clock script
unchanged. The period enters only through the SRAM clock pins, whose
windows shrink with the half period of the read data and the full period
of the address.

The window of each SRAM clock pin is taken from the SRAM path report of
run 35 (``make fast-sram-paths``, setup at ss_100C_1v60 on the flow's max
extraction and hold at ff_n40C_1v95 on its min extraction) as the move
from the pin's place that the paths allow. An earlier pin clock takes
setup time from the address, data and select inputs and hold time from
the read data, and a later one takes hold time from the inputs and setup
time from the read data. The two bounds are at different corners, where
a move of the clock is about 2.7 times longer at ss_100C_1v60 than at
ff_n40C_1v95, so each is given at its own corner and they are not added.
The table gives each bound and the pin group that sets it.

==========================  =====  ==============================  ==============================
Macro                       Port   Earlier by, at ss (ns), set by  Later by, at ff (ns), set by
==========================  =====  ==============================  ==============================
``u_delay_int``             0      1.147, reset chip select        0.155, write data hold
``u_delay_int``             1      1.848, reset chip select        0.334, input hold
``u_delay_key``             0      1.152, reset chip select        0.328, input hold
``u_delay_key``             1      1.820, reset chip select        0.453, input hold
``u_fifo``                  0      2.298, reset chip select        0.217, input hold
``u_fifo`` (report_clk)     1      10.260, read data hold          0.361, input hold
``u_node[0]``               0      0.810, node-walk address        0.388, input hold
``u_node[0]``               1      1.370, node-walk address        0.351, input hold
``u_node[1]``               0      1.390, node-walk address        0.514, input hold
``u_node[1]``               1      0.535, node-walk address        0.305, input hold
``u_node[2]``               0      0.950, reset chip select        0.408, input hold
``u_node[2]``               1      0.517, reset chip select        0.322, input hold
``u_node[3]``               0      0.856, reset chip select        0.354, input hold
``u_node[3]``               1      1.107, node-walk address        0.311, input hold
``u_node[4]``               0      1.072, node-walk address        0.429, input hold
``u_node[4]``               1      1.021, reset chip select        0.339, input hold
==========================  =====  ==============================  ==============================

Every pin's place lies inside its window. A later pin is bounded by the
hold of its inputs at the fast corner on every pin, never by the read
data, whose half period keeps at least 1.068 ns at ss_100C_1v60. An
earlier pin is bounded by the node walk's address on six node ports, by
the read data's hold on the FIFO's read port, and by the chip select from
the reset synchronizer on the others. The builder balances each pin
to the mean of its registers, as in the block, which keeps every pin
inside its window, and no pin needs a latency of its own.

The table gives the grade's trees on its final layout, run 42, by the
block's clock tree check, at each corner on its own extraction. Levels
count buffers, and the second figure counts the clock gates too. The
worst clock slew at any clock pin in either mode is 0.474 ns at
ss_100C_1v60, 0.309 ns at tt_025C_1v80 and 0.237 ns at ff_n40C_1v95,
against the 0.5 ns limit.

================  ======  ==========  ==============  =========  =====
Clock, corner     Levels  With gates  Insertion (ns)  Skew (ns)  Cells
================  ======  ==========  ==============  =========  =====
core_clk, ss      12-15   13-15       5.114-5.509     0.395      820
core_clk, tt      12-15   13-15       2.946-3.200     0.254      820
core_clk, ff      12-15   13-15       1.853-2.016     0.164      820
report_clk, ss    6       6           1.960-2.025     0.064      29
report_clk, tt    6       6           1.132-1.173     0.041      29
report_clk, ff    6       6           0.743-0.771     0.028      29
================  ======  ==========  ==============  =========  =====

Run 42's trees also carry the buffers of the compact derivative's clock
net repair (section 10.5), which the grade sets and which buffers every
clock net longer than a buffer's reach. Its tree of ``core_clk`` is deeper
than the block's (7 to 10 levels and 784 cells in run 38, section 4.3) and
draws 9.74 mW at ss_100C_1v60 by the same check, against 8.21 mW in run
38. The causes of run 42's depth were not analysed.

The grade's earlier layout, run 35, built 7 to 11 levels (8 to 12 with the
gates) and 794 cells at 3.674 to 3.906 ns at ss_100C_1v60, deeper than the
block's run 30 (6 to 8 levels and 613 cells), and drew 10.77 mW at
ss_100C_1v60 by the same check, against 7.56 mW in run 30. That depth does
not come with the period: trial 35a, the frozen RTL synthesized and laid
out at 12.5 ns on the updated kit with the same flow, builds 8 to 11
levels with 843 cells. Nor does it come with the updated kit's wire
values: the clock stage of run 35 rebuilt with the original kit's values
builds the same 804 cells. The clock depth report (``make
fast-clock-depth`` against ``make clock-depth``) gives the cause. The
eight clock gates of the association's compare lanes, 336 registers each,
sit one level lower in run 35 (level 5 against 4), their registers spread
over up to 826 um against 718 um, and the deepest needs 1.528 ns from the
gate to its last register against 1.438 ns. The builder balances every
branch against them and pads the others with buffers that drive a single
load, 87 of 796 tree buffers against 29 of 614, so most registers of the
south band sit at 8 to 11 levels against 6 to 8. Run 35's tree had the
lower skew of the two, at a cost in clock power.

12.6 Layout of run 42
---------------------

Run 42 is the grade's final layout: the block's RTL synthesized at
11.111 ns on the updated kit, the block's floorplan and clock plan with
the clock net repair of section 12.5, and the block's flow from synthesis
to GDS (``make fast``), whose sign-off run gave SIGNOFF PASS. The table
gives it beside the block's run 38. Slacks are worst slacks by the
sign-off run, setup at ss_100C_1v60 and hold at ff_n40C_1v95, with
derates and uncertainty included. Every figure on a path through an SRAM,
and the power, rest on the SRAMs' typical views and are estimates.

=================================  ==============  ==============  ======================================
Figure                             Run 38          Run 42          Basis
=================================  ==============  ==============  ======================================
Period of ``core_clk``             12.5 ns         11.111 ns       Sign-off
Setup slack after placement        +0.843 ns       +0.543 ns       The placement stage's report
Setup slack, func                  +0.663 ns       +0.804 ns       Sign-off
Hold slack, func and shift         +0.103 ns       +0.072 ns       Sign-off
Synthesized standard cells         19,478          19,973          Sign-off
Placed standard cells              24,542          26,217          Sign-off
Standard-cell area                 387,997 um2     397,882 um2     Sign-off
Utilization                        44.3%           44.4%           Sign-off
Routed wire                        2.096 m         2.136 m         Sign-off
Clock levels, core_clk             7-10 (8-10)     12-15 (13-15)   Own check, buffers (with gates)
Skew, core_clk, ss_100C_1v60       0.306 ns        0.395 ns        Own check
Skew, core_clk, sign-off           0.314 ns        0.459 ns        Sign-off
Power on the workload              100.64 mW       111.05 mW       Sign-off, tt_025C_1v80
Clock network power                7.98 mW         11.23 mW        Sign-off, tt_025C_1v80
Static IR drop, worse rail         0.076%          0.080%          Sign-off, met5 pins as ideal sources
DRC, router violations, LVS        0, 0, pass      0, 0, pass      Sign-off
=================================  ==============  ==============  ======================================

The grade meets 11.111 ns with the block's RTL, floorplan and clock plan.
It places 1,675 cells and 9,885 um2 more than run 38, of which synthesis
at 11.111 ns gives 495 cells and the clock trees and the repairs the
rest. Section 12.3 gives the sizing and buffering that the nine classes
needed on run 35; the added cells of run 42 were not counted by class.

13 Low-power revision
=====================

``dfc_lp`` is the block at 80 MHz for a scanner whose power budget asks
the classifier for 10% less power at the same speed and in the same
place. Its function at the ports is the block's, cycle for cycle, with
the same latency and identity, so the dfc interface specification stands
unchanged. It takes the outline of run 30 (3040.14 x 2026.76 um), every
pin at run 30's position, layer and size, and the same met5 supply pins.
Its limits are the block's at 12.5 ns, with a ceiling of 40,000 cells, a
goal of at most 6,161,700 um2 of die area and a goal of at most 91.4 mW
on the sustained workload, 10% below the 101.616 mW of the block on the
updated kit (run 31), with each SRAM at its stated 5 mW. The revision is
built on the updated kit of section 9 from synthesis on and keeps the kit
update's banned cells out of every step.

The make targets of the block run for it as ``lp-TARGET`` (for example
``make lp-gds``), with the block's constraints. Its RTL is the file list
of its design file, which takes each changed module from ``rtl/lp`` in
place of its frozen namesake. Its power is measured by the sign-off
command's power check on the block's workload, bench, cases and length,
and grouped by unit, kind and SRAM port with ``make power-groups``.

13.1 Power by part
------------------

The frozen RTL was laid out in the revision's flow on the updated kit
(trial 36a) and measured by the sign-off power check: 103.739 mW on the
workload, 2.12 mW above run 31. Run 31 is the ECO of run 30 and keeps its
clock tree, while trial 36a builds a new tree on the updated kit, which
draws 1.42 mW more (section 12.5 gives the cause of the deeper tree). The
table gives the parts. Every SRAM figure is an estimate, because it rests
on the typical-only SRAM views and on the stated 5 mW.

============================  ========  ======================================
Part                          mW        Holds
============================  ========  ======================================
SRAMs, stated                 40.000    5 mW for each of the 8 macros
SRAM ports, views             33.424    Clock edge energy of 16 ports
SRAMs, other, views           0.245     Output switching and leakage
Clock buffers                 9.946     Both trees
Clock gates                   0.106     45 register gates
Registers                     13.137    8,565 flip-flops and latches
Logic                         6.881     Combinational cells and repair buffers
Total                         103.739   Sign-off figure of trial 36a
============================  ========  ======================================

Each macro's view charges 13.808 pJ (32x512) or 9.59 pJ (32x256) on
every rising and falling edge of each port's clock, whether the port is
selected or not, so a port clocked in every cycle of ``core_clk`` draws
2.209 mW (32x512) or 1.534 mW (32x256), and the FIFO's read port on
``report_clk`` 0.959 mW. The sixteen ports are clocked in every cycle,
and the workload accesses them in 5% to 51% of their cycles:

=============================  =====  =======  ==========  ===========
Ports                          Count  Cycles   Accesses    Accessed
=============================  =====  =======  ==========  ===========
Delay line, writes (port 0)    2      25,937   1,862       7.2%
``u_delay_key`` reads          1      25,937   1,862       7.2%
``u_delay_int`` reads          1      25,937   1,314       5.1%
FIFO writes (``core_clk``)     1      25,937   1,608       6.2%
FIFO reads (``report_clk``)    1      16,211   1,608       9.9%
Node SRAMs, port 0             5      25,937   13,310      51.3%
Node SRAMs, port 1             5      25,937   12,800      49.4%
=============================  =====  =======  ==========  ===========

The delay line is written once for every oblique event and read once
when the entry is fetched ahead, and the payload port once for every
paired winner, so the workload's 1,862 oblique events and 1,314 pairs
set their counts. A node port reads once for each tree level of each
event, eight reads in the sixteen cycles of a walk, with configuration
accesses on port 0 besides.

Of the 8,565 registers, 3,101 are clocked straight from the tree and
draw 12.5 mW, most of it on their clock pins (3,097 in the units and the
four flops of the two reset synchronizers at the top). The 1,685 of them in the
association draw 6.79 mW and change their output 0.068 times a cycle on
average, and the 645 in the ensemble 2.86 mW at 0.226. The others sit
behind the block's 45 clock gates and draw 0.6 mW.

13.2 Candidates
---------------

The revision must find 12.34 mW against trial 36a to reach 91.4 mW. The
table gives each candidate that the report bears, its estimate from the
report, and its cost. A gated SRAM port saves its clock energy in the
cycles that it is not accessed, less its gate's own power, about 2.4 uW
at 80 MHz for the block's 45 gates in trial 36a.

===  ===================================  ========  =============================================
No.  Candidate                            Estimate  Cost
                                          (mW)
===  ===================================  ========  =============================================
1    Gate the four delay-line ports to    8.25      Four gates. The enables come from registers
     their access cycles                            (``write_pending``, the fetch compare, the
                                                    winner's payload read). No test change.
2    Gate both FIFO ports                 2.30      Two gates, the read port's on ``report_clk``
                                                    with its enable from ``report_clk``
                                                    registers.
3    Gate the ten node SRAM ports         10.97     Ten gates on the node walk's macros. Their
                                                    enables come from registered walk state
                                                    and the configuration access, and are due
                                                    a gate delay before the chip select.
4    Enables on the association's tree-   up to 4   A change across the association's compare
     clocked registers                              stages. New gates in the lane minimum's
                                                    clock, where the tree is already deepest
                                                    (section 12.5), and enables on its tightest
                                                    class (+0.393 ns in run 30).
5    Enables on the ensemble's tree-      about 1   The walk registers change in most cycles,
     clocked registers                              so little is held.
6    A shallower clock tree               up to     A placement that keeps each lane's
                                          1.4       registers together (section 12.5). No RTL
                                                    change, but a new tree at every corner.
===  ===================================  ========  =============================================

Candidates 1 to 3 are one change, a gate on each port inside the SRAM
wrappers, and together estimate 21.52 mW, which would leave about
82.3 mW. Candidates 1 and 2 alone give 10.55 mW, which would not reach
the goal from trial 36a's 103.739 mW, so the node ports are needed.
Candidates 4 to 6 are not taken: each costs more in timing, clock tree or
test than 1 to 3, and the goal does not need them.

The ranking is 1, 2, 3, 6, 4, 5, by saving for the cost. The revision
takes 1, 2 and 3. The 40 mW that the limits state for the macros is fixed
and cannot be reduced by the design, and the clock buffers, registers and
logic keep their 30 mW.

13.3 SRAM port clock gates
--------------------------

Each SRAM wrapper gets one clock gate for each port, behind the block's
clock gate wrapper. The gate's enable is the select of the unit with the
reset, the port's chip select less its ``test_mode`` term (section 3), so
in functional mode a port is clocked in exactly the cycles in which it is
accessed. The gate takes ``scan_en`` as its test enable, as the block's
register gates do.
No register is added and no path changes its cycle, so the revision
needs no new timing exception.

The enable of each port comes from registered state:

==========================  =====  ==========================================
Macro                       Port   Enable (before the reset and test terms)
==========================  =====  ==========================================
``u_delay_key``             0      ``write_pending``, a register
``u_delay_int``             0      ``write_pending``, a register
``u_delay_key``             1      The fetch compare of the write and fetch
                                   pointers and the fetched count
``u_delay_int``             1      The winner's done flag and key sign bit
``u_node[k]``               0      Walk start or step of engine 2k, or a
                                   configuration access
``u_node[k]``               1      Walk start or step of engine 2k+1
``u_fifo``                  0      ``write_valid``, a register
``u_fifo`` (report_clk)     1      The read issue: read pointer, the
                                   synchronized write pointer and the stage
                                   count, all on ``report_clk``
==========================  =====  ==========================================

A walk's start is the feature unit's valid register with the ensemble's
ready, and its step is the engine's response valid and level registers.
The walk's compare decides the next node's address, never its select, so
no enable waits for the node word.

A gate latches its enable while its clock is low and passes the rising
edge, so the enable is captured at the gate's clock pin. The clock reaches
the gate before the SRAM pin by the gate's own delay, 0.34 to 0.39 ns at
ss_100C_1v60 in trial 36b (the draft of this change laid out in the
revision's flow), so an enable has the period less the uncertainty and
that difference, against the chip select's period less the uncertainty
and the macro's setup.

Every enable also holds the synchronized core reset, which leaves the
synchronizer in the south and reaches the macros through the buffer chain
of section 12.1, 8 to 11 ns of the period. Reset to the gate enables is
therefore a class of its own and the tightest of the revision. In trial
36b its worst path runs from ``u_core_reset_sync`` to the gate of the
FIFO's write port with +0.669 ns at ss_100C_1v60, the worst setup path of
the layout, and the FIFO's chip select keeps +0.866 ns. Every other
enable keeps at least 2.57 ns, and hold on the enables at least 0.446 ns
at ff_n40C_1v95. In run 36 the class keeps +1.144 ns, from
``u_core_reset_sync`` to the gate of ``u_delay_int``'s write port, by the
sign-off run, and the layout's worst setup path is the score sum
(+0.670 ns). The reset stays in the enable, because a reset timed
elsewhere could stop the clock of the first access after it. If the class
shrinks, a registered copy of the reset for each macro column, which
section 12.1 names for a faster grade, is the change to make.

At placement the clocks are ideal, so the gate's early clock is not seen
and the class keeps about 1.4 ns more than on the built tree. The own
check of the revision therefore judges the gate enables at placement less
an estimated lead of 1.0 ns of the gate's clock over the launching
registers (0.8 ns in trial 36b), against the same placement goal.

The revision's own bench counts each port's clocked cycles and accesses
on the workload. The allowance is zero: a port clocked in a cycle without
an access, or accessed with its clock stopped, fails the bench.

13.4 Read data after a cycle without a clock
--------------------------------------------

The SRAM views promise read data from the falling edge of a selected
cycle up to the next rising edge of the port's clock. The Liberty view
says nothing about the pins through a cycle in which the clock does not
toggle. The kit's behavioural model makes the data unknown only after a
rising edge, so on a gated port it holds the old word, which the real
macro is not promised to do, and a bench with the kit's model (the
sign-off's bench and netlist simulation) cannot see a design that relies
on it. The revision therefore relies
on read data only at the rising edge that closes the cycle after its read,
as the frozen RTL does: the delay line's key capture, the winner's
payload, the node word and the table readback are taken at that edge, and
the FIFO's read side loads its spare or output register from it. The
revision's own bench gives the macros a model that makes the read data
unknown at that edge's time plus a hold, whether the gated clock rises or
not, so any use of older read data shows as an unknown output.

13.5 Scan, resets and the FIFO's read side
------------------------------------------

In scan shift ``scan_en`` is high, so every new gate passes its clock.
No register sits behind an SRAM gate, so the nine scan chains keep their
flops, order and lengths. ``test_mode`` keeps every port deselected
through its chip select, so shifting never writes a macro. It stays out
of the gate enables: with it there, the shift mode's case analysis holds
every enable at 0, and timing then takes the SRAM clocks for stopped, as
it ignores the test enable of a gate whose enable is constant, and leaves
the paths behind the SRAMs unconstrained. In capture a port whose select
rises is clocked with its chip select high, which touches no data.

The enable holds the reset, as the chip select does. While a reset is
asserted its ports are deselected and their clocks stopped. The reset is
released at a clock edge, and in the cycle after it every enable is the
select of registers that the reset cleared, so the first access after a
reset is clocked like any other. Every select comes from registers that
the same synchronized reset clears, so no port is accessed in the first
cycle after its reset ends: the lock-step bench finds the earliest access
in the third cycle after a report reset (the FIFO's write port draining
its holding buffer) and the fourth after a core reset (the delay line's
writes), each with its clock. The FIFO's write side is held by the core
reset and the synchronized report reset, and its read side by the report
reset and the synchronized core reset, so each reset alone stops the
ports that it deselects and no other. The read port's gate takes
``report_clk`` and an enable from ``report_clk`` registers only.

13.6 Floorplan and clock
------------------------

The outline, pins, supply pins, macro positions, bands and channels are
the block's (section 6), because the gates add 16 cells and change no
path between a macro and its logic. Each gate stands in a 20 um square in
front of its macro's clock pin, just outside the 5 um halo, found by
query in the floorplan script, so that the gated clock net is a few
microns long. The port 1 pins of the two macros of a node column face
each other across a 45.76 um channel, where two centred squares would
overlap by 4.2 um, so a square slides along its edge by whole squares
until it is clear, and the script fails when none is. Three of the
squares lie in a channel mouth, whose soft blockage is cut around them. The tree builder takes each gate as a clock
gate and balances the SRAM pin behind it to the mean of its registers, as
it balanced the pin itself in the block (section 4.4.6).

The window of each SRAM clock pin is taken at every corner from the SRAM
path report of run 36 on its sign-off extraction of that corner
(``make lp-sram-windows``), as the move from the pin's place that the
paths allow. An earlier pin clock takes setup time from the address,
data and select inputs, hold time from the read data and, behind a gate,
setup time from the gate's enable, because the gate's clock moves with
the pin's. A later one takes hold time from the inputs and the enable and
setup time from the read data. The script fails when a path of a port
fails, which would put its pin outside the window. The table gives both
bounds at each corner.

====================  ====  ======================  ======================  ======================
Macro                 Port  ss_100C_1v60 (ns)       tt_025C_1v80 (ns)       ff_n40C_1v95 (ns)
                            earlier / later         earlier / later         earlier / later
====================  ====  ======================  ======================  ======================
``u_delay_int``       0     1.149 / 0.516           6.199 / 0.249           8.236 / 0.155
``u_delay_int``       1     4.222 / 0.848           6.347 / 0.464           6.324 / 0.298
``u_delay_key``       0     1.191 / 1.242           6.201 / 0.652           8.175 / 0.426
``u_delay_key``       1     3.198 / 0.577           6.496 / 0.282           6.421 / 0.184
``u_fifo``            0     1.911 / 0.613           6.699 / 0.313           8.634 / 0.204
``u_fifo`` (report)   1     10.608 / 1.233          10.419 / 0.644          10.258 / 0.421
``u_node[0]``         0     2.209 / 1.161           6.418 / 0.604           6.380 / 0.382
``u_node[0]``         1     1.802 / 0.905           6.391 / 0.474           6.360 / 0.303
``u_node[1]``         0     1.712 / 1.075           6.892 / 0.513           6.675 / 0.328
``u_node[1]``         1     2.061 / 0.877           6.611 / 0.457           6.502 / 0.296
``u_node[2]``         0     2.129 / 1.187           6.737 / 0.616           6.580 / 0.400
``u_node[2]``         1     1.738 / 1.072           6.684 / 0.573           6.545 / 0.377
``u_node[3]``         0     1.781 / 1.537           6.841 / 0.797           6.672 / 0.514
``u_node[3]``         1     1.394 / 1.103           6.391 / 0.587           6.365 / 0.379
``u_node[4]``         0     2.384 / 1.186           6.938 / 0.680           6.713 / 0.460
``u_node[4]``         1     1.492 / 0.941           6.404 / 0.495           6.357 / 0.326
====================  ====  ======================  ======================  ======================

Every pin lies inside its window at every corner. At ss_100C_1v60 the
earlier bound is set by the address on ten ports, by the gate's enable on
four (the delay line's and the FIFO's write ports and ``u_delay_key``'s
reads, with ``u_delay_int``'s write port the narrowest at 1.149 ns) and
by a chip select or the read data on the others. At tt_025C_1v80 and
ff_n40C_1v95 the read data's hold bounds most ports, at 6 ns or more.
The later bound is set by the hold of the address or the write data at
every corner, narrowest on ``u_delay_int``'s write port (0.155 ns at
ff_n40C_1v95), and never by the read data.

The table gives the revision's trees on its final layout, run 43, by the
block's clock tree check, at each corner on its own extraction. Levels
count buffers, and the second figure counts the clock gates too. The
worst clock slew at any clock pin in either mode is 0.456 ns at
ss_100C_1v60, 0.310 ns at tt_025C_1v80 and 0.246 ns at ff_n40C_1v95,
against the 0.5 ns limit.

================  ======  ==========  ==============  =========  =====
Clock, corner     Levels  With gates  Insertion (ns)  Skew (ns)  Cells
================  ======  ==========  ==============  =========  =====
core_clk, ss      7-11    8-11        4.008-4.404     0.396      558
core_clk, tt      7-11    8-11        2.298-2.523     0.225      558
core_clk, ff      7-11    8-11        1.448-1.585     0.137      558
report_clk, ss    3-4     4           1.540-1.613     0.072      19
report_clk, tt    3-4     4           0.901-0.923     0.023      19
report_clk, ff    3-4     4           0.593-0.604     0.011      19
================  ======  ==========  ==============  =========  =====

The revision's earlier layout, run 36, built a tree of ``core_clk`` of 10
to 14 levels (11 to 14 with the gates) and 726 cells at 4.786 to 5.062 ns
at ss_100C_1v60, two to three levels deeper than that of the frozen RTL
in the same flow (trial 36a: 8 to 11 levels, 4.03 to 4.26 ns, 844
cells), because the builder balanced each SRAM pin behind its gate, 0.30
to 0.37 ns from the gate's clock pin, against the registers' mean. Run
43's tree, built by the same clock script and settings, is no deeper than
trial 36a's and has fewer cells; why it differs from run 36's was not
analysed. Every slack is met with it (section 13.8).

13.7 Verification
-----------------

The locked testbench runs unchanged on the revision's RTL and its final
netlist in the sign-off run, with the bench, coverage, mutant and netlist
simulation checks.

A lock-step bench runs the revision's RTL and the frozen RTL side by side
in one four-state simulation, with the frozen modules renamed at build
time, and compares every output port in every cycle of its clock. Both
streams carry random events with back-pressure, configuration packets
write and read registers and node tables, the result link is stalled at
random, and each reset is asserted alone and together in mid-traffic.
Both designs take the SRAM model of section 13.4. On all sixteen ports
of the revision the bench also checks, through every reset, that a port
is clocked exactly in its accessed cycles, never while its reset is
asserted, and counts the accesses in the cycles after each kind of reset.
A short run is part of CI and a long one of the sign-off target. Planted
faults must fail it: a node port's gate enable dropped in some selected
cycles, a FIFO spare word taken from the macro long after its read, the
FIFO's write port unclocked on its first access after a reset, and its
read port clocked through its reset, which no output shows.

The same model and a duty monitor run the locked bench's workload on the
revision's RTL. The monitor counts, for each SRAM port, the cycles of its
clock, the cycles in which the gated pin rose and the accesses, and fails
on a clocked cycle without an access beyond the allowance of zero, or on
an access with the clock stopped. Planted faults with one gate enable tied
high and one dropped must fail it. A mutant that only leaves a clock
running changes no function, so this bench, not the locked testbench,
catches it.

Equivalence checking proves the final netlist against the revision's RTL,
as for the block. Run once against the frozen RTL, it ends NOT-EQUIVALENT
at the 16 SRAM clock pins and finds no other difference: it compares the
macros at their pins, where the gates make the clocks differ, so it
cannot prove the change. The lock-step comparison stands for that proof.

13.8 Layout of run 43
---------------------

Run 43 is the revision's final layout: the committed RTL on the updated
kit, the block's floorplan with the gate squares, the block's clock plan
and the block's flow from synthesis to GDS (``make lp``), whose sign-off
run gave SIGNOFF PASS with the power goal met. The table gives it beside
the block on the updated kit (run 39, the kit-update ECO on run 38).
Slacks are worst slacks by the sign-off run, setup at ss_100C_1v60 and
hold at ff_n40C_1v95. Every figure on a path through an SRAM, and the
power, rest on the SRAMs' typical views and are estimates.

=================================  ==============  ==============  ======================================
Figure                             Run 39          Run 43          Basis
=================================  ==============  ==============  ======================================
Power on the workload              101.349 mW      81.525 mW       Sign-off, tt_025C_1v80
SRAM ports, views                  33.424 mW       11.899 mW       ``make power-groups``
SRAM port clock duty               100%            5.1% to 51.3%   ``make power-groups``, ``make lp-duty``
Clock network power                8.27 mW         9.64 mW         Sign-off, tt_025C_1v80
Setup slack, func                  +0.587 ns       +0.541 ns       Sign-off
Hold slack, func and shift         +0.095 ns       +0.106 ns       Sign-off
Placed standard cells              24,576          24,950          Sign-off
Standard-cell area                 388,230 um2     394,597 um2     Sign-off
Utilization                        44.3%           44.4%           Sign-off
Clock levels, core_clk             7-10 (8-10)     7-11 (8-11)     Own check, buffers (with gates)
Skew, core_clk, sign-off           0.346 ns        0.292 ns        Sign-off
Static IR drop, worse rail         0.076%          0.065%          Sign-off, met5 pins as ideal sources
DRC, router violations, LVS        0, 0, pass      0, 0, pass      Sign-off
=================================  ==============  ==============  ======================================

The revision draws 19.82 mW (19.6%) less than run 39, 9.88 mW under the
goal, and every part of the saving is at the SRAM ports. Its 374 more
placed cells are the 16 gates and the repair of a layout built anew,
while run 39 is an ECO of run 38. Run 39's clock levels are run 38's,
whose tree it keeps.

14 1,024-event derivative
=========================

``dfc_deep`` is the low-power revision with its delay line doubled to
1,024 entries, for scanner heads whose wider beam separation holds more
oblique events ahead of their normal partners (dfc interface
specification, section 10). It is a product of its own: it has its own
outline, derived at 45% from its synthesis as section 6.1 derives the
block's, and it need not take the block's place in the chip. Its limits
are the block's at 12.5 ns, with a ceiling of 40,000 cells and a goal of
at most 7,520,000 um2 of die area. It has no power goal. It is built on
the updated kit of section 9 from synthesis on and keeps the kit update's
banned cells out of every step.

The make targets of the block run for it as ``deep-TARGET`` (for example
``make deep-gds``), with the block's constraints. Its RTL is the file list
of its design file, the revision's list with the changed modules of the
table taken from ``rtl/deep``.

14.1 Function and RTL changes
-----------------------------

The delay line holds 1,024 entries in four 32x512 macros, as two banks of
the block's pair: a key macro for bits 63:32 of the event and a payload
macro for bits 31:0. Entry e stands in bank e[9] at address e[8:0], so
bank 0 holds entries 0 to 511 and bank 1 entries 512 to 1,023, and the
entry index is 10 bits wherever it travels. Every SRAM port keeps its
clock gate of section 13.3, and its chip select now includes the bank, so
a port of the bank that an access does not name stays unclocked. The
table names every changed module.

==========================  ================================================
Module                      Change and reason
==========================  ================================================
``dfc_align``               Two banks of key and payload macros. Pointers
                            of 11 bits (the 10-bit index and a wrap bit),
                            and an occupancy of 11 bits that lowers
                            ``oblique_ready`` and forces releases at 1,024
                            taken entries. The write selects are registered
                            by bank with the write, key fetches select the
                            fetch pointer's bank and payload reads the
                            payload index's. The bank bit of each read is
                            registered with it and selects the read data in
                            the next cycle, when the macro drives it. Each
                            bank's macros take a copy of the core reset.
``dfc_assoc``               The 10-bit index through the staged releases,
                            the compare stages, the lane and row minimum and
                            the payload read.
``dfc_assoc_bank``          10-bit slot addresses in the window's banks.
``dfc_ingress``             Register index 8 reads the delay-line length.
``dfc_reset_sync``          The scan bypass is a library multiplexer.
``dfc``                     10-bit release and payload indices between the
                            units.
==========================  ================================================

Each chip select is a registered write select, or the fetch or payload
read with a pointer bit or a registered copy of one, through one AND with
the bank's reset. No compare or adder stands in front of a select, an
address or the read data that the block did not have, and the read data
passes one 2:1 multiplexer between the macro and its capture register.

The core reset comes from its synchronizer at the clock and reset pins
and reaches the delay columns about 2 mm away. In the first layout (trial
37a) the reset arrived through about 40 buffers, the write port's chip
select of bank 0 kept +0.386 ns at placement, and the gate enable check of
section 13.3 came within 0.061 ns of its goal. Each bank therefore takes a
copy of the core reset in a flop that clears with it and releases one
cycle later, and the placer puts the flop beside its macros. A bank's
ports see their reset release one cycle after the rest of the core, which
changes nothing at the ports, because every select is cleared by the
reset itself and no delay-line access comes before the third cycle after
a core reset (section 14.8).

Synthesis of the first layout folded the reset synchronizers' scan bypass
(``test_mode`` selects the reset port) into the logic of the FIFO's port
gates, so that ``core_rst_n`` reached the read port's gate enable past the
test-mode select and the sign-off's crossing check failed. The
derivative's synchronizer takes the bypass as a library multiplexer
instance, which synthesis keeps, so the asynchronous port meets only the
deselected input of that cell in functional mode.

While fewer than 512 entries are taken, the derivative's outputs equal the
block's in every cycle, but for a read of register index 8. The capacity
reaches the other outputs only through ``oblique_ready`` and the forced
release of a full line, and both depend on the occupancy alone, which is
the same in both designs below 512. The pointers advance on the same
write, fetch and pop in both, and their distances never exceed the
occupancy, so the tests for a fetch and an empty line agree whether the
pointers wrap at 1,024 or 2,048. An entry is read from where it was
written and is not overwritten before it is given back, and each macro
drives its data in the cycle after the read as in the block, so every
fetch and payload read returns the same event at the same edge.

The ``identity`` register keeps the code 0xDFC1, because the code names
the revision of the classification function, which the derivative does
not change, and every case of the block reads it, so the block's cases
stay valid on the derivative. Software reads the delay-line length at
index 8, which the block leaves unassigned (zero). Index 7 stays
unassigned, because the block's configuration case reads it as such.

14.2 Outline
------------

The outline follows section 6.1 with the derivative's synthesis (19,809
cells) and its ten macros. The growth at placement and the tap share are
the block's measured values.

==========================================  ==============
Term                                        Value
==========================================  ==============
Cells of the netlist, flip-flops at the     353,533 um2
area of their scan twins
Growth at placement                         25%
Cells at placement (C)                      441,916 um2
Macros, nine 512-word and one 256-word      2,751,559 um2
(M)
Tap share of the core outside the macros    1.64%
(t)
Target utilization (U)                      45%
==========================================  ==============

    A = (C + M (1 - t)) / (U - t) = (441,916 + 2,706,433) / 0.4336 = 7,260,953 um2

The die width W solves (W - 40)(2W/3 - 40) = A and is rounded up to three
sites, which gives a die of 3350.64 x 2233.76 um, or 7,484,526 um2. The
core moves onto the row and site grid at (20.24, 21.76) and is 3310.16 x
2189.60 um, or 7,247,926 um2, 0.18% below A. The two added macros take
569,082 um2 and account for 1,290,936 um2 of the core's growth, and the
added logic, 5,000 um2 of cells over the revision's synthesis, for
14,414 um2. The die stays 35,474 um2 (0.47%) under the goal of
7,520,000 um2, which about 11,500 um2 more cells would use up, and the
floorplan script fails when the derived die exceeds the goal.

14.3 Macro columns, bands and channels
--------------------------------------

The macros stand as in the block, in mirrored column pairs with both
port 1 edges facing the middle band, but in four columns. From the west,
one column per bank of the delay line stands over the oblique stream's
pins, with the key macro above and the payload macro below, then the
centre and east node columns. The fifth node macro and the FIFO stand in
the south band, the FIFO flush with the east edge of the core over the
result link's pins. The floorplan script finds every macro by its
instance under the alignment, the ensemble's node wrappers and the
egress, and derives each position from the bands and channels below. The
table gives the positions of the lower left corners.

=====================================  ======  ==============  ==============
Macro                                  Orient  x (um)          y (um)
=====================================  ======  ==============  ==============
``u_bank[0].u_delay_key``              MX      99.82           1,750.86
``u_bank[0].u_delay_int``              R0      99.82           715.86
``u_bank[1].u_delay_key``              MX      909.42          1,750.86
``u_bank[1].u_delay_int``              R0      909.42          715.86
``u_node[1]``                          MX      1,756.74        1,750.86
``u_node[0]``                          R0      1,756.74        1,288.56
``u_node[3]``                          MX      2,566.34        1,750.86
``u_node[2]``                          R0      2,566.34        1,288.56
``u_node[4]``                          R0      2,040.56        108.66
``u_fifo``                             MX      2,850.62        107.00
=====================================  ======  ==============  ==============

The four columns leave 577.8 um of the core's width to five channels. The
first layout shared it evenly (115.6 um each), and the route stage's
global routing was then 782 tracks short, 407 of them on the vertical
edges of the channel between the second delay column and the centre
column, which needed 308 tracks where 272 fitted at its narrowest row.
The two edge channels now hold only a 20 um gate square beside a macro's
halo and a tap row, 80 um, and the three inner channels share the rest by
weights of 1.0, 1.3 and 1.0 from the west, which gives 126.6, 164.6 and
126.6 um. The channel between the delay and node columns takes 164.6 um
against the 147 um that its demand asked for at 90% use.

The association stands in a region centred on the channel between the
two delay columns, as wide as that channel and half of each column
(809.7 um), and tall enough for its 195,533 um2 of cells at the
placement density of 50% (483.0 um), so that each window bank's gated
clock and the read data of both banks stay within about 400 um of the
seam. A first region over the whole band (1,481.7 x 219.6 um) let the
placer spread every window bank across it and reached 61% at placement.
Both delay columns share one middle band, so their macros stand level.
The band holds the region with a 5 um halo and a 15 um pin strip at each
SRAM edge, and half the delay line's logic beside it. The outer bands
take the other half of the delay line's logic between the two columns,
and the node columns take their engines as in the block.

The association's nets to the ensemble and the feature unit leave the
middle band eastwards, between the lower macros of the second delay
column and the centre column. With the band sized for the region alone
that corridor was 66 um high and 8 tracks short at both ends (trial 37e),
so the delay columns' lower macros stand at least 150 um below the node
columns' lower macros. The band grows to 618.5 um, and the region, which
spans it less the halos and pin strips, to 578.5 um, where its cells fill
41.7%. The ensemble's logic
gathers under the centre column's lower macro, so the derivative places
at a density of 50% instead of the block's 60%, and a 15 um soft blockage
strip under each lower macro's port 0 edge keeps the south band's cells
off its pins. The south band is 694 um high under the delay columns and
3.8% full. The 132 stream pins enter under the first delay column, below
the 715.86 um edge of its payload macro, and the result link's 34 pins
under the FIFO. Channel mouths keep the soft blockages of the block (12),
cut around the gate squares of section 13.6 that fall into them (5).
The route stage's global routing of the committed floorplan is 1 track
short on one gcell edge, against 782 in trial 37a (implementation runs,
release 1.7).

14.4 Pins
---------

Every signal pin stays on the south edge in the block's pin order (section
6.4), with the clocks and resets at the middle of the edge, and the scan
and test pins on the west edge. The streams start at the west edge of the
first delay column (99.8 um), the clocks and resets at 1,654.6 um, and the
result link is centred under the FIFO from 3,014.6 um. The pin order file
and the floorplan check hold the order and the sides. The pins are not at
the block's positions, so the derivative does not drop into the block's
place.

14.5 Power grid and IR drop
---------------------------

The power grid is the block's (section 7) over the larger core: met4
straps every 108.56 um and met5 straps every 54.4 um, with the SRAMs' met4
supply pins crossed by met5. With each of the ten macros at its stated
5 mW the macros draw 50 mW of the sum, 10 mW more than the block's eight,
spread over two more columns of straps. The sign-off's IR check judges the
drop against the 3% limit (section 14.9).

14.6 Clock plan
---------------

The derivative takes the block's clock plan (section 4.4) and the
revision's gates (section 13.3), with one change: the tree builder's skew
limit is 0.30 ns instead of 0.20 ns.

Run 36's tree of ``core_clk`` is 10 to 14 buffer levels deep and reaches
its clock pins 4.79 to 5.06 ns after the port at ss_100C_1v60, 2 to 3
levels and 0.75 ns more than the frozen RTL in the same flow (trial 36a).
The clock depth report of run 36 shows the cause. The travelling part of
the tree is 8 to 9 levels in both, and the difference is padding high in
the tree: run 36 has a median of 3 buffers on a pin's path that each drive
a single load within 60 um (0.74 ns), against trial 36a's 1 (0.37 ns). Its
root drives one load to a hub at the die's centre, whose three branches
each drive a single load, and a pin at 14 levels passes six buffers that
drive one load no more than 17 um away, which add 1.38 ns. Each SRAM port
gate needs its clock 0.30 to 0.37 ns ahead of the registers' mean, so that
its macro pin, behind the gate, lands at the mean. With a limit of
0.20 ns the builder keeps 0.36 to 0.43 ns of it back for what cells and
wires may add, places every gated pin at the mean and pads every other
branch to meet the gates' lead. Three trials at the clock-tree stage on
copies of run 36's placement show that the lead, not the gate cells,
squares or loads, is the cause. Removing the 16 gates gives 7 to 10 levels
(3.20 to 3.47 ns), a lead of 0.33 ns declared on the SRAM pins with no
gate gives the depth back (9 to 12 levels), and a limit of 0.30 ns with
the gates in place removes the padding on all four placements tried,
because the builder then leaves a gated pin up to 0.3 ns late instead. A
limit of 0.25 ns builds the same tree as 0.20 ns.

The aim for ``core_clk`` is at most 11 buffer levels to any clock pin and
a latest clock pin at most 4.50 ns after the port at ss_100C_1v60, 2.60 ns
at tt_025C_1v80 and 1.70 ns at ff_n40C_1v95, with the clock slew within
0.5 ns at every clock pin. The frozen RTL needs 8 to 11 levels in this
flow, and every padded tree exceeds 11. Without a lead to meet, the
block's tree reaches its last pin at 3.70 to 4.26 ns at ss. The
derivative's farthest SRAM pin lies 3,680 um from the clock pin in x plus
y, against 3,160 um in the block, and at 0.43 to 0.49 ns per 1,100 um
stage the 520 um add about 0.2 ns, which gives 4.50 ns. The tt and ff aims
scale it by the corner ratios that every tree here shows (0.58 and 0.37).
The own clock tree check reports ``core_clk`` against the aim at each
corner on the final extraction and fails where it is missed (``make
deep-own-checks``).

A late gated pin eats into its SRAM's hold and setup windows, which are
taken at every corner on the derivative's own layout (section 14.7). The
builder's result moves by several levels from one placement to the next,
so the tree is judged on the placement that is routed. Trial 37f, the
committed floorplan with the 0.20 ns limit, built 689 tree buffers, 8 to
12 levels and 3.92 to 4.30 ns at ss, one level over the aim. Run 37, the
same placement with the 0.30 ns limit, built 1,001 tree buffers, 8 to 11
levels and 3.81 to 4.15 ns, within the aim. The extra buffers are all
leaves: the builder's report gives 802 leaf buffers against 510, most of
them driving 5 to 8 clock pins instead of 12 to 27, and the tree draws
0.42 mW less clock power (implementation runs, release 1.7). Why the builder splits its leaves at the wider limit was not
traced further.

14.7 SRAM clock pin windows
---------------------------

The window of each SRAM clock pin is taken at every corner from the SRAM
path report of run 37 on its sign-off extraction of that corner, with each
gate's enable, as section 13.6 takes the revision's (``make
deep-sram-windows``). The table gives both bounds at each corner. Every
figure rests on the typical-only SRAM views and is an estimate.

=========================  ====  ======================  ======================  ======================
Macro                      Port  ss_100C_1v60 (ns)       tt_025C_1v80 (ns)       ff_n40C_1v95 (ns)
                                 earlier / later         earlier / later         earlier / later
=========================  ====  ======================  ======================  ======================
``u_bank[0].u_delay_int``  0     7.047 / 0.517           9.425 / 0.261           10.339 / 0.167
``u_bank[0].u_delay_int``  1     7.191 / 0.975           6.910 / 0.501           6.663 / 0.316
``u_bank[0].u_delay_key``  0     5.686 / 1.727           8.631 / 0.877           9.868 / 0.556
``u_bank[0].u_delay_key``  1     6.444 / 0.995           7.180 / 0.506           6.825 / 0.331
``u_bank[1].u_delay_int``  0     8.131 / 1.206           10.090 / 0.650          10.765 / 0.415
``u_bank[1].u_delay_int``  1     6.624 / 1.671           6.565 / 0.861           6.461 / 0.559
``u_bank[1].u_delay_key``  0     5.228 / 0.993           8.398 / 0.509           9.725 / 0.329
``u_bank[1].u_delay_key``  1     6.189 / 1.370           6.534 / 0.681           6.427 / 0.435
``u_fifo``                 0     3.451 / 0.563           7.598 / 0.282           9.213 / 0.182
``u_fifo`` (report)        1     10.535 / 1.303          10.377 / 0.708          10.228 / 0.460
``u_node[0]``              0     1.946 / 1.151           6.327 / 0.597           6.316 / 0.375
``u_node[0]``              1     1.795 / 1.064           6.340 / 0.559           6.322 / 0.364
``u_node[1]``              0     2.138 / 1.145           6.977 / 0.597           6.719 / 0.383
``u_node[1]``              1     1.677 / 0.883           6.325 / 0.446           6.313 / 0.285
``u_node[2]``              0     2.435 / 1.350           6.826 / 0.706           6.634 / 0.457
``u_node[2]``              1     1.691 / 1.095           6.770 / 0.584           6.631 / 0.371
``u_node[3]``              0     2.041 / 1.269           7.014 / 0.650           6.745 / 0.411
``u_node[3]``              1     1.595 / 1.023           6.401 / 0.530           6.362 / 0.342
``u_node[4]``              0     2.234 / 1.393           6.960 / 0.705           6.722 / 0.449
``u_node[4]``              1     1.968 / 0.915           6.702 / 0.478           6.549 / 0.308
=========================  ====  ======================  ======================  ======================

Every pin lies inside its window at every corner, and no port fails a
path. At ss_100C_1v60 the earlier bound is narrowest on the node ports
(1.595 ns on ``u_node[3]`` port 1, set by the address), as in the
revision, and the delay line's ports keep 5.2 ns or more, with their
chip selects starting from the registered write selects and the banks'
reset copies. The later bound is
set by the hold of the address or the write data at every corner,
narrowest on bank 0's payload write port (0.167 ns at ff_n40C_1v95,
against 0.155 ns on the revision's ``u_delay_int``), and never by the read
data, so a gated pin that the 0.30 ns skew limit leaves late (section
14.6) takes no window below the revision's.

14.8 Verification
-----------------

The reference model takes the delay-line length, the identity code and
the register that reads the length as parameters. At 512 entries, the
block's code and no length register it writes every case of the block
byte for byte (``make check-model-block-cases``, in CI, which fails when
given 511 entries or another code). At 1,024 entries it writes the
derivative's cases into ``tests/cases/deep``, which ``make
check-deep-cases`` writes again and compares. They hold the block's twelve
cases, of which eleven are byte for byte the block's because none fills
512 entries in the model and none reads index 8, and the block's
``deadlock``, whose flood is the length plus 88 events. Five more take
the delay line past 512 entries:

===========================  ====================================================
Case                         Traffic
===========================  ====================================================
``banks``                    The oblique stream 512 entries ahead, so that the
                             write pointer and the head stand in different banks,
                             with writes, releases and payload reads in one cycle
                             (33 such cycles with accesses in both banks), both
                             bank boundaries crossed, payload reads of window
                             slots that name the other bank, then a flood to full
                             at 1,024 taken entries with every window slot held
``both_banks/reset_core``    Core resets while both banks hold entries (up to 735
                             taken), each followed by traffic from the first
                             cycle after the reset ends
``both_banks/reset_report``  Report resets while both banks hold entries, the
                             first with the result FIFO full
``full_line/backlog``        The block's ``backlog`` scaled to 1,024 entries
                             (1,012 taken at the peak, no forced release), so
                             that aged slots must be cleared and given back
``full_line/config``         The block's ``config`` scaled to 1,024 entries
                             (full, no forced release), with time marks and
                             events waiting behind a full line
===========================  ====================================================

The locked testbench reads a case from ``tests/cases/<name>/`` and takes
its procedure (workload figure, link stall, reset, link pattern) from the
exact name. The sign-off bench therefore runs ten block cases that are
byte for byte the derivative's under their own names, and ``banks`` and
``full_line/backlog`` under the plain procedure, twelve runs, the most
that the sign-off allows. ``full_line/backlog`` takes the place of the
block's ``backlog``, because it reaches the aged-slot clears that the
block's case no longer reaches at 1,024 entries. The block's ``backlog``
and ``deadlock`` need their link patterns, which come only with their
names and the block's folders, and the two reset cases need their reset
procedures, so these four, and ``full_line/config``, which needs the link
stall of ``config``, are misses of the locked testbench. The derivative's
case bench runs all seventeen with their own procedures,
through a copy of the locked testbench written at build time in which only
the case folder is a plusarg (``make deep-case-bench``, and on the final
netlist ``make deep-case-bench-final``).

No case written by the model tells a delay line of 1,023 entries from one
of 1,024, because the RTL gives entries back some cycles after the model
does. The capacity bench counts instead, at the ports, the oblique words
that the design takes while a normal event waits with the result link
stalled: 1,026 (1,024 entries and the two-word skid buffer), 1,025 with
1,023 entries and 514 for the block (``make deep-capacity-bench``). The
sign-off plants a length of 512, which its bench fails, and one of 1,023,
which the capacity bench fails.

The lock-step bench runs the derivative against the frozen RTL as section
13.7 describes, with traffic held below 512 taken entries of the frozen
copy, a guard that fails at 512, and every output compared in every cycle
but a read of index 8. Both bank boundaries are crossed by every pointer
(76 to 91 times in each short seed, 527 to 599 in each long seed), and
every one of the 20 SRAM ports is checked to be clocked exactly in its
accessed cycles through every reset. No port is accessed before the third
cycle after any kind of reset. The short run (3 seeds of 600,000 cycles)
is part of CI and the long run (6 seeds of 4,000,000 cycles) of the
sign-off target. Planted faults must fail it: payload reads sent to the
write pointer's bank, bank 1's key reads selected by the wrong index bit,
bank 1's key write port clocked on bank 0's writes, which no output shows,
and traffic let past 512 entries. The duty bench runs the workload over
all 20 ports with an allowance of zero.

Equivalence checking proves the final netlist against the derivative's
RTL, and the sign-off's coverage and mutant checks run on it with the
twelve runs of its bench. Four mutants of the first sign-off's draw
survived the bench of that run (trial 37f): the report reset's scan bypass
stuck on, a window bank's write guard inverted, a window bank's aged clear
stuck off and the release inhibit behind a time mark stuck off. Each is
planted as a patch that one of the derivative's own benches must fail
(``make check-deep-mutants``, in CI): the lock-step bench fails on the
first two and the two ``full_line`` cases on the other two. With
``full_line/backlog`` in the sign-off bench the second and third are
caught there too, and the bypass and the inhibit stay caught by the own
benches alone.

14.9 Layout of run 44
---------------------

Run 44 is the derivative's final layout: the committed RTL on the updated
kit, the floorplan of sections 14.2 to 14.4, the clock plan of section
14.6 and the block's flow from synthesis to GDS (``make deep``), whose
sign-off run gave SIGNOFF PASS with the outline goal met. The table gives
it beside the revision's final layout (run 43). Slacks are worst slacks
by the sign-off run, setup at ss_100C_1v60 and hold at ff_n40C_1v95.
Every figure on a path through an SRAM, and the power, rest on the SRAMs'
typical views and are estimates.

=================================  ==============  ==============  ======================================
Figure                             Run 43          Run 44          Basis
=================================  ==============  ==============  ======================================
Die                                6,161,634 um2   7,484,526 um2   Sign-off, goal 7,520,000 um2
Macros, delay-line entries         8, 512          10, 1,024       Design
Power on the workload              81.525 mW       92.399 mW       Sign-off, tt_025C_1v80
SRAMs, stated                      40.000 mW       50.000 mW       ``make power-groups``
SRAM ports, views                  11.899 mW       11.899 mW       ``make power-groups``
Clock network power                9.64 mW         10.14 mW        Sign-off, tt_025C_1v80
Setup slack, func                  +0.541 ns       +0.811 ns       Sign-off
Hold slack, func and shift         +0.106 ns       +0.092 ns       Sign-off
Placed standard cells              24,950          25,863          Sign-off
Standard-cell area                 394,597 um2     402,153 um2     Sign-off
Utilization                        44.4%           44.5%           Sign-off
Clock levels, core_clk             7-11 (8-11)     8-10 (8-10)     Own check, buffers (with gates)
Insertion, core_clk, ss            4.008-4.404 ns  3.687-4.062 ns  Own check
Skew, core_clk, sign-off           0.292 ns        0.387 ns        Sign-off
Static IR drop, worse rail         0.065%          0.058%          Sign-off, met5 pins as ideal sources
DRC, router violations, LVS        0, 0, pass      0, 0, pass      Sign-off
=================================  ==============  ==============  ======================================

The derivative draws 10.87 mW more than the revision, 10 mW of it the two
added macros at their stated 5 mW. Its SRAM ports draw the same 11.899 mW,
because the workload writes and reads the same entries, now shared out
between the banks, and every port is clocked only in its accessed cycles.
The drop is 1.05 mV (0.058%) on the worse rail, so the chip grid keeps
2.94% of the 3% limit with ten macros. Its tree of ``core_clk``, built at
the 0.30 ns skew limit of section 14.6, reaches the registers 0.32 to
0.34 ns earlier than the revision's, with 946 cells against 558 and a
sign-off skew 0.095 ns larger.
