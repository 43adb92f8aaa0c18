# dfc: defect fusion classifier

The dfc block pairs each normal-incidence event of an unpatterned-wafer
scanner with the nearest oblique-incidence event and classifies it as a
particle or a pit. It takes two 64-bit valid/ready event streams at 80 MHz,
delays the oblique events in a 512-entry SRAM delay line, searches a
64-candidate window eight lanes a cycle, forms eight log-intensity
features, walks ten depth-7 decision trees held in five node SRAMs, and
sends one 32-bit result a normal event through a 256-word SRAM FIFO to a
50 MHz report link, which takes one word every cycle. It is built on sky130hd with eight SRAM macros.

The block is described in the dfc specification, its ports in the dfc
interface specification and its use at chip level in the dfc integration
notes. The derivative `dfc_compact` holds the same function in a compact
outline on the updated kit (section 10 of the specification),
`dfc_compact_eco` is revision 2 made on it as a metal-only ECO (section 11),
`dfc_fast` is the 90 MHz grade of the block in its own outline and pin
positions on the updated kit (section 12), `dfc_lp` is the low-power
revision at 80 MHz in the same place, with its SRAM port clocks gated
(section 13), and `dfc_deep` is that revision with a 1,024-entry delay
line in four SRAMs, in an outline of its own (section 14).

## Status

The RTL was frozen at commit f60430b with ten tree engines, and the outline
at 3040.14 x 2026.76 um. Since then one module has changed, the result
egress at commit 60f5f00, so that the FIFO's read side gives the link one
word every `report_clk` cycle (specification, section 2.6). The low-power
revision takes five changed modules from `rtl/lp`, and the derivative six
more from `rtl/deep`. Every configuration was laid out again or re-made by
its ECO on that RTL, and the seven pass their own sign-off, each pass
recorded in `runs/signoff.csv`:

| Configuration | Layout | `signoff run signoff/<configuration>.toml --record` |
|---|---|---|
| `dfc` | Run 38 | SIGNOFF PASS, 29 checks passed, none pending |
| `dfc_eco`, the kit-update ECO on run 38 | Run 39 | SIGNOFF PASS, 30 checks passed |
| `dfc_compact`, with 75 groups of spare cells | Run 40 | SIGNOFF PASS, 29 checks passed |
| `dfc_compact_eco`, revision 2 and the read rule on run 33 | Run 41 | SIGNOFF PASS, 30 checks passed |
| `dfc_fast`, the 90 MHz grade at 11.111 ns | Run 42 | SIGNOFF PASS, 29 checks passed |
| `dfc_lp`, the low-power revision, 81.525 mW | Run 43 | SIGNOFF PASS, 29 checks passed |
| `dfc_deep`, 1,024-entry delay line, 7,484,526 um2 | Run 44 | SIGNOFF PASS, 30 checks passed |

Runs 38, 39, 40, 43 and 44 are built by the flow scripts of commit
60f5f00, run 42 by those of commit 886fd80 and run 41 by the ECO scripts
of commit e557cb8 on run 33, which they rebuild byte for byte from the
egress of that time. The figures of this README come from the runs of
commits 60f5f00 to e7c339f, and each names the run that made it. Release
1.8 is commit 66accfe. From a clean clone of it, `make signoff
SIGNOFF_FLAGS=--release` passed as one command over the seven
configurations, their own checks and their views in 1 hour 58 minutes,
and rebuilt all seven DEFs and run 33's byte for byte with every sign-off
figure unchanged but the bench's simulation time (release runs, section
10). The commits after it change only documents and records.

The own checks pass on every layout (scan shift, four-state reset, clock
tree, SRAM input slew, floorplan and pins, ECO acceptance, spare cells,
and the grade's and the revision's outline and pins against run 38),
equivalence checking proves the final netlists of runs 38 and 42 equal to
the RTL, run 41's equal to revision 2's RTL, run 43's equal to the
revision's RTL and run 44's equal to the derivative's, the revision's and
the derivative's RTL run in lock-step with the block's RTL, and every view
set passes the views check.

Open:

- Every timing and power figure on an SRAM path is an estimate, because
  the macros have typical-only views.
- The 0.5 ns slew limit at the SRAM inputs is checked by an own check of
  `make signoff` at three corners on every final layout (0.416 ns at most,
  run 40 at ss_100C_1v60), not by the sign-off command, whose SRAM views
  limit the address and mask pins to 0.04 ns and are waived there.
- The IR drop is measured with the block's met5 pins as ideal sources.
- The clock plan's aims are not met, and the depth follows the tree
  builder. Run 38's tree of `core_clk` has 7 to 10 levels and 784 cells
  and reaches the registers at 4.12 to 4.43 ns at ss_100C_1v60 (own clock
  tree check), against 6 to 8 levels, 613 cells and 3.26 to 3.53 ns in run
  30, on an RTL that differs by 12 cells in the egress; the cause was not
  traced. Its sign-off skew is 0.314 ns.
- The clock rule's gain in coupling is not judged by the sign-off
  command, and its electromigration margin is not measured.
- Clock gate copies are left out, because equivalence checking ended
  INCONCLUSIVE on both kinds that were tried.
- The derivative's clock tree is deeper than the block's, because the
  feature unit's gated clocks go round the lower delay SRAM
  (implementation runs, release 1.4, section 2).
- The derivative's ECO holds the clock tree, so a fix that needs a
  register cannot use a spare flop.
- The block holds 19,478 cells after synthesis against the first estimate
  of 36,000, because ten engines are the most that the parameter allows.
- The 90 MHz grade's tree of `core_clk` is deeper than the block's (12 to
  15 levels, 820 cells, 5.11 to 5.51 ns at ss_100C_1v60 in run 42, against
  7 to 10 levels and 784 cells in run 38). Run 35's deeper tree was padded
  to balance the association's lane gates (implementation runs, release
  1.5, section 3); run 42's, which also carries the buffers of the clock
  net repair, was not analysed. Its SRAM setup budgets are narrower than
  the block's (integration notes, section 12.4).
- The low-power revision's saving rests on the SRAM views' edge energy; no
  view says what a macro draws or holds with its clock stopped
  (implementation runs, release 1.6).
- Revision 2 is made on run 33, the derivative's layout before the read
  rule changed, not on run 40: on run 40 the class bit's register input
  runs on met4, which the ECO holds (release 1.8 below).
- Release 1.8's release run was made in the session that built its runs,
  after their sign-off. Its clone stood outside the folder of the locked
  files, so its lock check was not applicable; the lock passed in the
  recorded runs and in CI. No release run was made of release 1.7.
- The specification's plans (the clock plan of section 4.4 and the plans
  of sections 10 to 14) keep the figures of the runs that each was derived
  on (runs 28 to 37) and name those runs. Its sections on the trees and
  the layouts (4.3, 6.1, 7, 8.3, 8.7, 10.7, 12.5, 12.6, 13.6, 13.8 and
  14.9) give the final layouts, runs 38 and 40 to 44. Run 43's tree of
  `core_clk` (7 to 11 levels, 558 cells) is shallower than run 36's (10 to
  14 levels, 726 cells) with the same clock script; why was not analysed.
- The derivative's open items are listed in the release 1.7 section
  below.

## Targets and results

Limits are the specification's. "Sign-off" is the passing run of run 38
(`runs/signoff.csv`), "ECO sign-off" that of run 39, "bench" the
testbench's workload run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, func | 80 MHz, slack >= 0 | +0.663 ns (estimate) | Sign-off |
| Report clock and scan shift | 50 MHz and 20 MHz | met, shift +19.14 ns | Sign-off |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.103 ns (estimate) | Sign-off |
| Throughput | <= 8.0 cycles per pair | 8.000 | Bench, workload |
| Result link after a stall | 200 words in 200 report cycles | 200 | Bench, stall and config cases |
| Utilization at placement | 45% | 44.3% | Sign-off |
| Outline | 3:2, long edge south, frozen | 3040.14 x 2026.76 um | Sign-off |
| Static IR drop per rail | <= 3% | 0.076% (pins as ideal sources) | Sign-off |
| Power on the workload | none | 100.6 mW (estimate) | Sign-off |
| DRC, LVS, router violations | 0 | 0, pass, 0 | Sign-off |
| Line and branch coverage | >= 90% | 99.7%, 99.3% | Sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | Sign-off |
| Clock skew, core_clk at ss_100C_1v60 | within the port budgets | 0.314 ns | Sign-off |
| SRAM input slew, three corners | <= 0.5 ns | 0.352 ns (runs 38 to 44: 0.416 ns at most, run 40) | Own SRAM slew check |
| Banned cells, projected ECO changes | <= 6% | 0 and 0 | Synthesis of run 38 |
| ECO: cells changed | < 10% | 0.26% (65 of 24,542) | ECO acceptance |
| ECO: setup at ss_100C_1v60, updated kit | slack >= 0 | +0.587 ns (estimate) | ECO sign-off |
| ECO: hold at ff_n40C_1v95, updated kit | slack >= 0 | +0.095 ns (estimate) | ECO sign-off |
| ECO: banned cells left, macros or pins moved | 0 | 0, 0 | ECO acceptance |
| Standard cells | about 36,000 | 19,478 synthesized, 24,542 placed | Sign-off |
| 90 MHz grade: setup at ss_100C_1v60, 11.111 ns | slack >= 0 | +0.804 ns (estimate) | Sign-off of run 42 |
| 90 MHz grade: outline, pins and LEF view | equal to run 38's | equal | Own pin check of run 42 |
| Low-power revision: power on the workload | <= 91.4 mW | 81.525 mW (estimate) | Sign-off of run 43 |
| Low-power revision: setup and hold, 12.5 ns | slack >= 0 | +0.541 and +0.106 ns (estimate) | Sign-off of run 43 |
| Low-power revision: outline, pins and LEF view | equal to run 38's | equal | Own pin check of run 43 |
| Derivative: die area | <= 7,520,000 um2 | 7,484,526 um2 | Sign-off of run 44 |
| Derivative: setup and hold, 12.5 ns | slack >= 0 | +0.811 and +0.092 ns (estimate) | Sign-off of run 44 |
| Derivative: cycles per pair, IR drop | <= 8.0, <= 3% | 8.000, 0.058% | Sign-off of run 44 |

## Final layout

![Final layout of dfc](doc/images/dfc_layout.png)

The picture shows the final layout of run 38, drawn by `make picture`. The
compact derivative's layout of run 40 (`make compact-picture`) is in
`doc/images/dfc_compact_layout.png`, the 90 MHz grade's of run 42 (`make
fast-picture`) in `doc/images/dfc_fast_layout.png`, the low-power
revision's of run 43 (`make lp-picture`) in `doc/images/dfc_lp_layout.png`,
and the derivative's of run 44 (`make deep-picture`) in
`doc/images/dfc_deep_layout.png`.

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and placement, the early sign-off of the block's, the
derivative's and the 90 MHz grade's placements, the grade's lock, design
and bench checks, the kit-update projection, equivalence checking of the
placed netlist, the spare cell check, revision 2's bench, the grade's
pins against run 38, the placement goal, and the own checks on their
planted faults, and for the low-power revision its lock, design and bench
checks, early sign-off, pins, gate enables, short lock-step run, SRAM port
duty and power grouping with their planted faults. For the 1,024-event
derivative it adds its lock, design and bench checks, early sign-off, gate
enables, the model's byte-for-byte checks at 512 and 1,024 entries, the
short lock-step run, the capacity bench and the own checks of its
surviving mutants, with their planted faults. `make ci` runs its steps in
eight groups, five side by side at 3 threads each, and fails unless every
step passed; it took 6 min 4 s on a clean clone of commit 9a0969f on an
otherwise idle machine (release runs, section 6). The main targets are
listed below.

| Command | Result |
|---|---|
| `make signoff` | Every database, view set and sign-off from the sources, with the own checks |
| `make signoff SIGNOFF_FLAGS=--release` | The same, with the release bars |
| `make views`, `make check-views` | Hand-off views of the block and their check (`eco-views` for the ECO) |
| `make compact-TARGET` | A target for the derivative, such as `make compact` |
| `make fast-TARGET`, `make fast-own-checks` | A target for the 90 MHz grade, such as `make fast`, and its own checks |
| `make lp-TARGET`, `make lp-own-checks` | A target for the low-power revision, such as `make lp`, and its own checks |
| `make deep-TARGET`, `make deep-own-checks` | A target for the 1,024-event derivative, such as `make deep`, and its own checks |
| `make check-sram-slew` | The largest slew at every SRAM input of the block's final layout at three corners, against 0.5 ns |
| `make power-groups`, `make lp-sram-windows` | Sign-off power by unit, kind and SRAM port; SRAM clock pin windows at every corner |
| `make slack-classes`, `make fast-slack-classes` | Setup endpoints by unit and path class with a slack histogram |
| `make rev2`, `make compact-eco` | Revision 2's patched copy and its metal-only ECO |
| `make cts CLOCK_PLAN="part=1 ..."` | Clock trees with parts of the clock plan left out of the release |
| `make clock-nets`, `make clock-picture` | Clock wire by layer and rule, and a picture of the clock nets |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `rtl/lp` and `rtl/deep` the revision's and the derivative's changed modules |
| `tb/` | Self-checking top-level testbench |
| `tb_lp/`, `tb_deep/` | The revision's and the derivative's own benches |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/cases/` | Test inputs written by the project, faulty inputs of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `eco/` | Kit update, revision 2's patches and their make targets |
| `checks/` | The block's own checks and CI targets |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes and design review |
| `tools/` | Tool commands, synthesis script and tool versions |

The project needs the installed `signoff` command, which is its sign-off,
and the PDK in `$PDK_ROOT`. The other tools, their versions and the step
that each runs are listed in the README of `tools/`. `build/` holds every
generated file and is never committed.

## Release 1.8

Release 1.8 gives the result link its full rate and checks the SRAM input
slew. The FIFO's read side now issues a read at an edge whenever at most
one word stays in the output and spare registers after it, not counting
the word that the link takes there, so the link takes one word every
`report_clk` cycle (50 M words/s). The locked testbench's stall and
config cases check it (200 words in 200 cycles), and `result_ready` now
reaches the FIFO's port 1 select and the read pointer within its 9.0 ns
budget (+6.090 ns of setup slack in the sign-off of run 38, integration
notes, section 4). The largest slew at every SRAM input pin of every
final layout is measured at three corners by an own check of `make
signoff`, which fails over 0.5 ns and was seen to fail on a
planted load. Every configuration was built again on the changed RTL. The
90 MHz grade's flow now buffers long clock nets, because its new tree left
a leaf at 151.5 ps against the sign-off's 150 ps. Revision 2 stays on run
33, rebuilt byte for byte from the egress of its time, and its metal-only
patch makes the read rule there with one more spare mux. On run 40 the
class bit's register input runs on met4, which the ECO holds, so the patch
cannot reach it (implementation runs, release 1.8). The table compares the
sign-off runs.

| Configuration | Runs | Setup, ns | Hold, ns | Power, mW | SRAM input slew, ss/tt/ff, ns |
|---|---|---|---|---|---|
| `dfc` | 30, 38 | +0.460, +0.663 | +0.071, +0.103 | 100.91, 100.64 | 0.352/0.221/0.158 |
| `dfc_eco` | 31, 39 | +0.371, +0.587 | +0.066, +0.095 | 101.62, 101.35 | 0.368/0.220/0.157 |
| `dfc_compact` | 33, 40 | +0.426, +0.570 | +0.102, +0.090 | 103.58, 104.01 | 0.416/0.261/0.183 |
| `dfc_compact_eco` | 34, 41 | +0.426, +0.426 | +0.101, +0.101 | 103.58, 103.58 | 0.381/0.227/0.160 |
| `dfc_fast` | 35, 42 | +0.438, +0.804 | +0.105, +0.072 | 109.96, 111.05 | 0.344/0.206/0.148 |
| `dfc_lp` | 36, 43 | +0.670, +0.541 | +0.114, +0.106 | 81.355, 81.525 | 0.402/0.246/0.169 |
| `dfc_deep` | 37, 44 | +0.554, +0.811 | +0.099, +0.092 | 92.021, 92.399 | 0.358/0.214/0.151 |

Slacks and power are the sign-off's estimates, and the slews are those of
the own SRAM slew check on the views' extraction of each corner. Run 41
takes seven spare cells and reroutes 18 nets (bound 22). The interface
specification also states what a reader verifying the block at its ports
needs: ageing after an `age_limit` write, the 64-event limit of exact
pairing, the transfer after a reset, the `core_clk` range from 40 MHz, the
old words that may follow a core reset, and the latency from acceptance to
the result word (572.5 to 605 ns at 80/50 MHz).

Open:

- The trees of runs 38 and 42 are deeper than those of runs 30 and 35,
  and the causes were not traced (status, above).

## Release 1.7

Release 1.7 adds `dfc_deep`, the low-power revision with its delay line
doubled to 1,024 entries in four 32x512 SRAMs (two banks of key and
payload macros), in an outline of its own derived at 45% on the updated
kit (run 37, specification section 14). Its outputs equal the block's in
every cycle while fewer than 512 entries are taken, and beyond that it
accepts oblique events where the block stalls. Software reads the length
at register index 8 (1024; zero in the block), and the identity is
unchanged. The plan was reviewed before the RTL and floorplan were settled
(design review, section 2.5). The tree builder's skew limit of 0.30 ns
removes the padding that made run 36's tree deeper (specification, section
14.6). The six released DEFs rebuild byte for byte. The table compares
run 36 with run 37.

| Figure | dfc_lp (run 36) | dfc_deep (run 37) | Source |
|---|---|---|---|
| Die, core | 3040.14 x 2026.76 um, 2999.66 x 1982.88 um | 3350.64 x 2233.76 um (7,484,526 um2), 3310.16 x 2189.60 um | Sign-off |
| Utilization | 44.4% | 44.5% | Sign-off |
| Macros, delay-line entries | 8, 512 | 10, 1,024 | Design |
| Cells, synthesized and placed | 19,458 and 25,159 | 19,809 and 26,066 | Sign-off |
| Setup slack, ss_100C_1v60 | +0.670 ns | +0.554 ns | Sign-off (estimate) |
| Hold slack, ff_n40C_1v95 | +0.114 ns | +0.099 ns | Sign-off (estimate) |
| Power on the workload | 81.355 mW | 92.021 mW | Sign-off (estimate) |
| SRAMs stated, SRAM ports | 40.000, 11.899 mW | 50.000, 11.899 mW | `make power-groups` (estimate) |
| Clock buffers, registers, logic | 9.470, 13.156, 6.431 mW | 9.848, 13.205, 6.631 mW | `make power-groups` |
| Static IR drop, worse rail | 0.060% | 0.067% | Sign-off, met5 pins as ideal sources |
| Clock levels (with gates), core_clk | 10-14 (11-14) | 8-11 (9-11) | Own check |
| Insertion at ss, core_clk | 4.786-5.062 ns | 3.811-4.151 ns | Own check |
| Skew, core_clk, sign-off | 0.412 ns | 0.318 ns | Sign-off |
| Cycles per pair | 8.0 | 8.0 | Bench, workload |
| Sign-off verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | Sign-off |

Release 1.7 is commit 1b28ed0, the last commit of the session that built
run 37. Its release run, `make signoff SIGNOFF_FLAGS=--release` from a
clean clone over seven configurations, was not made.

Open:

- The release run of release 1.7 has not been made.
- The locked testbench takes five of the derivative's 17 cases only as
  misses, because it picks its procedure by the exact case name; they run
  in the derivative's case bench on the RTL and the final netlist.
- Two mutants of the sign-off's draw (the report reset's scan bypass stuck
  on, and the release inhibit behind a time mark) survive the sign-off
  bench and are caught by the own benches only.
- Detailed routing of run 37 started with 3 tracks short on three edges
  of the route stage's global routing, and why the tree builder splits its
  leaves at the 0.30 ns limit (1,001 tree buffers against 689 at 0.20 ns,
  with 0.42 mW less clock power) was not traced.
- Every power and SRAM figure rests on the typical-only views and the
  stated 5 mW; IR takes the met5 pins as ideal sources.

## Release 1.6

Release 1.6 is commit bbc3146. It adds `dfc_lp`, the block at 80 MHz on
the updated kit in the block's outline, pins and supply pins, with a clock
gate on each SRAM port enabled by its select (run 36, SIGNOFF PASS,
81.355 mW against the 91.4 mW goal and 101.616 mW for run 31, setup
+0.670 ns, hold +0.114 ns). The three SRAM port gating candidates of its
plan saved 21.52 mW, as estimated (specification, section 13). Its
clean-clone release run passed on six configurations in 2 hours 11
minutes, in the session that built it (release runs, section 8).

## Release 1.5

Release 1.5 is commit d3aa956. It adds `dfc_fast`, the block at 90 MHz
(11.111 ns) on the updated kit in the block's outline, pins and supply
pins (run 35, SIGNOFF PASS, setup +0.438 ns, 109.96 mW), with the frozen
RTL and the block's floorplan and clock plan. Its clean-clone release run
passed on five configurations in 3 hours 28 minutes (implementation runs,
release 1.5).

## Release 1.4

Release 1.4 is commit b3d53e4. It rebuilds `dfc_compact` with 75 groups of
16 spare cells (run 33, SIGNOFF PASS, setup +0.426 ns, 103.58 mW) and
makes revision 2 on it as a metal-only ECO, `dfc_compact_eco` (run 34,
SIGNOFF PASS, 6 spare cells used, 14 nets rerouted, 6 masks changed). Its
runs are recorded in the implementation runs, release 1.4, and its
release run in the release runs, section 5.

## Release 1.3

Release 1.3 is commit 8bb9d08. It adds `dfc_compact`, the frozen block in
a compact 2525.40 x 1683.60 um outline (4,251,763 um2 against the goal of
4,275,000) on the updated kit (run 32, SIGNOFF PASS, setup +0.760 ns,
103.39 mW, 63.5% of the core used at placement). Its runs are recorded in
the implementation runs, release 1.3, and its release run in the release
runs, section 4.

## Release 1.2

Release 1.2 is commit fd13e8d, with runs 30 and 31. It gives the tree
builder a clock plan (dfc specification, section 4.4), of which only a
routing rule of twice the width and spacing on the upper levels is kept.
The runs are recorded in the implementation runs, release 1.2, and the
release run in the release runs, section 3. The table compares it with
release 1.1.

| Figure | Release 1.1 (run 28, ECO run 29) | Release 1.2 (run 30, ECO run 31) |
|---|---|---|
| Clock levels, core_clk, with the gates | 7-8 | 7-8 |
| Insertion delay, core_clk, ss_100C_1v60 (own check) | 3.066-3.322 ns | 3.263-3.527 ns |
| Insertion delay, core_clk, ff_n40C_1v95 (own check) | 1.126-1.242 ns | 1.183-1.301 ns |
| Skew, core_clk, ss_100C_1v60, own check and sign-off | 0.256 and 0.328 ns | 0.264 and 0.300 ns |
| Skew, core_clk, ff_n40C_1v95 (own check) | 0.116 ns | 0.118 ns |
| Clock tree cells, core_clk and report_clk | 613 and 14 | 613 and 14 |
| Clock nets with a routing rule | 30 (builder's) | 197 (twice width and spacing) |
| Coupling capacitance of the clock nets, ss_100C_1v60 | 5.465 pF | 5.243 pF |
| Clock network power on the workload | 8.271 mW | 8.341 mW |
| Power on the workload | 100.81 mW (estimate) | 100.91 mW (estimate) |
| Placed standard cells | 24,163 | 24,382 |
| Standard-cell area | 384,865 um2 | 386,341 um2 |
| Setup slack, ss_100C_1v60 | +0.519 ns | +0.460 ns |
| Hold slack, ff_n40C_1v95 | +0.058 ns | +0.071 ns |
| ECO: cells changed | 75 of 24,163 (0.31%) | 39 of 24,382 (0.16%) |
| ECO: setup and hold slack, updated kit | +0.392 and +0.059 ns | +0.371 and +0.066 ns |

## Release 1.1

Release 1.1 is commit 18a7711, with runs 28 and 29. The last hold repair
runs on the fast corner's own extraction with a margin of 0.04 ns, and
the hand-off SDCs stand alone. A clock structure by region was tried and
not kept. The runs are recorded in the implementation runs, release 1.1,
and the release run in the release runs, section 2. The table compares it
with release 1.0.

| Figure | Release 1.0 (run 25, ECO run 26) | Release 1.1 (run 28, ECO run 29) |
|---|---|---|
| Power on the workload | 100.85 mW (estimate) | 100.81 mW (estimate) |
| Clock network power on the workload | 8.274 mW | 8.271 mW |
| Clock tree cells, core_clk and report_clk | 613 and 14 | 613 and 14 |
| Hold buffers added by the last repair | 559 | 0 |
| Hold cells in the layout | 606 | 47 |
| Placed standard cells | 24,807 | 24,163 |
| Standard-cell area | 387,399 um2 | 384,865 um2 |
| Setup slack, ss_100C_1v60 | +0.520 ns | +0.519 ns |
| Hold slack, ff_n40C_1v95, func and shift | +0.128 ns | +0.058 ns |
| Clock skew, core_clk, ss_100C_1v60 (sign-off) | 0.328 ns | 0.328 ns |
| ECO: cells changed | 80 of 24,807 (0.32%) | 75 of 24,163 (0.31%) |
| ECO: setup and hold slack, updated kit | +0.395 and +0.134 ns | +0.392 and +0.059 ns |

## Release 1.0

Release 1.0 is commit 2d12b2a, the first release of the block and its
kit-update ECO, with runs 25 and 26 (implementation runs, closure
at cause). The table gives the release run from a fresh clone of it
(release runs, section 1).

| Configuration | Command | Verdict |
|---|---|---|
| Block, run 25 | `signoff run signoff/dfc.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| ECO, run 26 | `signoff run signoff/dfc_eco.toml --release` | SIGNOFF PASS, 31 checks, record within 2% |
| Own checks on both layouts, ECO acceptance, both view checks | `make signoff` steps | every step passed |
