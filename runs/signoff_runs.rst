..  ----------------------------------------------------------------------
..  signoff_runs.rst
..  Whole sign-off runs of the frozen block
..  ----------------------------------------------------------------------

=====================
Sign-off runs of dfc
=====================

The whole sign-off command was run on the layout of the frozen RTL
(commit f60430b). Every timing figure that touches an SRAM rests on the
macros' typical-only views and is an estimate.

1 First run (layout of run 16)
==============================

The first whole run passed 27 checks, among them bench, coverage,
mutants, gate-level simulation, equivalence, the RTL check, slack in both
modes at all three corners, clocks, electrical, routing, antenna, grid,
power, IR drop and DRC. Three failed:

::

    FAIL  crossings    4 of 5 items passed
          fail synchroniser/u_egress.write_gray: u_egress.write_pointer[8],
          u_egress.read_pointer[8]: matches no crossing that an earlier entry
          has not taken
    FAIL  lvs          8 of 9 items passed
          fail gds/macros: 2 macros differ from their own GDS files:
          sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8
    FAIL  record       runs/signoff.csv has no row for dfc

The crossing entry still named the binary pointers' top bits, which an
earlier synthesis had merged with the Gray bits. Synthesis now keeps
every register under its own name, so the names were taken out.

The SRAM cells of the merged GDS were empty. The GDS step took macro
layouts only for LEF macros with a FOREIGN statement, which the SRAM LEFs
lack, so the DRC of this run did not see the SRAM layouts and is not
counted. The merge now takes every macro from its layout and stops when
an SRAM cell comes out empty. A comparison of the new GDS with the kit's
showed the same shapes on every layer.

The record check needs a run with ``--record``, which the next runs use.

Two more faults were found beside the run. The four-state netlist check
saw ``scan_out[7:0]`` unknown after a functional reset, because every
core chain ended on a register without a reset. The stitch now ends each
chain on a register with a reset (run 17). A second whole run on that
layout was stopped once its electrical check failed.

2 Slew at the sign-off extraction (runs 17 to 19)
=================================================

With the design-wide slew limit of 0.5 ns, the second run found four pins
over the limit, and the first attempt at a fix left two:

::

    fail slew/func/ss_100C_1v60: 4 pins over; worst u_assoc._08136_/B
         0.5012 ns (at most 0.5)
    fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew19248/A
         0.5103 ns (at most 0.5)

The flow repairs slew on its own wire estimate, which ran up to 13% under
the sign-off extraction on one long net of the association. Design
repair now aims 20% under the limit. The electrical check then passed on
its own (19 of 19 items), and the whole run below was started.

The table gives the flow's own figures of these layouts.

===  ============================  =======  ======  ==========  =========
Run  Change                        WNS ns   Hold    Router DRC  Slew pins
===  ============================  =======  ======  ==========  =========
16   first sign-off layout         +0.497   0.117   0           0
17   chains end on reset flops     +0.659   0.100   0           4
18   slew margin 10%               +0.430   0.108   0           2
19   slew margin 20%               +0.397   0.107   0           0
===  ============================  =======  ======  ==========  =========

3 Third run (layout of run 19)
==============================

The third whole run, on the layout of run 19 (the flow of commit 753a574),
gave SIGNOFF PASS with 29 checks passed and five not applicable
(frozen, rebuilt, levels, faults, and record, which this run wrote). Its
figures were written to ``runs/signoff.csv`` with ``--record``. The last
lines of the report:

::

    PASS  lvs          11 of 11 items passed, 1281 s
    PASS  drc          3 of 3 items passed
    figures: bench_cycles_per_pair=8 synth_cells=19779 die_area_um2=6.1616e+06
      core_area_um2=5.948e+06 cell_area_um2=4.5686e+05 wire_length_um=2.2049e+06
      power_mw=103.79 period_ns=12.5 setup_slack_ns=0.57874 hold_slack_ns=0.10398
    SIGNOFF PASS dfc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table gives the main figures of the run.

==============================================  ==================
Figure                                          Value
==============================================  ==================
Setup slack, func, ss_100C_1v60 (estimate)      +0.579 ns
Setup slack, shift, ss_100C_1v60                +19.45 ns
Hold slack, ff_n40C_1v95 (estimate)             +0.104 ns
Clock skew, core_clk                            0.422 ns
Clock slew at typical                           141.6 ps
Port skew                                       0.298 ns
Power on the workload (estimate)                103.8 mW
Static IR drop                                  1.37 mV (0.08%)
Standard cells placed                           33,195
Utilization                                     45.4%
Router and DRC violations                       0 and 0
Line and branch coverage                        99.7% and 99.3%
Mutants caught                                  100% and 100%
==============================================  ==================

Power and the SRAM-path slacks rest on the typical-only SRAM views, with
5 mW added for each macro. The IR drop feeds the grid over the block's 37
met5 pin shapes of each supply, as a block pin is fed at chip level. The
real drop depends on the top-level grid that feeds those pins, which is
not part of this block. The RTL check left 10 of 26,200 compare points of
the score sum to 20,000 random cycles, which the command accepts with a
note.


4 Own checks on the layout of run 19
====================================

The block's own checks ran on the same build. Each was also seen to fail
on its planted faulty input.

=====================  ==================================================
Check                  Result
=====================  ==================================================
``check-scan``         9 chains of the final netlist shift (8 core_clk
                       chains of 1,057 or 1,058 registers, one report_clk
                       chain of 107), flush and random pattern
``check-xprop``        No control output unknown after either reset, on
                       the RTL and on the final netlist, seeds 1 to 3
``check-clock-tree``   Every clock pin reached through a tree. Worst clock
                       pin slew 0.365 ns at ss_100C_1v60, 0.245 ns at
                       tt_025C_1v80 and 0.191 ns at ff_n40C_1v95, against
                       0.5 ns, in both modes
``eco-check``          No banned cell left, no macro or pin moved, 52 of
                       33,195 cells changed (0.16%)
=====================  ==================================================

The table gives the clock tree of run 19 without derates, from the
flow's extraction.

==============  ==========  =====  ======  ========  =========  ========  =========
Corner          Clock       Sinks  Levels  Min (ns)  Mean (ns)  Max (ns)  Skew (ns)
==============  ==========  =====  ======  ========  =========  ========  =========
ss_100C_1v60    core_clk    8473   8-11    3.415     3.713      3.820     0.406
ss_100C_1v60    report_clk  108    6       1.699     1.771      1.794     0.095
ff_n40C_1v95    core_clk    8473   8-11    1.349     1.472      1.540     0.191
ff_n40C_1v95    report_clk  108    6       0.667     0.700      0.711     0.043
==============  ==========  =====  ======  ========  =========  ========  =========

The sinks include the 16 SRAM clock pins. ``make signoff`` runs these
checks after the sign-off command. It has not yet been run as one command
from a clean checkout.

5 Kit-update ECO (run 20)
=========================

The kit update raises met1 to met4 capacitance by 10% and bans the xor3,
xnor3, mux4 and dlygate4sd1 cells. The ECO stage ran on the frozen routed
database of run 19 with the updated kit. It rebuilt the 3 xnor3 cells as
xor2 and xnor2 pairs and swapped the 11 dlygate4sd1 cells for
dlygate4sd2, repaired timing only where slack was negative, and routed the
changed nets again. Its own acceptance check passed, and the whole run of
``signoff/dfc_eco.toml`` on the updated kit gave SIGNOFF PASS, with its
figures written to ``runs/signoff.csv``:

::

    figures: bench_cycles_per_pair=8 synth_cells=33093 die_area_um2=6.1616e+06
      core_area_um2=5.948e+06 cell_area_um2=4.57e+05 wire_length_um=2.205e+06
      power_mw=104.5 period_ns=12.5 setup_slack_ns=0.40857 hold_slack_ns=0.11088
      eco_changed_pct=0.15665
    SIGNOFF PASS dfc_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The table compares the ECO with the frozen design. Slacks and power rest
on the typical-only SRAM views and are estimates.

==========================================  ===========  ===========
Figure                                      Run 19       Run 20 (ECO)
==========================================  ===========  ===========
Setup slack, func, ss_100C_1v60             +0.579 ns    +0.409 ns
Hold slack, ff_n40C_1v95                    +0.104 ns    +0.111 ns
Banned cells                                14           0
Cells added, removed, resized, moved        n/a          24, 3, 25, 0
Share of standard cells changed             n/a          0.16%
Nets routed again                           n/a          85
Power on the workload                       103.8 mW     104.5 mW
Router and DRC violations                   0 and 0      0 and 0
==========================================  ===========  ===========

The setup slack fell by 0.17 ns with the higher wire capacitance and
stayed positive. No macro, pin or clock tree cell moved, which the
frozen checks of the run confirm.
