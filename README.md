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

The picture shows the final layout of run 25, drawn by `make picture`.

The block is described in the dfc specification (`doc/specification.rst`),
its ports in the dfc interface specification (`doc/interface.rst`), and its
use at chip level in the integration notes (`doc/integration.rst`).

## Status

The RTL is frozen at commit f60430b with ten tree engines, and the outline
at 3040.14 x 2026.76 um. The layout built by the flow of commit 0014494
(run 25) passes the whole sign-off of the block: `signoff run
signoff/dfc.toml --record` gave **SIGNOFF PASS** (29 checks passed, none
pending). The kit-update ECO on that database (run 26) passes its
acceptance check, the block's own checks and its own sign-off on the
updated kit: `signoff run signoff/dfc_eco.toml --record` gave
**SIGNOFF PASS** (30 checks passed). The figures below come from those runs and from the
commits named.

Runs 21 to 26 closed four margins at their cause (`runs/closure.rst`). The
SRAMs carry derates by corner taken from the cell Liberty, design repair
runs on the sign-off extraction with no slew margin, the 0.5 ns slew limit
binds only the SRAM inputs and the clock networks, and the outline and
macro positions are frozen in the floorplan. The block now holds 24,807
standard cells after placement, where run 19 held 33,195.

Closed: both configurations pass sign-off on the layouts of runs 25 and
26, also with `--release`; the block's own checks (scan shift, four-state
reset, clock tree, floorplan and pins, ECO acceptance) pass on both; both
sets of hand-off views are written by `make views` and `make eco-views`
and pass the views check; `make signoff` passes as one command from a
clean clone (release 1.0 below).

Open:

- Every timing and power figure on an SRAM path rests on the macros'
  typical-only views and is an estimate.
- The 0.5 ns slew limit at the SRAM inputs is held by the flow and
  measured by its own slew report, not by the sign-off command, which
  reads the kit's SRAM views and holds their address and mask pins to the
  constraints' 1.5 ns.
- The clock tree depth follows the trunk that the tree builder picks,
  which changed by two levels between runs of the same settings; no trunk
  per macro column and band was built.
- The last repair keeps its hold margin on the slow corner's extraction,
  which added 559 hold buffers in run 25.
- The IR drop is measured with the block's met5 pins as ideal sources.
- The block holds 19,466 cells after synthesis, about half of the first
  estimate of 36,000, because ten engines are the most that the parameter
  allows.

## Targets and results

Limits are the specification's. "Sign-off" is the passing run of run 25
(`runs/signoff.csv`), "ECO sign-off" that of run 26, "bench" the
testbench's workload run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, func | 80 MHz, slack >= 0 | +0.520 ns (estimate) | Sign-off |
| Report clock and scan shift | 50 MHz and 20 MHz | met, shift +19.37 ns | Sign-off |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.128 ns (estimate) | Sign-off |
| Throughput | <= 8.0 cycles per pair | 8.000 | Bench, workload |
| Utilization at placement | 45% | 44.2% | Sign-off |
| Outline | 3:2, long edge south, frozen | 3040.14 x 2026.76 um | Sign-off |
| Static IR drop per rail | <= 3% | 0.076% (pins as ideal sources) | Sign-off |
| Power on the workload | none | 100.8 mW (estimate) | Sign-off |
| DRC, LVS, router violations | 0 | 0, pass, 0 | Sign-off |
| Line and branch coverage | >= 90% | 99.7%, 99.3% | Sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | Sign-off |
| Clock skew, core_clk at ss_100C_1v60 | within the port budgets | 0.328 ns (run 19: 0.422 ns) | Sign-off |
| Banned cells, projected ECO changes | <= 6% | 0 and 0 | Synthesis of run 25 |
| ECO: cells changed | < 10% | 0.32% (80 of 24,807) | ECO acceptance |
| ECO: setup at ss_100C_1v60, updated kit | slack >= 0 | +0.395 ns (estimate) | ECO sign-off |
| ECO: hold at ff_n40C_1v95, updated kit | slack >= 0 | +0.134 ns (estimate) | ECO sign-off |
| ECO: banned cells left, macros or pins moved | 0 | 0, 0 | ECO acceptance |
| Standard cells | about 36,000 | 19,466 synthesized, 24,807 placed | Sign-off |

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

The release build's DEF is byte for byte that of run 25, and every
figure of its block sign-off report equals run 25's, so the table above
gives the release's figures. The ECO's DEF is that of run 26, and its
sign-off figures equal run 26's. The run is recorded in
`runs/release.rst`. CI (`.ci/run` in a clean clone with an empty HOME)
passed on commit 2d12b2a and on commit de37782. Later commits change the
make stamps, the target of the ECO's own floorplan check, the layout
picture and the documents, and no input of either layout.

Closed in this release: sign-off of the block and of its ECO, with
`--release`; the SRAM derates by corner; slew repair on the sign-off
extraction; the cells added after synthesis, by class and cause; the
hand-off views of both databases with their check.

Open or noted: the SRAM macros have typical-only views, so every SRAM
figure is an estimate; the 0.5 ns at the SRAM inputs rests on the flow's
own slew report; the clock tree's depth depends on the tree builder's
trunk and no trunk per macro column and band was built; the last repair
buys hold margin on the slow corner's extraction; the IR drop is measured
with ideal sources at the met5 pins; the block has 19,466 cells after
synthesis against the first estimate of 36,000 (the locked limit allows
40,000).

The hand-off files and the targets that write them:

| Files | Target | Folder |
|---|---|---|
| GDS, LEF, Liberty (ss, tt, ff), netlist with and without supplies, SPEF (max, nom, min), SDC (func, shift), pin order, manifest of the block | `make views` | `build/dfc/views/` |
| The same files of the ECO database, on the updated kit | `make eco-views` | `build/eco/views/` |
| Checks that the views agree | `make check-views`, `make check-eco-views` | `build/checks/` |
| Both databases, sign-off and own checks, in one command | `make signoff` | `build/` |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and placement with the checks of the placed design, the
early sign-off of the placed layout, the kit-update projection,
equivalence checking of the placed netlist against the RTL, the generated
SRAM derates against the kit's Liberty, and the own checks on their planted
faults. `make signoff` rebuilds every result from the sources to GDS, the
kit-update ECO and both view sets included, and runs the sign-off command
on both configurations and the block's own checks on both layouts (scan
shift through every chain, four-state reset state, clock tree skew,
latency, slew, cells and power, floorplan and pin order, ECO acceptance,
views). `make signoff SIGNOFF_FLAGS=--release` runs the sign-off command
with its release bars.
`make views` and `make eco-views` write the hand-off views of the block
and of the ECO database (GDS, LEF, Liberty at three corners, netlists with
and without supplies, SPEF at three extraction corners, SDC of both modes,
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
