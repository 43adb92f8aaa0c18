..  ----------------------------------------------------------------------
..  release_1_8.rst
..  Result link at full rate and SRAM input slew (runs 38 to 44)
..  ----------------------------------------------------------------------

============================================================
Result link at full rate and SRAM input slew (runs 38 to 44)
============================================================

Release 1.8 changes the read side of the result FIFO, measures the slew at
every SRAM input of every final layout, and builds all seven
configurations again. Every figure on an SRAM path, and the power, rests
on the SRAMs' typical-only views and the stated 5 mW of each macro, and is
an estimate.

1 Read rule
===========

The locked testbench gained a check in its ``stall`` and ``config``
cases: after a stall, the link must take 200 words in 200 ``report_clk``
cycles. The egress of commit 1b28ed0 took 133. Its read side counted the
word in the output register even when the link took it at the same edge,
so with a word presented and one read pending it issued no read, and every
third read was held back. The count now leaves out a word that the link
takes at the edge (``result_valid & ~result_ready``), in ``rtl/dfc_egress.sv``
and in the copy of ``rtl/lp`` that the derivative also uses. A read is
still issued only when at most one word stays in the output and spare
registers after the edge, so the spare register cannot overflow. The
signoff bench of the block gives::

    before   link drain: 133 words in 200 report cycles after the stall   (FAIL stall)
    after    link drain: 200 words in 200 report cycles after the stall   (16 of 16 bench items)

Synthesis of the block gives 19,478 cells against 19,466. ``result_ready``
now reaches the chip select of the FIFO's port 1 and the read pointer
within its 9.0 ns input budget, and the low-power revision's gate on that
port takes the same enable. Revision 2's RTL patch does not touch the
egress.

2 SRAM input slew
=================

``make check-sram-slew`` reads a final DEF with the views' extraction of
each corner (max, nom and min) and the functional constraints, and takes
the slew of every input pin of every SRAM macro from the timer: address,
data, mask, selects, write enable and clocks, 470 pins of eight macros in
the block and 588 of ten in the derivative. It fails over 0.5 ns, on a pin
without a slew, an unconnected pin, a macro count that differs from the
layout's, a missing file or a corner without its PASS line. Its planted
fault connects 100 more cell inputs to the net of one address pin of the
block's final layout: the check reported 12.763 ns there and failed. It
runs in the own checks of all seven configurations in ``make signoff``.
The ECO's waiver of the views' 0.04 ns limit on the address and mask pins
gave a false reason (the constraints hold data nets to 1.5 ns, not 0.5 ns)
and now names the ECO's repair and this check, as every configuration's
does.

The table gives the largest slew of each run at each corner and where it
is.

=====  =================  ==========  ==========  ==========  =============================================
Run    Configuration      ss (ns)     tt (ns)     ff (ns)     Pin at ss
=====  =================  ==========  ==========  ==========  =============================================
38     dfc                0.352       0.221       0.158       ``u_align.u_delay_int.u_macro/din0[31]``
39     dfc_eco            0.368       0.220       0.157       ``u_align.u_delay_int.u_macro/din0[31]``
40     dfc_compact        0.416       0.261       0.183       ``u_ensemble.u_node[0].u_sram.u_macro/din0[11]``
41     dfc_compact_eco    0.381       0.227       0.160       ``u_align.u_delay_int.u_macro/din0[15]``
42     dfc_fast           0.344       0.206       0.148       ``u_ensemble.u_node[1].u_sram.u_macro/addr1[5]``
43     dfc_lp             0.402       0.246       0.169       ``u_ensemble.u_node[0].u_sram.u_macro/din0[8]``
44     dfc_deep           0.358       0.214       0.151       ``u_align.u_bank[1].u_delay_int.u_macro/din0[11]``
=====  =================  ==========  ==========  ==========  =============================================

3 Runs
======

Every layout is built by its configuration's flow at 8 threads. The flow
scripts of the block, the derivative, the low-power revision and the
1,024-event derivative are those of commit 1b28ed0, so runs 38, 40, 43 and
44 differ from runs 30, 33, 36 and 37 only by the egress. The table gives
the sign-off runs, each made with ``--record``.

=====  =================  ==========  ======  ======  ======  ==========  ==========  =========
Run    Configuration      DEF SHA-1   Setup   Hold    Power   Cells       Checks      Before
                                      (ns)    (ns)    (mW)    (synth)
=====  =================  ==========  ======  ======  ======  ==========  ==========  =========
38     dfc                6beae23c    +0.663  +0.103  100.64  19,478      29 passed   30
39     dfc_eco            df10d1eb    +0.587  +0.095  101.35  24,400      30 passed   31
40     dfc_compact        804d38d0    +0.570  +0.090  104.01  19,441      29 passed   33
41     dfc_compact_eco    174c8231    +0.426  +0.101  103.58  19,556      30 passed   34
42     dfc_fast           b547b28c    +0.804  +0.072  111.05  19,973      29 passed   35
43     dfc_lp             126a7b80    +0.541  +0.106  81.525  19,482      29 passed   36
44     dfc_deep           5dd29e91    +0.811  +0.092  92.399  19,799      30 passed   37
=====  =================  ==========  ======  ======  ======  ==========  ==========  =========

The verdict of each is SIGNOFF PASS. Run 44 catches its two planted
faults, and its mutant scores stay 29 of 30 and 19 of 20 as in run 37.
Run 43 stays 9.88 mW under the low-power goal of 91.4 mW.

The own checks pass on every layout: scan shift, four-state reset, clock
trees, SRAM input slew, floorplan, banned cells, equivalence with the
configuration's RTL, ECO acceptance (65 of 24,542 cells changed in run
39), spare cells, the grade's and the revision's pins against run 38, the
revision's and the derivative's gate enables, long lock-step runs, SRAM
port duty, case bench and capacity bench. Every view set passes the views
check. The block's tree of ``core_clk`` has 7 to 10 levels and 784 cells
at 4.12 to 4.43 ns at ss_100C_1v60 in run 38, against 6 to 8 levels and
613 cells in run 30, and the grade's 12 to 15 levels and 820 cells in run
42. The cause of the deeper trees was not traced.

4 Attempts not kept
===================

**The 90 MHz grade's first layout.** Its sign-off failed the clocks check
at two clock pins::

    FAIL  clocks       14 of 16 items passed
        fail slew/func/tt_025C_1v80: 151.54 ps (at most 150), u_ingress.oblique_head[13]$_DFFE_PP_/CLK; 2 of 8565 pins over

The leaf ``clknet_leaf_42_core_clk``, a ``clkbuf_16``, drove two sinks
450 um apart through about 700 um of wire (0.12 pF). The grade now sets
the clock net repair of the compact derivative, which buffers clock nets
longer than a buffer's reach, and the clocks check passes at 140.24 ps.
That sign-off run was stopped when the layout was rebuilt under it, and
run 42 is the layout with the repair.

**Revision 2 on run 40.** The patch's net names follow the base netlist,
and synthesis numbers the changed netlist afresh, so the patch was first
mapped onto run 40's names. The mapping stopped::

    FAIL map spares: gate class_and: net u_ensemble._1238_ is routed on met4, which the ECO holds

The class bit's register input on run 40 is a two-pin net from its a22o,
about 500 um away, and its only route uses met4, which the ECO keeps with
its mask. No form of the change avoids that pin. With met4 released for a
trial, the ECO's final stage failed on slew (2.12 ns at ``total_paired``,
which drove the spare mux 493 um away) and load (0.17 pF at the or4b of
the register read load). The ECO therefore stays on run 33, whose patch
mapped with six spares before, and adds the read rule there as one spare
mux2 on the maj3 that holds back the read. The base is rebuilt in
``build/dfc_compact_base`` from ``eco/rev2/base/dfc_egress.sv``, the egress
of commit 1b28ed0, and its DEF equals run 33's (SHA-1 6ffd3e33).

**A sink onto an existing net.** The base already holds ``result_valid &
~result_ready`` (the output register's hold), so moving the maj3's pin
onto it would take no spare, but the mapping moves register pins only onto
nets that the patch drives. The mux takes one spare instead.

5 Revision 2's ECO
==================

The patch adds ``read_count``, a mux2 with ``result_ready`` on S,
``result_valid`` on A0 and the tie on A1, whose output replaces
``result_valid`` on pin C of ``u_egress._0570_``. The mapping puts it on
``spare_59_mux2_1_0``, 111.4 um from the farthest pin of its nets. The
checks on run 41::

    map spares: 7 gates on 7 spares, 18 nets rerouted at most
    netlist as it is:     23 points differ
    read mended:          3 points differ
    whole patch:          0 points differ
    equivalence points: the netlist differs at exactly the 23 points of the patch's 4 mends
    masks changed: 6 of 11 (mcon met1 via met2 via2 met3)

The port check allows the result link's 34 ports to move, and requires
their slacks to stay positive, because the read rule puts
``result_ready`` on the paths to the FIFO read (setup slack 6.836 to
2.338 ns) and reroutes ``result_valid`` (8.937 to 8.822 ns); six data bits
move by 2 to 3 ps. The other 154 ports stay within 1 ps. A copy of the
report with ``result_ready`` at -0.100 ns failed the check.

6 Not checked
=============

- The release run from a clean clone of commit 66accfe (release runs,
  section 10) was made in the same session, after the sign-off runs, and
  its lock check was not applicable in the clone's folder.
- The latency at the ports given in the interface specification (572.5
  to 605 ns at 80/50 MHz) is derived from the pipeline. A simulation of the
  RTL with 400 sparse normal events at random gaps at those clocks, outside
  the project's benches, presented the words 574.35 to 604.35 ns after the
  edge that accepted them, but no bench checks it.
- The lowest ``core_clk`` of 40 MHz is derived from the reset length and
  was not simulated.
