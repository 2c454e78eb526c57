# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.4** (release notes in `doc/release_notes.rst`; release 1.3 is commit 855dbd5, release 1.2
commit 5dd55aa, release 1.1 commit caaf88b, release 1.0 commit 9ff905b). Release 1.4 adds `CONTROL[2]`, urgent
exempt: with it set, the copy sequencer takes the copy interval N as 0 while a host write waits for a copy to
retire, either on an active destination or for a way in a full copy-table set, so that such a write waits
at the N = 0 rate instead of 2 x (N + 1) cycles a line (`doc/interface.rst`, Urgent exempt). With the bit
clear the block is release 1.3 exactly, but for bit 2's read-back. The change is **metal-only**: release
1.3's routed layout, rebuilt by make and held equal to the released one, with 18 of its spare cells (2 flops,
16 gates, in four groups beside the register file, the bridge and the copy sequencer) wired anew on M2 to
M7 and 38 nets routed; no cell is added, removed, moved or resized, and M8, M9, V8 and every supply shape
stay as they are (`doc/specification.rst`, Urgent exempt (release 1.4); `eco/urgent_exempt.tcl` at commit
4122d08; the RTL and bench change is the patch `eco/urgent_exempt.patch` there on the release 1.3 `rtl/` and
`tb/`, which release 1.5 folds into `rtl/` and `tb/`). Ports, pins, memories, clocks, modes, outline, grid and the locked limits are release 1.3's. The run
record is `runs/release_1_4.rst`.

![The change on the layout](runs/eco_change.png)

The change on the layout, south of the middle count banks (x 97 to 223 um, y 0 to 37 um), north up: cells
dark grey, memories light grey, unused spare cells blue, the 18 used spares red, the 38 routed nets' wires
by layer (M2 white, M3 yellow, M4 orange, M5 green, M6 cyan, M7 magenta) (`make eco-picture` at commit 4122d08). The whole
layout: `runs/layout_routed.png` (release 1.3's, which the ECO keeps cell for cell); its spare groups:
`runs/layout_spares.png`.

The specification is in `doc/`: the plan with its floorplan, clocking, power grid, spare cells and the urgent
exempt change (`specification.rst`), the ports and registers (`interface.rst`), the integration notes
(`integration.rst`), the review table (`design_review.rst`) and the release notes. Run records are in `runs/`.
The hand-off views of release 1.4 are committed under `views/1.4/` at commit 4122d08 (`make eco-views` there),
release 1.3's under `views/`.

## Targets and results

Release 1.4 is **signed off: SIGNOFF PASS** (`signoff/revelry_sce_eco.toml`). From a clean clone of commit 4122d08 beside the lock (empty `build/`),
`make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8` (2026-12-26, 11:51 to 12:51)
built release 1.3's layout from the committed files, held it equal to release 1.3's, ran the ECO, its
views, the whole sign-off run (**SIGNOFF PASS, 30 checks passed**, `lock` 1 of 1; `record` not applicable,
as it wrote `runs/signoff.csv`) and every project check (`make eco-checks`), all passing. `signoff run
signoff/revelry_sce_eco.toml -j 10 --release` on that build, from a clone of the record commit ff27249:
**SIGNOFF PASS, 31 checks passed**, `lock` 1 of 1 and `record` 23 of 23 items passed (2026-12-26, 12:44 to 13:30) (`runs/release_1_4.rst`). Commits after 4122d08 change documents, records and the picture
target (`make eco-picture`), which neither a flow stage nor the sign-off run reads. One project
item stays in `signoff/pending`: the global route's overflow of release 1.3's layout, 3 tracks, which the
metal-only change keeps. Static IR drop stays at release 1.3's 2.02% on VDD and 2.46% on VSS, under the 3%
limit and no worse than 1.3's, but above release 1.2's 1.99% and 2.42% (the fix changes the base layers and
waits for the next all-layer base). The memories have typical-only views, so their timing is an estimate
with a 10% derate.

Every figure below is from the release build (commit 4122d08); "sign-off" means its sign-off runs, "make
signoff" the project's own checks in the same clean-clone run. The `eco-*` targets, `eco/` files and
`signoff/revelry_sce_eco.toml` named in this section are that commit's (Earlier releases, below); the head no
longer has them. The release 1.3 column repeats that release's
own figures (commit 855dbd5, `runs/release_1_3.rst`).

| target | specification | release 1.4 (measured) | release 1.3 | run | state |
|---|---|---|---|---|---|
| metal-only change | no cell added, removed, moved or resized; M8, M9, V8 and supply shapes unchanged | `[frozen]` 0, 0, 0, 0; base layers, ports, pins, pin order, outline, clock tree, M8, M9, V8: 0 changes; supply shapes equal (1,603,484); DEF equal but for the 38 routed nets | - | sign-off `frozen`; `make eco-check-supply`, `make eco-check-nets` | met |
| start | release 1.3's layout | final netlist, DEF and GDS (dates aside) equal to release 1.3's digests | - | `make eco-start-check` in make signoff | met |
| spares used | spares near the logic they join | 18 (2 flops, 16 gates), 0.6 to 17.2 um from their logic; each held to `eco/spares_used.csv`, the other 1,206 to the release 1.3 rules | 1,224 spares, none used | `make eco-check-spares` | met |
| nets rerouted | the ECO's estimate, 38 | 38 (goal at most 48) | - | sign-off (goal) | met |
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | same | sign-off | met |
| setup, func (5% OCV, 40 ps) | >= 0 | +123.9 ps SS (register to register), +298.9 TT, +392.1 FF; outputs +115.4 SS, +147.8 TT, +165.3 FF | +123.9, +299.9, +392.3; outputs the same | sign-off | met |
| through the change | >= 0 | setup +351.6 ps SS, +618.6 TT; hold +50.9 SS, +31.6 TT, +19.1 FF | - | `make eco-path-report` | met |
| hold, func (10 ps) | >= 0 | +27.5 ps SS, +16.0 TT, +9.5 FF (release 1.3's scan links) | same | sign-off | met |
| setup / hold, shift | >= 0 | +4821.7 / +27.5 ps SS, +4872.5 / +9.5 FF | same | sign-off | met |
| clock insertion, core_clk | <= 350 ps at every corner | 275.7-338.8 ps SS, 206.4-257.8 TT, 166.9-213.0 FF | same | `make eco-clock-report` in make signoff | met |
| clock insertion, cfg_clk | <= 420 ps | 304.7-308.3 ps SS, 228.4-231.4 TT, 183.1-186.3 FF | 304.5-307.9, 228.2-231.1, 183.0-186.2 | same | met |
| clock skew | <= 80 ps | core_clk 63.1 ps SS, 51.4 TT, 46.1 FF; cfg_clk 3.6, 3.0, 3.2 | 63.1, 51.4, 46.1; 3.4, 2.9, 3.2 | same | met |
| clock-pin slew | <= 60 ps at TT | 31.4 ps | same | sign-off | met |
| `cfg_clk` 20 ps early or late at the pins | crossings' hold at FF >= 20 ps | core to cfg 45.5 ps, cfg to core 30.4 ps (the new crossing, 2 spare buffers) | 45.6 / 62.7 | `make eco-check-crossings` in make signoff | met |
| static IR drop, fed at the bumps | <= 3% per rail; release 1.4: no worse than 1.3's 2.02% / 2.46% | 2.02% VDD (14.2 mV), 2.46% VSS (17.2 mV) | same | sign-off | met |
| SLVT share | <= 25% of cells | 14.6% | same | `make eco-check-final` | met |
| cells | about 61,000 synthesized | 60,843 synthesized (the patched RTL), 75,521 final with the spares (4,698 hold buffers); utilization 56.1% | 61,028 / 75,521 | sign-off, `make eco-hold-report` | as planned |
| active-destination wait, N = 15, bit set | <= 941 cycles (interface's bound) | 744 cycles (`bench_exempt_urgent_wait_cycles`) | at least 2,016 with the bit clear | sign-off (goal) | met |
| release 1.3 bench figures, bit clear | unchanged | interval 125, host 80, update 99, forward latency 6, copy 49, same-line updates 60 | same | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1, none in the patched synthesis or the ECO netlist | same | `scripts/check_memory_release.sh` in make signoff | met |
| DRC, LVS, routing | no class beyond a stock block's; clean | none beyond stock rules; LVS 7 of 7; 0 router markers | same | sign-off | met |
| global-route overflow | none over the adjusted capacity | release 1.3's 3 tracks (the change routes detailed only) | 3 | `signoff/pending` | **open** (pending) |
| gate-level simulation | every run, both netlists | 24 of 24, the exempt run in its entry on both netlists | 24 of 24 | sign-off | met |
| equivalence | final = synthesized = patched RTL | equiv 6 of 6, rtl 6 of 6 | same | sign-off | met |
| coverage | >= 90% lines and branches | 99.1% / 98.7% (the patched RTL) | 99.1% / 98.6% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 15 of 20; the patch's 22 hand-made mutants: 19 killed, 3 argued unobservable (`runs/rtl_1_4_mutants.rst`) | 29 of 30, 15 of 20 | sign-off, `make exempt-mutants` | met |
| power | reported | 63.17 mW at TT in the workload (leakage 2.95 mW) | same | sign-off | - |
| scan flush | every chain of the final netlist | 16 of 16 chains, the used flops in their chains; the cut-chain copy fails on its chain alone | 16 of 16 | `make eco-scan-flush` | met |
| hand-off views | LEF and models match the layout | LEF passes (equal to release 1.3's); models at most 0.2 ps optimistic at SS, TT and FF | same | `make eco-check-views` | met |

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
| `make exempt-mutants` | the 22 hand-made mutants of the urgent exempt change (`CONTROL[2]`) on `rtl/` against the bench, `+test=exempt` first (`tests/cases/exempt_mutants.txt`) |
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
| `make signoff` | release 1.5: the flow from the committed files to the final GDS, the routed stages' timing, the hand-off views, a whole `signoff run` of `signoff/revelry_sce.toml`, and the project's own checks (`make own-checks`: clock report, views, pins, crossings, model period, memory release, scan flush, four-state, final layout, hold buffers, spares, grid DRC, floorplan faults) |

Earlier releases are built from their release commits (Earlier releases, below).

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes. The flow repeats exactly at a pinned thread count:
release 1.3's layout rebuilt from a clean clone equals the released one (netlist, DEF, and GDS but for its
dates), also at 4 and 2 threads; release 1.4's ECO stage ran at its own 8 threads, and two clean-clone builds
and the working builds of release 1.4 wrote byte-identical ECO DEFs, netlists and views.

## Earlier releases

Each earlier release is rebuilt and signed off from its own release commit, by that commit's `make signoff`:

| release | commit | command | what it builds |
|---|---|---|---|
| 1.1 | caaf88b | `git checkout caaf88b && make signoff` | release 1.1's layout |
| 1.2 | 5dd55aa | `git checkout 5dd55aa && make signoff` | release 1.1's layout with the copy interval ECO on it |
| 1.3 | 855dbd5 | `git checkout 855dbd5 && make signoff` | release 1.3's layout (its own `make signoff`) |
| 1.4 | 4122d08 | `git checkout 4122d08 && make signoff` | release 1.3's layout with the urgent exempt ECO on it (the ECO stage, `eco/urgent_exempt.patch` applied by `make eco-src`, `signoff/revelry_sce_eco.toml`) |

Their own sign-off runs now read `lock` failing on the bench files alone: sign-off's lock holds release 1.4's
patched bench (`tb/` with the urgent exempt patch applied), which none of their `tb/` folders has (release
1.4's patched bench lies in `build/eco/src/tb`, not in `tb/`); their locked limits file equals the lock's.
Their records in `runs/` stand as they were made.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml` for
release 1.5, with the locked limits in `signoff/revelry_sce.limits.toml` and the settings that follow the implementation in
`signoff/revelry_sce.common.toml`); only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives their versions and
the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan flush, KLayout
merges the GDS and rumur checks the models.
