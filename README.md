# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.3** (release notes in `doc/release_notes.rst`; release 1.2 is commit 5dd55aa, release
1.1 commit caaf88b, release 1.0 commit 9ff905b). Release 1.3 is the next all-layer build of the block: the copy
interval of release 1.2 (`CONTROL[7:4]`, which spaces `copy_req` transfers at least 2 x (N + 1) `core_clk`
cycles apart; `doc/interface.rst`, Copy interval) is in the RTL, which equals release 1.2's patched copy line
for line; 68 groups of spare cells (1,224 cells) stand on a 28 um grid over the standard-cell area, on the
copy-table channel's centre line and beside the units where changes are expected, so that a later fix can be
made in the metal layers alone (`doc/specification.rst`, Spare cells; `doc/spare_table.csv`); the power grid's
rows, rails and M8 straps end outside any M9 strap that covers a memory halo edge, every memory supply pin has
a stack, and no narrow stack is left (Power grid); the crossings between `core_clk` and `cfg_clk` are repaired
to the 20 ps that the integration notes allow `cfg_clk` at the pins, and `make signoff` fails under it. Ports,
pins (placed from `flow/pins.csv`, release 1.2's), memories, clocks, modes, outline and the locked limits are
release 1.2's. The run record is `runs/release_1_3.rst`.

![Spare groups on the layout](runs/layout_spares.png)

The release 1.3 layout, 281.50 x 187.65 um, north up: memories light grey, cells dark grey, each spare group a
4 um square, yellow on `core_clk` and magenta on `cfg_clk` (`make spare-report`). The routed layout:
`runs/layout_routed.png` (`make route-picture`).

The specification is in `doc/`: the plan with its floorplan, clocking, power grid and spare cells
(`specification.rst`), the ports and registers (`interface.rst`), the integration notes (`integration.rst`),
the review table (`design_review.rst`) and the release notes. Run records are in `runs/`. The hand-off views
of release 1.3 are committed under `views/` (`make views`, `make update-views`).

## Targets and results

Release 1.3 is **signed off: SIGNOFF PASS**. From a clean checkout of commit 855dbd5 (empty `build/`), `make
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8` (2026-12-26, 04:51 to 05:42) built
every stage from the committed files, the views, ran the whole sign-off run (**SIGNOFF PASS, 28 checks
passed**; `record` not applicable, as it wrote `runs/signoff.csv`; `lock` not applicable in that checkout's
place) and the project's own checks, all passing. `signoff run signoff/revelry_sce.toml -j 10 --release` on
that build, from a checkout of the record commit e953a22, ended **SIGNOFF PASS, 30 checks passed**, `lock` 2 of
2 and `record` 22 of 22 figures within bounds (`runs/release_1_3.rst`). Later commits change documents and
records only. One project item stays in `signoff/pending`: the global route's overflow, 3 tracks. One target of
the release is **not met**: static IR drop at the bumps is 2.02% on VDD and 2.46% on VSS, under the 3% limit
but above release 1.2's 1.99% and 2.42%, which the release was to keep (`runs/release_1_3.rst` gives the cause
and the variant that was not finished). The memories have typical-only views, so their timing is an estimate
with a 10% derate.

Every figure below is from that build (commit 855dbd5); "sign-off" means its `--release` run, "make signoff"
the project's own checks in the clean-checkout run. The release 1.2 column repeats that release's own figures
(commit 5dd55aa, `runs/eco_1_2.rst`).

| target | specification | release 1.3 (measured) | release 1.2 | run | state |
|---|---|---|---|---|---|
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | same | sign-off | met |
| setup, func (5% OCV, 40 ps) | >= 0 | +123.9 ps SS (register to register), +299.9 TT, +392.3 FF; outputs +115.4 SS, +147.8 TT, +165.3 FF | +88.2 SS, +289.9 TT, +390.9 FF; outputs +103.1 SS | sign-off | met |
| hold, func (10 ps) | >= 0 | +27.5 ps SS, +16.0 TT, +9.5 FF (scan links; `runs/release_1_3.rst` names them) | +28.7, +16.8, +9.6 | sign-off | met |
| setup / hold, shift | >= 0 | +4821.7 / +27.5 ps SS, +4872.5 / +9.5 FF | +4810.1 / +28.7 SS, +4870.4 / +9.6 FF | sign-off | met |
| clock insertion, core_clk | <= 350 ps at every corner | 275.7-338.8 ps SS, 206.4-257.8 TT, 166.9-213.0 FF | 273.2-338.8 SS, 205.6-258.4 TT, 167.5-214.9 FF | `make route-clock-report` in make signoff | met |
| clock insertion, cfg_clk | <= 420 ps | 304.5-307.9 ps SS, 228.2-231.1 TT, 183.0-186.2 FF | 302.8-307.2, 226.2-230.5, 181.0-186.2 | same | met |
| clock skew | <= 80 ps | core_clk 63.1 ps SS (memories clocked 20 ps ahead on purpose), 51.4 TT, 46.1 FF; cfg_clk 3.4, 2.9, 3.2 | 65.7, 52.8, 47.5; 4.4, 4.3, 5.3 | same | met |
| clock-pin slew | <= 60 ps at TT | 31.4 ps | 32.2 | sign-off | met |
| `cfg_clk` 20 ps early or late at the pins | crossings' hold at FF >= 20 ps (integration notes) | core to cfg 45.6 ps, cfg to core 62.7 ps, func and shift | 22.7 / 42.0 | `make check-crossings` in make signoff | met |
| SLVT share | <= 25% of cells | 14.6% | 1.5% | `make check-final` in make signoff | met |
| static IR drop, fed at the bumps | <= 3% per rail; release 1.3: no worse than 1.99% / 2.42% | 2.02% VDD (14.2 mV), 2.46% VSS (17.2 mV) | 1.99% / 2.42% | sign-off | 3% met; **release target not met** |
| spare cells | groups of one LVT mix within about 20 um of every cell | 68 groups, 1,224 cells (1.6% of the cells); farthest cell 20.2 um, copy table 18.9 um; present, unresized, tied, on ungated leaves, in their chains | - | `make check-spares` and its faults in make signoff, `make spare-report` | met |
| grid | G1 to G5; no stack removed; every memory pin stacked | floorplan check 0 failures (2,358 memory pins); router's check on the grid alone 0 markers on VDD and VSS | three weaknesses | `make check-final`, `make check-grid-drc` in make signoff | met |
| cells | about 61,000 synthesized | 61,028 synthesized, 75,521 final with the spares (4,698 hold buffers); utilization 56.1% | 61,028 / 73,982 (4,783); 56.0% | sign-off, `make hold-report`, `make check-final` | as planned |
| pins | release 1.2's | 835 pins equal to `flow/pins.csv` | - | `make check-pins` in make signoff | met |
| copy lines at N = 3 | 120 to 125 per 1,000 cycles from a transfer | 125 (interval run) | 125 | sign-off (goal) | met |
| release 1.1 bench figures at N = 0 | unchanged | host 80, update 99, forward latency 6, copy 49, same-line updates 60 | same | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1, no 256x128 instance in the synthesized or the final netlist | same | `scripts/check_memory_release.sh` in make signoff | met |
| DRC | no class beyond a stock block's | none beyond stock rules | same | sign-off | met |
| LVS, routing | clean | LVS 7 of 7; 0 router markers, opens or shorts | same | sign-off | met |
| global-route overflow | none over the adjusted capacity | 3 tracks, in the copy-table channel beside the rail stack columns, after three attempts from 7 | 7 (release 1.1's route) | flow of commit 855dbd5 (`runs/routing_closure.rst`) | **open** (pending) |
| gate-level simulation | every run, both netlists | 24 of 24 | 24 of 24 | sign-off | met |
| equivalence | final = synthesized = RTL | equiv 6 of 6, rtl 6 of 6: every register proved | same | sign-off | met |
| coverage | >= 90% lines and branches | 99.1% / 98.6% | 99.1% / 98.6% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20; the copy interval's 33 hand-made mutants on the 1.3 RTL: 29 killed, 4 argued unobservable (`runs/rtl_1_3_mutants.rst`) | 29 of 30, 15 of 20 | sign-off, `make interval-mutants` | met |
| power | reported | 63.17 mW at TT in the workload (leakage 2.95 mW) | 62.92 | sign-off | - |
| scan flush | every chain on the final netlist | 16 of 16 chains pass on both shift clocks (944 or 945 flops on core_clk, 133 on cfg_clk); the cut-chain copy fails on its chain alone | 16 of 16 | `make scan-flush` in make signoff | met |
| hand-off views | LEF and models match the layout | LEF passes; models at most 0.2 ps optimistic at SS, TT and FF | same | `make check-views` in make signoff | met |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the flow through
placement with its own checks (memory release, the router's check of the power grid alone, unconstrained
endpoints, unmatched constraints, macros, supplies, floorplan and scan rules), the equivalence proof of the
placed netlist against the RTL, and the early sign-off run on the placed layout.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make four-state` | the four-state check: no valid or ready output unknown after reset |
| `make interval-mutants` | the 33 hand-made mutants of the copy interval logic against the bench (`tests/cases/interval_mutants.txt`) |
| `make model` | the three Murphi models with rumur (outside CI; installs rumur from Debian if missing) |
| `make flow` | synthesis, floorplan (pins from `flow/pins.csv`, grid), scan, placement with the spare cells, clock tree, timing reports and picture |
| `make global-route` | the global route with repair, and its overflow against the adjusted capacity |
| `make gds` | detailed routing, fillers, the ECO stage, final DEF, netlist, SPEF and GDS under `build/flow/final` |
| `make route-timing` | timing of the finished and the ECO'd layout in each mode at SS and FF |
| `make route-clock-report` | clock insertion and skew of the final layout at SS, TT and FF, one session a corner |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode) under `build/views`; `make update-views` copies them to `views/` |
| `make check-views` | the LEF against the final DEF, and each Liberty model against the block's own timing |
| `make check-model-period` | the model step (`flow/handoff_model.tcl`) on a small case whose full adder's carry-to-sum arc sets the least period (`tests/cases/model_period`): each corner's `minimum_period` against the timer's least period with those arcs, and three damaged copies failing |
| `make check-pins`, `make pin-table` | the built LEF's pins against `flow/pins.csv`; the table written from a LEF |
| `make check-crossings` | each crossing's hold at FF in the views at least 20 ps; `check-crossings-faults` shows it failing on damaged copies |
| `make scan-flush` | shift through every scan chain of the final netlist on both shift clocks; `scan-flush-broken` shows it failing on a cut chain |
| `make check-final` | the final layout against the floorplan's rules (stacks, memory pins, chains), and the SLVT share |
| `make check-floorplan-faults` | the floorplan check failing on a stack without its V6 and on a memory pin without its stacks |
| `make check-grid-drc` | the router's check of the power grid alone, on the floorplan, and on a copy with faults drawn |
| `make hold-report` | hold buffers by endpoint class after the tree and on the final layout |
| `make spare-table` | the spare cell table `doc/spare_table.csv` from the placed layout |
| `make check-spares` | the final layout and database against the spare table and mix; `check-spares-faults` shows it failing on a cut spare input and on a spare flop behind a clock gate |
| `make spare-report` | each unit's farthest cell from a spare group, and a picture of the groups |
| `make ir-map` | the flow's own static IR analysis of the grid, fed at the bumps (IR_STAGE=4_place, 5_cts or final; IR_POWER names a sign-off run's instance power) |
| `make route-picture`, `make grid-picture`, `make unit-picture` | pictures of the final layout, of the M8 and M9 grid over the northwest bank, and of the cells by unit |
| `make signoff` | the flow from the committed files, the views, a whole `signoff run` of `signoff/revelry_sce.toml`, and the project's own checks (`make own-checks`) |

Releases 1.1 and 1.2 are built from their release commits: `git checkout caaf88b && make signoff` rebuilds
and signs off release 1.1, and `git checkout 5dd55aa && make signoff` release 1.2 (release 1.1's layout from
its frozen files, with the copy interval ECO on it); `make signoff-1.1` at commit 5dd55aa runs release 1.1's
own sign-off too. Nothing in the head builds them.

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes. The flow repeats exactly at a pinned thread count:
the release build and a working build of commit 855dbd5, both at 8 threads (`THREADS=8 ROUTE_THREADS=8`), wrote
byte-identical final DEFs and netlists.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml`, with
the locked limits in `signoff/revelry_sce.limits.toml` and the settings that follow the implementation in
`signoff/revelry_sce.common.toml`); only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives their versions and
the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan flush, KLayout
merges the GDS and rumur checks the models.
