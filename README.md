# dfc: defect fusion classifier

The dfc block pairs each normal-incidence event of an unpatterned-wafer
scanner with the nearest oblique-incidence event and classifies it as a
particle or a pit. It takes two 64-bit valid/ready event streams at 80 MHz,
delays the oblique events in a 512-entry SRAM delay line, searches a
64-candidate window eight lanes a cycle, forms eight log-intensity
features, walks ten depth-7 decision trees held in five node SRAMs, and
sends one 32-bit result a normal event through a 256-word SRAM FIFO to a
50 MHz report link. It is built on sky130hd with eight SRAM macros.

![Final layout of dfc](doc/images/dfc_layout.png)

The picture shows the final layout of run 30, drawn by `make picture`.

The block is described in the dfc specification (`doc/specification.rst`),
its ports in the dfc interface specification (`doc/interface.rst`), and its
use at chip level in the integration notes (`doc/integration.rst`). A
derivative, `dfc_compact`, holds the same function and ports in a compact
outline on the updated kit (specification, section 10), and
`dfc_compact_eco` is revision 2 of the function made on it as a
metal-only ECO (specification, section 11).

## Status

The RTL is frozen at commit f60430b with ten tree engines, and the outline
at 3040.14 x 2026.76 um. The layout built by the flow of commit 94e5b89
(run 30) passes the whole sign-off of the block: `signoff run
signoff/dfc.toml --record` gave **SIGNOFF PASS** (29 checks passed, none
pending). The kit-update ECO on that database (run 31) passes its
acceptance check, the block's own checks and its own sign-off on the
updated kit: `signoff run signoff/dfc_eco.toml --record` gave
**SIGNOFF PASS** (30 checks passed). The figures below come from
those runs and from the commits named. The compact derivative's layout,
built on the updated kit by the flow of release 1.3 (run 32), passes
its own sign-off: `signoff run signoff/dfc_compact.toml --record` gave
**SIGNOFF PASS** (29 checks passed) within its die-area goal. Release
1.3 (below, commit 8bb9d08) adds it, and `make signoff
SIGNOFF_FLAGS=--release` passed on it from a clean clone with all three
configurations. The work of release 1.4 (below) rebuilt the derivative
with 75 groups of spare cells (run 33, **SIGNOFF PASS**, 29 checks) and
made revision 2 of the function on it as a metal-only ECO, the
configuration `dfc_compact_eco` (run 34, **SIGNOFF PASS**, 30 checks); both are recorded in
`runs/signoff.csv`. Both layouts are built by the flow scripts of commit
b5521fd, and every figure of this README names the run that made it.
Release 1.4 is commit b3d53e4: from a clean clone of it, `make signoff
SIGNOFF_FLAGS=--release` passed as one command with all four
configurations, their own checks and their views, and rebuilt all four
DEFs byte for byte (`runs/release.rst`, section 5).

Runs 21 to 26 closed four margins at their cause (`runs/closure.rst`),
runs 27 to 29 took on the clock structure, the hold repair and the
hand-off constraints (`runs/release_1_1.rst`), and run 30 gave the tree
builder a clock plan derived from the floorplan, the registers and the
clock gates (`runs/release_1_2.rst`). Of the plan, only a routing rule of
twice the width and spacing on the tree's upper levels paid off: it cuts
the coupling of the clock nets by 4% and the sign-off skew from 0.328 to
0.300 ns, for 0.8% more clock power. Sink clusters, buffer spacing, clock
gate copies, estimates on the clock layers and a tree of its own for
`report_clk` were each built on two placements and lost, so the trees are
the tree builder's own, as in release 1.1.

Closed: both configurations pass sign-off on the layouts of runs 30 and
31; the block's own checks (scan shift, four-state reset, clock tree,
floorplan and pins, ECO acceptance) pass on both; the equivalence checker proves run 30's
final netlist equal to the RTL; both sets of hand-off views are written
by `make views` and `make eco-views`, which now clear their folders when
the database changes and remove any file that no rule writes, and pass
the views check, and a reused build folder gives the views of a fresh
one; `make signoff` passed as one command from a clean clone of release
1.1 at the start of this work and from one of release 1.2
(`runs/release.rst`).

Open:

- The clock plan's aims are not met. The trees reach the registers at
  3.26 to 3.53 ns at ss_100C_1v60 with 0.264 ns of skew by the block's
  check (release 1.1: 3.07 to 3.32 ns, 0.256 ns), the clock power on the
  workload is 8.34 mW (8.27 mW), and the depth still follows the tree
  builder: 7 to 8 levels on run 28's placement and 9 to 11 on run 22's.
  No part of the derived plan improved the figures on both placements;
  the builder's tree turned on small changes of what it was given
  (`runs/release_1_2.rst`, section 2).
- The estimates of the clock stage keep the platform's clock layer,
  met3, while the router keeps the upper levels on met3 and met4.
  Estimates on both layers were built and made the trees worse on both
  placements (skew 0.378 and 0.571 ns at ss_100C_1v60 by the block's
  check), so the plan's aim of one set of layers for both is not met.
- With the rule the tree reaches the registers 0.20 ns later, and run 30
  places 219 cells (0.9%) and 1,476 um2 more than run 28; setup slack
  falls from +0.519 to +0.460 ns. Its gain in coupling is one that the sign-off command does
  not judge, and its electromigration margin is not measured by any check.
- Copies of clock gates are not in the design: the equivalence checker ended INCONCLUSIVE
  on both kinds of copies that were tried, although the sign-off
  command's equivalence check proved the builder's.
- Every timing and power figure on an SRAM path rests on the macros'
  typical-only views and is an estimate. The SRAM budgets of the
  integration notes shrank with the new tree (chip select and write
  enable from 3.24 to 1.87 ns).
- The 0.5 ns slew limit at the SRAM inputs is held by the flow and
  measured by its own slew report (0.352 ns at most), not by the sign-off
  command, which reads the kit's SRAM views and holds their address and
  mask pins to the constraints' 1.5 ns.
- The IR drop is measured with the block's met5 pins as ideal sources.
- The block holds 19,466 cells after synthesis, about half of the first
  estimate of 36,000, because ten engines are the most that the parameter
  allows.

## Targets and results

Limits are the specification's. "Sign-off" is the passing run of run 30
(`runs/signoff.csv`), "ECO sign-off" that of run 31, "bench" the
testbench's workload run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, func | 80 MHz, slack >= 0 | +0.460 ns (estimate) | Sign-off |
| Report clock and scan shift | 50 MHz and 20 MHz | met, shift +19.04 ns | Sign-off |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.071 ns (estimate) | Sign-off |
| Throughput | <= 8.0 cycles per pair | 8.000 | Bench, workload |
| Utilization at placement | 45% | 44.2% | Sign-off |
| Outline | 3:2, long edge south, frozen | 3040.14 x 2026.76 um | Sign-off |
| Static IR drop per rail | <= 3% | 0.076% (pins as ideal sources) | Sign-off |
| Power on the workload | none | 100.9 mW (estimate) | Sign-off |
| DRC, LVS, router violations | 0 | 0, pass, 0 | Sign-off |
| Line and branch coverage | >= 90% | 99.7%, 99.3% | Sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | Sign-off |
| Clock skew, core_clk at ss_100C_1v60 | within the port budgets | 0.300 ns (run 28: 0.328 ns) | Sign-off |
| Banned cells, projected ECO changes | <= 6% | 0 and 0 | Synthesis of run 30 |
| ECO: cells changed | < 10% | 0.16% (39 of 24,382) | ECO acceptance |
| ECO: setup at ss_100C_1v60, updated kit | slack >= 0 | +0.371 ns (estimate) | ECO sign-off |
| ECO: hold at ff_n40C_1v95, updated kit | slack >= 0 | +0.066 ns (estimate) | ECO sign-off |
| ECO: banned cells left, macros or pins moved | 0 | 0, 0 | ECO acceptance |
| Standard cells | about 36,000 | 19,466 synthesized, 24,382 placed | Sign-off |

## Release 1.4

Release 1.4 is commit b3d53e4. Its layouts, runs 33 and 34, are built by
the flow scripts of commit b5521fd. It rebuilds `dfc_compact` with spare
cells in its base layers (run 33) and makes revision 2 of the function on
that database as a metal-only ECO, a fourth configuration,
`dfc_compact_eco` (run 34; specification, sections 10.8, 10.9 and 11;
runs in `runs/release_1_4.rst`). The frozen RTL, testbench and limits are
unchanged, and after every change to a shared flow script `make gds eco`
rebuilt `dfc` and `dfc_eco` byte for byte to the DEFs of runs 30 and 31.
What changed:

- The placement stage of the derivative inserts 75 groups of 16 spare
  cells after global placement (three inverters, three NAND2, three NOR2,
  two AOI21, a mux, two buffers, a reset flop and a tie). The bands,
  found by query, share 1% of the expected cell area by logic area, and
  bands that hold little logic over long edges get a grid of groups, so
  that every logic cell lies within the 231 um that a fix can afford at
  ss (the 1.5 ns of setup slack that 98% of the endpoints hold). The
  outline counts the spares at 2% and stays as it was.
- A spare check counts the groups and cells by type, the ties, the used
  spares, each band's share and every logic cell's distance to its
  nearest group, and fails on four planted faults. The scan, chain-length,
  placed-design and clock tree checks pass over the spare flops by
  connection and fail on planted ones.
- Revision 2 (unpaired words read class 0, identity reads 0xDFC2) stands
  as patches in `eco/rev2`, applied to a copy by `make rev2`; the patched
  testbench fails on the frozen RTL at those two items alone and passes
  on the patched RTL and on the ECO's netlist.
- `make compact-eco` maps the patch onto the nearest spares, rewires only
  their pins and the nets the change needs, and routes those nets on
  met1 and met2 while every other wire is held.
- The derivative's clock tree was analysed (`make clock-depth`): the
  feature unit's gated clocks go round the lower delay SRAM, and the
  builder pads the rest of the tree to match. No floorplan or clock
  setting that was tried won on the whole, so the tree is the builder's.
- CI also runs the spare check on the derivative's placement, its planted
  faults, the spare flop faults of the chain-length check, and the lock,
  design and bench groups of `dfc_compact_eco` on the patched copy.

![Final layout of dfc_compact with spare cells, run 33](doc/images/dfc_compact_layout.png)

The picture shows the final layout of run 33, drawn by `make
compact-picture`; run 34 differs from it only in 14 nets on met1 to met3.

The testbench patch (`eco/rev2/tb.patch`) changes these lines of the
frozen `tb/dfc_tb.sv`, and nothing of `tb/dfc_stream_monitor.sv`:

| Frozen lines | Change |
|---|---|
| after 147 and after 159 | a flag per expected word, score at or above the threshold in force, and its reader |
| 185 and 653 | the expected cases are read from the patched copy (`build/rev2/tests/cases/`) |
| after 254 | a revision 2 section: the identity code 0xDFC2, counters, the word comparison that leaves the class bit of unpaired words and bits 15:0 of identity readbacks to the rules, and the two rules |
| after 315, 329-330, 333-334, 343, after 346 | the result matching takes the flag and uses that comparison |
| after 354 | each received word is checked by the rules: class 0 on every unpaired word, identity readback {ENGINES, 0xDFC2} |
| after 615 | a summary line of unpaired words, those at or above the threshold, class 1 misses and identity reads |

The stimulus, drivers, resets, watchdog, every other field's comparison
and the BENCH PASS and BENCH FAIL lines are unchanged.

The table compares the derivative before and with the spares, and the
ECO. "Sign-off" is the passing run of each (`runs/signoff.csv`), "own" the
block's own checks.

| Figure | Run 32 (dfc_compact) | Run 33 (dfc_compact, spares) | Run 34 (dfc_compact_eco) | Source |
|---|---|---|---|---|
| Spare groups and cells | none | 75 and 1,200 | 75 and 1,200 | Own |
| Spare area, share of the standard cells | none | 7,413 um2, 1.84% | 7,413 um2, 1.84% | Own |
| Die | 2525.40 x 1683.60 um, 4,251,763 um2 | the same | the same | Sign-off |
| Utilization, own check and sign-off | 63.5% and 64.1% (placement) | 63.7% and 64.2% (placement) | 64.2% and 64.2% (final) | Own, sign-off |
| Setup slack, ss_100C_1v60 | +0.760 ns (estimate) | +0.426 ns (estimate) | +0.426 ns (estimate) | Sign-off |
| Hold slack, ff_n40C_1v95 | +0.097 ns (estimate) | +0.102 ns (estimate) | +0.101 ns (estimate) | Sign-off |
| Power on the workload | 103.39 mW (estimate) | 103.58 mW (estimate) | 103.58 mW (estimate) | Sign-off |
| Clock levels, core_clk, without and with the gates | 8-12 and 9-12 | 7-12 and 8-12 | 7-12 and 8-12 | Own |
| Skew, core_clk, ss_100C_1v60, own check and sign-off | 0.411 and 0.320 ns | 0.340 and 0.381 ns | 0.339 and 0.382 ns | Own, sign-off |
| Spare cells used | none | none | 6 | Own |
| Nets rerouted | none | none | 14 (bound 17) | Sign-off |
| Masks changed | none | none | 6 (mcon, met1, via, met2, via2, met3) | GDS comparison |
| Sign-off verdict | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | Sign-off |

The spares cost 0.33 ns of setup slack against run 32 through a new
placement, and 0.2% of power. The ECO moves no cell, keeps setup and the
188 port slacks within 1 ps, and moves hold by 0.3 ps.

Closed: `dfc_compact` with spares and `dfc_compact_eco` each give
SIGNOFF PASS, recorded in `runs/signoff.csv`; the ECO changes no base
layer and no cell; the equivalence checker proves the ECO's netlist
equal to revision 2's RTL and finds the base netlist unequal only at the
class bit's register and the two identity bits of the readback register;
the own checks pass on both layouts; both view sets pass the views check;
the specification derives the spare plan; the clock tree's cause is
recorded; `dfc` and `dfc_eco` rebuild byte for byte to runs 30 and 31 and
still pass; `make signoff SIGNOFF_FLAGS=--release` passes as one command
from a clean clone.

The release run: at the start of a session, a fresh clone of commit
b3d53e4 with `build/` linked to a new empty folder ran `make signoff
SIGNOFF_FLAGS=--release` as one command in 2 hours 58 minutes, and every
step passed (`runs/release.rst`, section 5). Its four DEFs are byte for
byte those of runs 30, 31, 33 and 34 (SHA-1 5ff845bf, 7af1c61e, 6ffd3e33
and 08a50885). Every figure of the four sign-off reports equals the
recorded runs but the RTL bench's simulation time, and no figure of this
README differed from the run.

| Configuration | Release sign-off | Record | Own checks | Views check |
|---|---|---|---|---|
| `dfc` (run 30) | SIGNOFF PASS, 30 checks | 16 of 16 | pass | pass |
| `dfc_eco` (run 31) | SIGNOFF PASS, 31 checks | 17 of 17 | pass | pass |
| `dfc_compact` (run 33) | SIGNOFF PASS, 30 checks | 16 of 16 | pass | pass |
| `dfc_compact_eco` (run 34) | SIGNOFF PASS, 31 checks | 17 of 17 | pass | pass |

Open:

- The derivative's clock tree keeps its cause: the feature unit's gated
  clocks still go round the lower delay SRAM. Removing it needs another
  arrangement or a split of the gates in the RTL, which is frozen.
- The ECO's configuration holds the clock tree, so a fix that needs a
  register cannot use the spare flops under it.
- The number of spare cells used is not a goal of the ECO's sign-off
  configuration, because the sign-off command has no figure that counts
  them; the spare check of the own checks counts them (six) and checks
  their connections, and the cells changed (0) and nets rerouted (14,
  bound 17) are the configuration's goals.
- The SRAM figures are estimates (typical-only views), and the IR drop is
  measured with ideal sources at the met5 pins.

## Release 1.3

Release 1.3 is commit 8bb9d08. It adds `dfc_compact`, a third configuration: the block's frozen
RTL (f60430b, ten engines), ports, south-edge pin order, clocks, modes and
constraints in a compact 3:2 outline, built on the updated kit from
synthesis on with no ECO (specification, section 10; runs in
`runs/release_1_3.rst`). The block and its ECO are unchanged: after every
change to a shared flow script, `make gds eco` rebuilt both DEFs byte for
byte to those of runs 30 and 31. What changed:

- `make compact-TARGET` runs any target of the flow for the derivative,
  whose setup and floorplan script stand in `flow/dfc_compact` and find
  every object by query. The generic stages take a configuration's
  scripts, kit files and wire values by make variable.
- The floorplan script derives the outline from the netlist at 65%
  utilization, or wider where the channels need it; three macro columns
  with the delay pair and the association in the centre and the node
  SRAMs on both sides; channel widths from the SRAM side pins and the
  engine nets counted by query; band heights from the logic and the SRAM
  pins that face each band; the met4 strap pitch from the current density
  against the block's share of the drop (135.70 um).
- Two arrangements were compared at placement and global route, with a
  congestion map of each (`make compact-congestion`); the delay pair in
  the centre has no crowded place where the block's order has 112.
- The clock plan of release 1.2 runs on the new floorplan, with its rule
  on the upper levels; clock nets longer than a buffer's reach get
  buffers after the tree, because the feature unit's gated clock reached
  0.531 ns of slew in a trial.
- Every step of the derivative takes the updated Liberty, technology LEF,
  extraction rules and per-layer wire values (+10% on met1 to met4) and
  names the banned cells dont-use; a new check finds no banned cell in
  its final netlist and fails on a planted one.
- The scan stitcher moves a register that may end a chain into a chain
  that has none, which the block's order of columns needed.
- CI also runs the derivative's early sign-off on its own placement.

The table compares the block with the derivative. "Sign-off" is the
passing run of each (`runs/signoff.csv`), "own" the block's own checks,
"flow" the flow's stage records.

| Figure | dfc (run 30) | dfc_compact (run 32) | Source |
|---|---|---|---|
| Die | 3040.14 x 2026.76 um, 6,161,700 um2 | 2525.40 x 1683.60 um, 4,251,763 um2 (goal <= 4,275,000) | Sign-off |
| Core | 5,947,966 um2 | 4,075,666 um2 | Sign-off |
| Utilization, own check at placement and sign-off | 44.0% and 44.2% | 63.5% and 64.1% | Own, sign-off |
| Routed wire | 2.123 m | 2.242 m | Sign-off |
| Placed standard cells | 24,382 | 25,309 | Sign-off |
| Standard-cell area | 386,341 um2 | 400,455 um2 | Sign-off |
| Added by placement: port buffers, timing, design rules | 184, 3,631, 210 | 185, 4,034, 273 | Flow |
| Added by clock and routing: tree, hold, antenna | 627, 68, 211 | 646, 539, 157 | Flow |
| Setup slack, ss_100C_1v60 | +0.460 ns (estimate) | +0.760 ns (estimate) | Sign-off |
| Hold slack, ff_n40C_1v95 | +0.071 ns (estimate) | +0.097 ns (estimate) | Sign-off |
| Power on the workload | 100.91 mW (estimate) | 103.39 mW (estimate) | Sign-off |
| Clock levels, core_clk, with the gates | 7-8 | 9-12 | Own |
| Insertion delay, core_clk, ss_100C_1v60 | 3.263-3.527 ns | 3.838-4.249 ns | Own |
| Skew, core_clk, ss_100C_1v60, own check and sign-off | 0.264 and 0.300 ns | 0.411 and 0.320 ns | Own, sign-off |
| Clock tree cells, core_clk and report_clk | 613 and 14 | 621 and 25 | Own |
| Clock network power on the workload | 8.34 mW | 9.22 mW | Sign-off |
| Static IR drop, worse rail (met5 pins as ideal sources) | 0.076% | 0.076% | Sign-off |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | Sign-off |
| Banned cells in the final netlist | 0 | 0 | Own |

The derivative saves 31% of the die. Its setup slack is larger, its
clock tree is deeper (9 to 12 levels against 7 to 8) with more skew, its
last repairs add 471 more hold buffers, and it draws 2.5% more power.

Closed: `dfc_compact` gives SIGNOFF PASS within its die-area goal, and
the pass is recorded in `runs/signoff.csv`; its own checks pass (scan
shift through all nine chains, four-state reset on the final netlist,
clock tree at three corners in both modes, floorplan and pin order,
utilization, no banned cell, and the equivalence checker proves its final netlist equal
to the RTL); its views (`make compact-views`) pass the views check; `dfc`
and `dfc_eco` still rebuild byte for byte to runs 30 and 31.

A fresh clone of commit 8bb9d08, with `build/` linked to a new empty
folder, ran `make signoff SIGNOFF_FLAGS=--release` as one command in 134
minutes, at the end of the work on this release, and every step passed:

| Configuration | Command | Verdict |
|---|---|---|
| Block, run 30 | `signoff run signoff/dfc.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| ECO, run 31 | `signoff run signoff/dfc_eco.toml --release` | SIGNOFF PASS, 31 checks, record within 2% |
| Compact derivative, run 32 | `signoff run signoff/dfc_compact.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| Own checks on all three layouts, ECO acceptance, three view checks | `make signoff` steps | every step passed |

The three DEFs are byte for byte those of runs 30, 31 and 32, and every
sign-off figure equals the recorded runs but the RTL bench's simulation
time, so the tables above are the release's figures
(`runs/release.rst`). The derivative's views from the clone equal those
of the reused build folder but for the dates inside the GDS. CI
(`.ci/run` in a clean clone with an empty HOME) passed on commit 8bb9d08
in 10.5 minutes; the commits after it change only documents.

Open:

- The utilization is 63.5%, not 65%: the channels, not the area, set the
  die's width (specification, section 10.1).
- The engines are not kept beside their SRAMs, because holding them there
  cost 20% more wire (`runs/release_1_3.rst`, section 3).
- The derivative's clock tree is deeper and its skew larger than the
  block's; the cause was not analysed.
- The SRAM figures are estimates (typical-only views), and the IR drop is
  measured with ideal sources at the met5 pins, as for the block.

## Release 1.2

Release 1.2 is commit fd13e8d, on the RTL, outline, pins and macro
positions of release 1.0. Its layouts are run 30 (block) and run 31
(kit-update ECO), recorded in `runs/release_1_2.rst`. What changed from
release 1.1:

- The clock script (`flow/dfc/clock.tcl`) finds the macro columns and
  bands, the register and SRAM clock pins and the 45 clock gates by query
  and derives a clock plan from them (specification, section 4.4): sink
  clusters of 40 sinks and 64 um from the register density and a
  `clkbuf_16`'s drive at the 0.20 ns slew aim, tree buffers 615 um apart
  from the clock wire's capacitance at the rule, the copies of each clock
  gate, the windows of the SRAM clock pins, and a root of its own size for
  `report_clk`. It reports the plan in the clock stage's log, and
  `CLOCK_PLAN` builds any part of it.
- Built: a routing rule of twice the width on met3 and met4 and twice the
  spacing on met1 to met4 on the 197 nets of the upper levels, in place of
  the builder's own rule on 30 of them. The builder's other settings are
  those of release 1.1.
- Not built, each tried on two placements: sink clusters, buffer spacing,
  cluster buffers, estimates on the clock layers, the builder's and the
  script's gate copies, a separate `report_clk` tree, and the plan as a
  whole (20 trials).
- `make views` and `make eco-views` clear their folders when the database
  changes and remove a file that no rule writes.
- `make clock-picture` draws the clock nets over the floorplan
  (specification, section 4.3), and `make clock-nets` reports clock wire
  by layer and rule with the clock nets' capacitance from the SPEF.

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

The clock structure has now been tried twice and not kept either time:

| Try | Best figures at ss_100C_1v60 (own check) | Cause |
|---|---|---|
| By region, trunk by hand (run 27e, release 1.1) | 3.49-4.02 ns, 0.530 ns skew, 788 cells, 8.19 mW | Trunk stages travel 1,000 um before any fanout; gate branches set the leaf depth |
| Derived plan for the builder, whole (run 30b) | 3.91-4.38 ns, 0.471 ns skew, 1,183 cells, 15.70 mW | 380 gate copies and clusters forced on the builder |
| Derived plan, best single part on run 28's placement (30h, clusters of 40) | 4.29-4.52 ns, 0.227 ns skew, 639 cells, 8.13 mW | Five levels more; on run 22's placement the same part gave 431 fewer cells |
| Builder's own tree (release 1.1, run 28) | 3.07-3.32 ns, 0.256 ns skew, 613 cells, 7.34 mW | |

A fresh clone of commit fd13e8d, with `build/` linked to a new empty
folder, ran `make signoff SIGNOFF_FLAGS=--release` as one command in 101
minutes, and every step passed:

| Configuration | Command | Verdict |
|---|---|---|
| Block, run 30 | `signoff run signoff/dfc.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| ECO, run 31 | `signoff run signoff/dfc_eco.toml --release` | SIGNOFF PASS, 31 checks, record within 2% |
| Own checks on both layouts, ECO acceptance, both view checks | `make signoff` steps | every step passed |

Both DEFs are byte for byte those of runs 30 and 31, and every sign-off
figure equals the recorded runs but the RTL bench's simulation time, so
the tables above are the release's figures (`runs/release.rst`). CI
(`.ci/run` in a clean clone with an empty HOME) passed on commit fd13e8d
in 8 minutes.

Open: the clock plan's aims (skew, cells and clock power at or below
release 1.1's, depth within one level on two placements) are not met;
the clock stage's estimates keep the platform's clock layer;
the SRAM figures are estimates (typical-only views); the 0.5 ns at the
SRAM inputs rests on the flow's own slew report; the IR drop is measured
with ideal sources at the met5 pins; 19,466 cells after synthesis
against the first estimate of 36,000.

## Release 1.1

Release 1.1 is commit 18a7711, on the RTL, outline, pins, macro
positions and clock tree of release 1.0. Its layouts are run
28 (block) and run 29 (kit-update ECO), recorded in
`runs/release_1_1.rst`. What changed from release 1.0:

- The last hold repair runs on the fast corner's own extraction with a
  margin of 0.04 ns, the most by which the flow's min extraction read hold
  above the sign-off extraction on run 25 (0.037 ns over 3,914
  endpoints; specification, section 8.6). Release 1.0 kept 0.10 ns on the
  slow corner's extraction and added 559 hold buffers there.
- The hand-off SDCs stand alone: one per mode and corner, with the port
  delays written out (clock, reference pin at the tree's mean latency,
  figure) and the SRAM derates of their own corner. No view sources a file
  from outside the views or reads the environment, and the views check
  fails on either, as CI sees on planted faults. The integration notes
  (section 7.3) give the reference pins and mean latencies.
- The clock tree check counts the levels with the clock gates as well.
- A clock structure by region, drawn from the floorplan, was tried in
  seven versions (run 27). Each cost latency, skew, cells and clock power
  against the tree builder's own tree, so the tree of release 1.0 stays
  (specification, section 4.3).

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

The area falls by 0.65% and the power by 0.03 mW, because the hold
buffers that are gone switched little. The clock figures do not move,
because the clock tree is that of release 1.0.

A fresh clone of commit 18a7711, with `build/` linked to a new empty
folder, ran `make signoff SIGNOFF_FLAGS=--release` as one command in 101
minutes, and every step passed:

| Configuration | Command | Verdict |
|---|---|---|
| Block, run 28 | `signoff run signoff/dfc.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| ECO, run 29 | `signoff run signoff/dfc_eco.toml --release` | SIGNOFF PASS, 31 checks, record within 2% |
| Own checks on both layouts, ECO acceptance, both view checks | `make signoff` steps | every step passed |

Both DEFs are byte for byte those of runs 28 and 29, and every sign-off
figure equals the recorded runs but the RTL bench's simulation time, so
the tables above are the release's figures (`runs/release.rst`). CI
(`.ci/run` in a clean clone with an empty HOME) passed on commit 18a7711
in 6.5 minutes.

Open: the SRAM figures are estimates (typical-only views); the 0.5 ns at
the SRAM inputs rests on the flow's own slew report; the clock tree's
depth follows the tree builder's trunk, and the structure by region that
was tried did not fix it; the IR drop is measured with ideal sources at
the met5 pins; 19,466 cells after synthesis against the first estimate of
36,000.

## Release 1.0

Release 1.0 is commit 2d12b2a. A fresh clone of it, with `build/` linked
to a new empty folder, ran `make signoff SIGNOFF_FLAGS=--release` as one
command. It rebuilt everything from the sources (synthesis, layout, GDS,
the kit-update ECO and both view sets), ran the sign-off command with its
release bars on both configurations, and ran the block's own checks on
both layouts. The verdicts:

| Configuration | Command | Verdict |
|---|---|---|
| Block, run 25 | `signoff run signoff/dfc.toml --release` | SIGNOFF PASS, 30 checks, record within 2% |
| ECO, run 26 | `signoff run signoff/dfc_eco.toml --release` | SIGNOFF PASS, 31 checks, record within 2% |
| Own checks on both layouts, ECO acceptance, both view checks | `make signoff` steps | every step passed |

The release build's DEF is byte for byte that of run 25 and the ECO's
that of run 26, and their sign-off figures equal those runs'. The same
command from a fresh clone of the release was run again at the start of
the work on release 1.1 (80 minutes): every step passed, both DEFs were
again those of runs 25 and 26, and every sign-off figure was equal but
the simulation time of the RTL bench. The runs are recorded in
`runs/release.rst`. CI (`.ci/run` in a clean clone with an empty HOME)
passed on commit 2d12b2a and on commit de37782.

The figures of release 1.0:

| Figure | Run 25 (block) | Run 26 (ECO) |
|---|---|---|
| Setup slack, ss_100C_1v60 | +0.520 ns | +0.395 ns |
| Hold slack, ff_n40C_1v95 | +0.128 ns | +0.134 ns |
| Placed standard cells | 24,807 | 24,850 |
| Standard-cell area | 387,399 um2 | 387,756 um2 |
| Power on the workload | 100.8 mW | 101.5 mW |
| Clock skew, core_clk, ss_100C_1v60 | 0.328 ns | 0.368 ns |
| ECO cells changed | | 80 of 24,807 (0.32%) |

Closed in that release: sign-off of the block and of its ECO, with
`--release`; the SRAM derates by corner; slew repair on the sign-off
extraction; the cells added after synthesis, by class and cause; the
hand-off views of both databases with their check. Open then: the SRAM
figures as estimates; the 0.5 ns at the SRAM inputs resting on the
flow's own slew report; the clock tree's depth; the last repair buying
hold margin on the slow corner's extraction; the hand-off SDCs sourcing
the sign-off command's helper; the IR drop with ideal sources at the met5
pins; 19,466 cells after synthesis against the first estimate of 36,000.

The hand-off files and the targets that write them:

| Files | Target | Folder |
|---|---|---|
| GDS, LEF, Liberty (ss, tt, ff), netlist with and without supplies, SPEF (max, nom, min), SDC of both modes at each corner, pin order, manifest of the block | `make views` | `build/dfc/views/` |
| The same files of the ECO database, on the updated kit | `make eco-views` | `build/eco/views/` |
| Checks that the views agree | `make check-views`, `make check-eco-views` | `build/checks/` |
| Both databases, sign-off and own checks, in one command | `make signoff` | `build/` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and placement with the checks of the placed design, the
early sign-off of the placed layout and of the compact derivative's own
placement on the updated kit, the kit-update projection,
equivalence checking of the placed netlist against the RTL, the generated
SRAM derates against the kit's Liberty, and the own checks on their planted
faults. `make signoff` rebuilds every result from the sources to GDS, the
kit-update ECO, the compact derivative and their three view sets
included, and runs the sign-off command on all three configurations and
the block's own checks on all three layouts (scan
shift through every chain, four-state reset state, clock tree skew,
latency, slew, cells and power, floorplan and pin order, ECO acceptance,
views). `make signoff SIGNOFF_FLAGS=--release` runs the sign-off command
with its release bars. `make cts CLOCK_PLAN="part=1 ..."` builds the clock
trees with parts of the clock plan that the release leaves out, as the
trials of release 1.2 did (`flow/dfc/clock.tcl`), `make clock-nets`
reports the clock wire by layer and routing rule with the clock nets'
capacitance, and `make clock-picture` draws the routed clock nets.
`make compact-TARGET` runs a target for the compact derivative (for
example `make compact` for its layout and views, `make compact-own-checks`,
`make signoff-compact`, `make check-compact-views`, and
`make compact-congestion` for the crowded places of its placement).
`make views` and `make eco-views` write the hand-off views of the block
and of the ECO database (GDS, LEF, Liberty at three corners, netlists with
and without supplies, SPEF at three extraction corners, SDC of both modes
at each corner,
the pin order and a manifest) to `build/dfc/views/` and `build/eco/views/`,
and `make check-views` and `make check-eco-views` check that they agree.

The project needs the installed `signoff` command, which is its sign-off,
and the PDK in `$PDK_ROOT`. The other tools, their versions and the step
that each runs are listed in `tools/README.rst`. `build/` holds every
generated file and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/cases/` | Test inputs written by the project, faulty inputs of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `eco/` | Kit update and its make targets |
| `checks/` | The block's own checks and CI targets |
| `signoff/` | Sign-off configurations, locked limits and open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, integration notes and design review |
| `tools/` | Tool commands, synthesis script and tool versions |
