..  ----------------------------------------------------------------------
..  interface.rst
..  Ports, words, registers and ordering rules of dfc
..  ----------------------------------------------------------------------

=============================
dfc interface specification
=============================

The dfc block pairs each normal-beam event with the nearest oblique-beam
event and classifies the normal event as a particle or a pit. This document
gives everything that can be seen at the ports: the word layouts, the
configuration registers, the results, and the outcome wherever two requests
can meet on one resource. It is complete enough to write a testbench and a
reference model from. The internal structure is in the dfc specification.

1 Ports
=======

All functional ports are on the south edge of the block. The scan ports are
on the west edge. The table lists every port.

=================  =====  =====  ============  ==========================================
Port               Dir    Width  Clock         Function
=================  =====  =====  ============  ==========================================
``core_clk``       in     1                    Core clock, 80 MHz (90 MHz in section 9)
``core_rst_n``     in     1                    Core reset, active low
``report_clk``     in     1                    Result link clock, 50 MHz, asynchronous
``report_rst_n``   in     1                    Result link reset, active low
``normal_valid``   in     1      core_clk      Normal-beam word valid
``normal_ready``   out    1      core_clk      Normal-beam word accepted
``normal_data``    in     64     core_clk      Normal-beam word
``oblique_valid``  in     1      core_clk      Oblique-beam word valid
``oblique_ready``  out    1      core_clk      Oblique-beam word accepted
``oblique_data``   in     64     core_clk      Oblique-beam word
``result_valid``   out    1      report_clk    Result word valid
``result_ready``   in     1      report_clk    Result word accepted
``result_data``    out    32     report_clk    Result or readback word
``scan_en``        in     1                    Scan shift enable
``test_mode``      in     1                    Test mode
``scan_in``        in     9                    Scan chain inputs
``scan_out``       out    9                    Scan chain outputs
=================  =====  =====  ============  ==========================================

The three streams use valid/ready handshakes. A word is transferred at a
rising clock edge at which both valid and ready are high. The sender must
hold valid and the word until the transfer. The block drives
``normal_ready``, ``oblique_ready``, ``result_valid`` and ``result_data``
straight from flip-flops, and registers every input before it is used,
except ``result_ready``, which takes the presented word and issues the
next FIFO read at the edge at which it is high. The ready outputs may
fall while valid is low and may rise without valid. ``result_valid`` never
falls before the transfer of its word, except by a report reset.

In functional mode ``scan_en`` and ``test_mode`` are low. Scan chain 0 to 7
are clocked by ``core_clk`` and chain 8 by ``report_clk``.

2 Words
=======

2.1 Stream words
----------------

Both input streams carry 64-bit words. Bits 31:30 give the kind.

======  ===========================  =============================================
Kind    Normal stream                Oblique stream
======  ===========================  =============================================
00      Event                        Event
01      Configuration packet         Discarded and counted
10      Time mark                    Accepted and discarded
11      Discarded and counted        Discarded and counted
======  ===========================  =============================================

An event word has this layout.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
63:44    time         Time stamp, 20 bits, wrapping at 2^20
43:32    position     Radial position, 12 bits
31:30    kind         00
29:20    intensity2   Collector 2 intensity, unsigned
19:10    intensity1   Collector 1 intensity, unsigned
9:0      intensity0   Collector 0 intensity, unsigned
=======  ===========  =====================================================

A time mark has the kind 10 and the current time in bits 63:44. Its other
bits are ignored. A discarded word is accepted like any other and then
dropped. Kind 01 on the oblique stream and kind 11 on either stream
increment the discard count of the ``status`` register.

2.2 Configuration packets
-------------------------

A configuration packet is a normal-stream word of kind 01.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
63:32    data         Write data
31:30    kind         01
29:28    operation    00 register write, 01 register read,
                      10 table write, 11 table read
27:12    (ignored)
11:0     address      Register index in bits 3:0 (bits 11:4 ignored),
                      or table address
=======  ===========  =====================================================

A table address holds the engine number in bits 11:8 and the node index in
bits 7:0. Engine e keeps its tree in node SRAM e/2, in the lower half of the
address space for an even e and the upper half for an odd e. A table access
to an engine number of ``ENGINES`` or more writes nothing and reads zero.

A register read and a table read each produce one readback word on the
result link. A write produces no word.

2.3 Node words
--------------

Each engine holds one tree of depth 7 in 256 words, in heap order: the
children of node i are 2i+1 and 2i+2, and no pointer is stored. Nodes 0 to
126 are decision nodes and nodes 127 to 254 are leaves. Word 255 is not read
by a walk. A table write stores data bits 19:0 and zeros above them.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
19       (spare)      Stored and read back, not used
18:16    feature      Feature index, 0 to 7 (decision nodes)
15:0     value        Threshold of a decision node, or score of a leaf,
                      signed two's complement
=======  ===========  =====================================================

A walk starts at node 0. At a decision node i, with feature value f and
threshold t, the walk goes to node 2i+1 if f < t (signed) and to node 2i+2
otherwise. After seven decisions it reads the leaf, whose value is the
engine's score.

2.4 Result words
----------------

Every normal event produces exactly one classification word, and every read
packet one readback word. Words leave on the result link in the order of
their events and packets on the normal stream.

A classification word has bit 31 low.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
31       type         0
30       paired       1 when an oblique partner was found
29       class        1 particle, 0 pit
28:20    time         Bits 8:0 of the normal event's time stamp
19:0     score        Sum of the engines' leaf scores, signed
=======  ===========  =====================================================

The class is particle when the score is at least the ``threshold``
register, compared as 20-bit signed numbers. The sum of up to ten 16-bit
scores cannot overflow 20 bits.

A readback word has bit 31 high.

=======  ===========  =====================================================
Bits     Field        Meaning
=======  ===========  =====================================================
31       type         1
30       source       0 register, 1 table
29:20    address      Bits 9:0 of the packet's address field
19:0     data         Register value, zero-extended, or the node word
=======  ===========  =====================================================

3 Registers
===========

The configuration registers are reset by the core reset. The table lists
each register with its reset value. Writes to a read-only or unassigned
index are ignored, and reads of an unassigned index return zero.

=====  =================  =====  ============  ==================================
Index  Name               Bits   Reset value   Function
=====  =================  =====  ============  ==================================
0      ``time_gate``      16     100           Largest time difference G_t
1      ``position_gate``  12     16            Largest position difference G_p
2      ``offset``         20     0             Oblique delay D, added to the
                                               oblique time stamp
3      ``age_limit``      18     131072        Age limit L
4      ``threshold``      20     0             Decision threshold, signed
5      ``status``         8      0             Discard count, saturating at
                                               255, read only
6      ``identity``       20     see text      Read only
=====  =================  =====  ============  ==================================

``identity`` reads ``ENGINES`` in bits 19:16 and 0xDFC1 in bits 15:0.
The code in bits 15:0 gives the revision of the block's function, which
decides the class of a classification word. The table lists both codes.

======  ========  =====================================================
Code    Revision  Class
======  ========  =====================================================
0xDFC1  1         Particle when the score is at least ``threshold``,
                  paired or not
0xDFC2  2         As revision 1 for a paired word. An unpaired word
                  reads class 0 (pit) whatever its score.
======  ========  =====================================================

``age_limit`` is 18 bits wide, so L is below a quarter of the time wrap
(2^18). A write of a value of 2^18 or more stores 262143. Every other
register stores the low bits of the write data. Time stamps
advance by at most 2^16 between words of one stream, because the front
end sends time marks, so a window candidate is always aged out before its
time difference can pass half a wrap and alias.

4 Pairing
=========

4.1 Time arithmetic
-------------------

Times are 20-bit and wrap. The difference a - b means
``(a - b) mod 2^20`` read as a signed 20-bit number, so a is later than b
when a - b is positive. Positions are compared the same way at 12 bits.
The magnitude of a signed difference is taken as an unsigned number, so the
most negative value has the magnitude 2^19 (time) or 2^11 (position).

The aligned time of an oblique event is its time stamp plus the ``offset``
register, modulo 2^20, with the register value at the moment the event is
released from the delay line.

The reference time R is the time stamp of the most recent normal event or
normal time mark that has passed the association, in stream order. R is
undefined from reset until the first such word.

4.2 Delay line
--------------

Oblique events are stored in arrival order in a delay line of 512 entries.
An entry is taken when the event is accepted and is given back when the
event can no longer be named: after it is freed at the head, or after its
window slot is overwritten or cleared and no payload read still names it.
While the delay line is full, ``oblique_ready`` falls once the oblique skid
buffer is full.

The head of the delay line is the oldest event not yet released or freed.
For the pending normal event N (the oldest normal event not yet scanned),
with time T, the head with aligned time A is handled in this order:

1. If R is defined and R - A > L, the head is freed as aged.
2. Otherwise, if A < T - G_t, the head is freed as too old.
3. Otherwise, if A - (T + G_t) is not positive, the head is released into
   the window.
4. Otherwise the head stays, and release has caught up for N.

A head freed by rule 1 or 2 is older than every slot in the window, because
events are stored in time order. Freeing a head therefore clears every slot
written before it, at the next slot boundary, and the entries of the cleared
slots are given back. Releases after the freed head, for the same normal event,
are written after the clear and stay.

The delay line is full when 512 entries are taken, counting the entries still
held by window slots. A release into an empty slot gives no entry back.

With no normal event or configuration packet waiting in the block (accepted
but not yet scanned or executed), and the delay line full, the head is
released into the window regardless of its time, unless rule 1 frees it.
While a normal event or configuration packet waits, a full delay line stops
the oblique stream instead, so no partner of a held event is pushed out.
Rule 1 also applies to a head while no normal event is pending.

4.3 Window
----------

The window has 64 slots. Released events are written to the slots in ring
order: the k-th release after a core reset goes to slot k mod 64 and
replaces what that slot held. A clear does not move the ring position.

A slot is aged when R - A > L, with A its aligned time. Every normal event
and every normal time mark scans the window, and its scan clears the slots
that its own time ages, with L as it stands then. An aged slot never wins.
After an ``age_limit`` write, whether a slot that an earlier scan found
aged can still pair is free.

4.4 Association
---------------

The scan of the pending normal event N starts when release has caught up for
N (rule 4 holds for the head) or the delay line and the oblique skid buffer
hold no event, and every release for N has been written to the window. The
scan sees the window as it stands at that moment.

For each valid slot s with aligned time A_s and position P_s, and with T and
P the time and position of N:

- dt = T - A_s and dp = P - P_s, signed as in 4.1;
- s is a candidate when ``|dt| <= G_t``, ``|dp| <= G_p`` and T - A_s <= L;
- its distance is ``|dt| + |dp|``.

The winner is the candidate of the smallest distance. Of equal distances
the lowest slot number wins. With no candidate N is unpaired. A candidate is
not consumed: one oblique event can pair with several normal events.

4.5 Order of arrival
--------------------

Pairing is exact when every oblique event reaches the block before the
normal events whose time gate it falls into, at most 64 oblique events fall
inside the time gate of any one normal event, and both streams deliver time
stamps in time order. The adjacent front end delivers them so. When an oblique
event arrives after the scan of a normal event that it could pair with has
started, whether it is seen is free. Scans never wait for a time mark on the
oblique stream.

5 Features and classification
=============================

5.1 Logarithm
-------------

For an unsigned input x of up to 12 bits, L(x) is a 12-bit unsigned number
in units of 1/256. L(0) is 0. Otherwise, with p the position of the leading
one (0 to 11) and m the four bits below it (zero-filled when p < 4),
L(x) = 256 p + M(m), with the table below.

===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m    0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
M    0    22   44   63   82   100  118  134  150  165  179  193  207  220  232  244
===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

M(m) is 256 log2(1 + m/16) rounded to the nearest integer.

5.2 Features
------------

With n0, n1, n2 the normal event's intensities and o0, o1, o2 the winner's,
the eight features are 16-bit signed numbers (each difference fits in 13
bits and is sign-extended).

=======  =============================================
Feature  Value
=======  =============================================
0        L(n0) - L(o0)
1        L(n1) - L(o1)
2        L(n2) - L(o2)
3        L(n0) - L(n1)
4        L(n1) - L(n2)
5        L(o0) - L(o1)
6        L(o1) - L(o2)
7        L(n0 + n1 + n2) - L(o0 + o1 + o2)
=======  =============================================

An unpaired event takes o0 = o1 = o2 = 0.

5.3 Ensemble
------------

Every engine walks its own tree for every normal event, as in 2.3, and the
score is the sum of the leaf values of engines 0 to ``ENGINES`` - 1.

6 Ordering and conflicts
========================

The table gives the outcome wherever two requests can meet on one address or
resource.

=================================  ==============================================
Requests                           Outcome
=================================  ==============================================
Packet behind normal events        The packet waits until the classification
                                   words of every earlier normal event are in
                                   the result FIFO. Its access then takes place,
                                   and no later normal word is accepted past the
                                   ingress until it is done. Register writes
                                   apply to every later event only.
Table write against walks          Never at the same time: walks of earlier
                                   events have ended, later ones have not
                                   started. Later events walk the new node.
Table read against walks           As for a table write. The readback word
                                   follows the earlier events' words.
Readback with the FIFO full        The packet waits for a free FIFO entry, as an
                                   event does. No word is lost.
Release against scan               Releases that arrive during a scan are
                                   written at the next slot boundary, so a scan
                                   sees a fixed window.
Window clear against payload read  The winner's payload read is issued before
                                   its entry can be given back.
Two engines on one node SRAM       Engine 2k uses port 0 and engine 2k+1 port 1,
                                   each on alternate cycles by event parity, so
                                   each port serves at most one read a cycle.
Table access on port 0             Port 0 serves table accesses only while no
                                   walk is running.
Delay line write and payload read  Different entries: an entry being read is
                                   never given back, so never rewritten.
FIFO write and read                The Gray pointers keep them on different
                                   entries. A word is read only after its write
                                   pointer has crossed.
Results against readback words     Never at the egress together, because a
                                   packet waits for the pipeline to drain.
Status read against discards       The read counts every normal-stream discard
                                   before it and none after it. An oblique
                                   discard is counted when it leaves the
                                   oblique skid buffer, so a read can miss one
                                   that waits there behind a held event.
Full delay line, normal waiting    The oblique stream stops. No forced release.
Full delay line, nothing waiting   The oldest entry is released regardless of
                                   its time.
=================================  ==============================================

7 Resets
========

7.1 Behaviour
-------------

Both reset ports may change at any time. Each is synchronized to each clock
by a two-flop synchronizer that asserts and releases on that clock, and a
domain is in reset while its synchronized reset is low. Every register of the
domain is cleared from that signal, so no register changes between clock
edges. Ready and valid outputs are low while the logic behind them is in
reset, and no transfer is accepted then. A sender may withdraw a presented
word while the port's domain is in reset.

======================  ===================================================
Reset                   Effect
======================  ===================================================
``core_rst_n`` alone    Clears the ingress, delay line, window, feature and
                        ensemble pipelines, the configuration registers and
                        the write side of the result FIFO. The read side of
                        the FIFO is emptied through its copy of the core
                        reset. A word already presented on the result link
                        stays until it is taken. Up to three more words of
                        the old stream may follow the presented word, in
                        order, before the read side is emptied. Node tables
                        keep their contents.
``report_rst_n`` alone  Clears the result link output (``result_valid``
                        falls) and the read side of the FIFO. The write side
                        is emptied through its copy of the report reset, and
                        the credit count is zero while it is in reset. Up
                        to eight finished results wait in a holding buffer
                        and enter the FIFO when the write side leaves reset.
                        Events keep arriving until back-pressure stops them.
Both                    Both effects. Node tables keep their contents.
======================  ===================================================

Words in the FIFO when either reset asserts are lost, but for the words
that may still follow a core reset as the table gives. The node tables are
never written during a reset, because SRAM chip selects are held inactive by
the synchronized reset of each port's clock and in test mode.

7.2 Minimum length
------------------

A reset pulse must be at least 160 ns long (eight ``report_clk`` cycles)
with ``core_clk`` anywhere from 40 MHz up to the grade's frequency. A
synchronizer takes up to three cycles of its clock to assert its output
(two stages and the sampling edge), which is 60 ns on ``report_clk`` and
37.5 ns on ``core_clk`` at 80 MHz. The FIFO sides must then hold their
pointers in reset together for at least one cycle of each clock before
either leaves, which takes up to three more cycles of the slower clock, and
the rest is margin: two ``report_clk`` cycles while ``core_clk`` is the
faster clock, and 10 ns with ``core_clk`` at 40 MHz, where its six cycles
take 150 ns (dfc specification, section 4.2). Both clocks must run during a
reset. Outside a reset either clock may stop, and the block continues when
it runs again.

A transfer may be presented in the first cycle after a reset ends. It is
transferred at the latest at the fifth rising edge of the port's clock
after the reset ends.

8 Throughput
============

The block classifies one normal event every eight ``core_clk`` cycles
(10 M events/s) when both streams deliver at that rate or faster and the
result link takes words as they come. A configuration packet stalls the
normal stream until the pipeline has drained, about 40 cycles. The result
FIFO holds 256 words, which covers 25.6 us of a stalled link at full rate.
The link takes one word at every ``report_clk`` edge while words wait and
``result_ready`` is high.

With no back-pressure and release caught up, the classification word of a
normal event is written into the FIFO at the 41st or 42nd ``core_clk``
edge after the edge at which ``normal_data`` is accepted, and it is on
``result_data`` with ``result_valid`` high from the fourth rising edge of
``report_clk`` after that write. At 80 and 50 MHz that is 572.5 to 605 ns
from acceptance (dfc specification, section 2.7).

9 90 MHz grade
==============

The 90 MHz grade ``dfc_fast`` is the same design with ``core_clk`` at up
to 90 MHz (11.111 ns). Its ports, words, registers, pairing, features,
resets and ordering are those of sections 1 to 8, and it adds no pipeline
stage, so every latency in ``core_clk`` cycles is the block's and the
``identity`` register reads the same value. The table gives the figures
that follow from the clock.

=========================================  =============  =============
Figure                                     80 MHz         90 MHz
=========================================  =============  =============
Events classified per second               10 M           11.25 M
Scan start to classification word          462.5-475 ns   411.1-422.2 ns
Scan start to FIFO write                   487.5-500 ns   433.3-444.4 ns
Reset assertion through the core           37.5 ns        33.3 ns
synchronizer
Stalled link covered by the FIFO           25.6 us        22.8 us
=========================================  =============  =============

The minimum reset length stays 160 ns (section 7.2). ``core_clk`` may run
at any frequency from 40 MHz up to the grade's.

10 1,024-event derivative
=========================

The derivative ``dfc_deep`` is the block with a delay line of twice the
length, for scanner heads whose wider beam separation holds more oblique
events ahead of their normal partners. Its ports, words, pairing,
features, resets, ordering and latencies are those of sections 1 to 8,
with the delay-line length that register index 8 reads in place of 512 in
section 4.2. While fewer entries are taken than the block holds, every
output equals the block's in every ``core_clk`` cycle. Beyond that the
derivative keeps accepting oblique events where the block lowers
``oblique_ready``, and it lowers ``oblique_ready`` under the rule of
section 4.2 when all its entries are taken, counting the entries still
held by window slots.

Software tells the derivative from the block by register index 8, which
the derivative adds. Index 8 is unassigned in the block and reads zero
there. The ``identity`` register reads the same value in both, because its
code names the revision of the classification function, which the
derivative does not change. The table gives the added register.

=====  =================  =====  ============  ==================================
Index  Name               Bits   Value         Function
=====  =================  =====  ============  ==================================
8      ``delay_entries``  20     1024          Delay-line length in entries,
                                               read only
=====  =================  =====  ============  ==================================

Up to 64 entries stay named by window slots, and the rest hold oblique
events not yet released. The table gives the lead of the oblique beam that
this covers at full rate, which grows in proportion at a lower oblique
event rate.

=========================================  =============  =============
Figure                                     Block          Derivative
=========================================  =============  =============
Entries for events not yet released        448            960
Lead of the oblique beam covered at        44.8 us        96.0 us
10 M oblique events/s
=========================================  =============  =============
