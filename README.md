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

The picture shows the final layout of run 19, drawn by `make picture`.

The block is described in the dfc specification (`doc/specification.rst`),
its ports in the dfc interface specification (`doc/interface.rst`), and its
use at chip level in the integration notes (`doc/integration.rst`).

## Status

The RTL is frozen at commit f60430b with ten tree engines, and the outline
at 3040.14 x 2026.76 um. The layout built by the flow of commit 753a574
(run 19) passes the whole sign-off of the block: `signoff run
signoff/dfc.toml` gave **SIGNOFF PASS** (29 checks passed, none pending).
The figures below come from that run and from the commits named.

The kit-update ECO on that database (run 20) passes its own sign-off on
the updated kit: `signoff run signoff/dfc_eco.toml` gave **SIGNOFF PASS**
(30 checks passed) with 0.16% of the standard cells changed.

Open: `make signoff` has not yet been run as one command from a clean checkout;
its steps were run one by one on the build described in `runs/`. The
block holds about 19,800 cells after synthesis, about half of the planned
36,000, because ten engines are the most that the parameter allows. Every
timing and power figure on an SRAM path rests on the macros' typical-only
views and is an estimate.

## Targets and results

Limits are the specification's. "Sign-off" is the passing run of run 19
(`runs/signoff.csv`), "bench" the testbench's workload run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, func | 80 MHz, slack >= 0 | +0.579 ns (estimate) | Sign-off |
| Report clock and scan shift | 50 MHz and 20 MHz | met, shift +19.45 ns | Sign-off |
| Hold at ff_n40C_1v95 | slack >= 0 | +0.104 ns (estimate) | Sign-off |
| Throughput | <= 8.0 cycles per pair | 8.000 | Bench, workload |
| Utilization at placement | 45% | 45.4% (44.9% placed, CI) | Sign-off, CI |
| Outline | 3:2, long edge south | 3040.14 x 2026.76 um | Sign-off |
| Static IR drop per rail | <= 3% | 0.08% (pins as ideal sources) | Sign-off |
| Power on the workload | none | 103.8 mW (estimate) | Sign-off |
| DRC, LVS, router violations | 0 | 0, pass, 0 | Sign-off |
| Line and branch coverage | >= 90% | 99.7%, 99.3% | Sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | Sign-off |
| Banned cells, projected ECO changes | <= 6% | 3 xnor3, 9 changes (0.05%) | Synthesis of f60430b |
| ECO: cells changed | < 10% | 0.16% (52 of 33,195) | ECO acceptance and sign-off |
| ECO: setup at ss_100C_1v60, updated kit | slack >= 0 | +0.409 ns (estimate) | ECO sign-off |
| ECO: banned cells left, macros or pins moved | 0 | 0, 0 | ECO acceptance |
| Standard cells | about 36,000 | 19,779 synthesized, 33,195 placed | Sign-off |

## Building and testing

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, synthesis and placement with the checks of the placed design, the
early sign-off of the placed layout, the kit-update projection and
equivalence checking of the placed netlist against the RTL. `make signoff`
rebuilds every result from the sources to GDS, the kit-update ECO included,
and runs the sign-off command on both configurations and the block's own
checks (scan shift through every chain, four-state reset state, clock tree
skew, latency and slew, floorplan and pin order, ECO acceptance).
`make views` writes the hand-off views (GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC) to `build/dfc/views/`.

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
