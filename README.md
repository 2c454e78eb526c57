# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.2** (release notes in `doc/release_notes.rst`; release 1.1 is commit caaf88b, release
1.0 commit 9ff905b). Release 1.2 is a functional ECO on release 1.1's signed-off layout: `CONTROL[7:4]`, the
copy interval N, spaces `copy_req` transfers at least 2 x (N + 1) `core_clk` cycles apart, so that firmware
can slow background copies under heavy host traffic without stopping them (`doc/interface.rst`, Copy
interval; `doc/specification.rst`, Copy interval). With N = 0 the block is release 1.1 exactly. The frozen
RTL (commit 8577caa), bench, flow scripts and constraints that build release 1.1's database are not edited,
and `make` still builds that database from them (byte for byte, in the release build); release 1.1's sign-off
configuration only moved the settings it shares with the ECO's into `signoff/revelry_sce.common.toml`: the RTL and bench change is the patch `eco/copy_interval.patch`, which make applies
to a copy under `build/eco`, and the layout change is the scripted stage `eco/copy_interval.tcl` on release
1.1's final routed database, which adds 70 hand-written cells (13 flops) and 15 repair buffers, moves and
resizes none, and reroutes 159 nets. The ECO has its own sign-off configuration,
`signoff/revelry_sce_eco.toml`, with the same locked limits, a `[frozen]` table started at release 1.1's
final layout, and its own goals; the run record is `runs/eco_1_2.rst`.

![ECO cells on the layout](runs/eco_cells_1_2.png)

The ECO'd layout, 281.50 x 187.65 um, north up: memories light grey, release 1.1's cells dark grey, and each
added cell drawn as a 2.5 um square: register file and bridge magenta (south edge, beside the AXI4-Lite
port), copy sequencer purple, repair buffers yellow (`make eco-picture`). Release 1.1's layout by unit:
`runs/layout_units.png` (`make unit-picture`).

The specification is in `doc/`: the plan with its floorplan, clocking and power grid (`specification.rst`),
the ports and registers (`interface.rst`), the integration notes (`integration.rst`), the review table
(`design_review.rst`) and the release notes. Run records are in `runs/`. The hand-off views of release 1.2
are committed under `views/1.2/` (`make eco-views`, `make update-eco-views`); those of release 1.1 stay
under `views/`.

## Targets and results

Release 1.2 is **signed off: SIGNOFF PASS**. From a clean checkout of commit 5dd55aa (empty `build/`), `make
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8` (2026-12-26, 00:11 to 01:05) built release 1.1's
database from its frozen files, applied the ECO, built the views and ran the ECO configuration's whole
sign-off run (**SIGNOFF PASS, 30 checks passed**; `record` not applicable, as it wrote the ECO's rows of
`runs/signoff.csv`) and the project's own checks on the ECO'd layout, all passing. `signoff run
signoff/revelry_sce_eco.toml -j 10 --release` on that build, with the new record (commit 55d9628), ended
**SIGNOFF PASS, 31 checks passed**, `record` 22 of 22 figures within bounds (`runs/eco_1_2.rst`). Later
commits change documents and records only. One project item stays in `signoff/pending`: release 1.1's
global-route overflow. The memories have typical-only views, so their timing is an estimate with a 10%
derate. Release 1.1 stays buildable and runnable from this commit (`make signoff-1.1`).

Every figure below is from that build (ECO'd layout of commit 5dd55aa: release 1.1's layout rebuilt
from its frozen files, and the ECO on it); "sign-off" means the release run of the ECO configuration, "make
signoff" the project's own checks in the clean-checkout run. The release 1.1 column repeats that release's
own figures (commit caaf88b, `runs/final_signoff.rst`).

| target | specification | release 1.2 (measured) | release 1.1 | run | state |
|---|---|---|---|---|---|
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | same | sign-off | met |
| setup, func (5% OCV, 40 ps) | >= 0 | +88.2 ps SS (register to register), +289.9 TT, +390.9 FF; outputs +103.1 SS | +88.2 SS, +290.3 TT, +391.0 FF; outputs +103.1 | sign-off | met |
| hold, func (10 ps) | >= 0 | +28.7 ps SS, +16.8 TT, +9.6 FF | +28.6, +16.8, +9.6 | sign-off | met |
| setup / hold, shift | >= 0 | +4810.1 / +28.7 ps SS, +4870.4 / +9.6 FF | +4810.1 / +28.6 SS, +4870.4 / +9.6 FF | sign-off | met |
| worst path through the change | >= 0 | setup +404.4 ps func SS (`since_transfer[0]` through the compare and the issue enable to `next_line[4][4]`); hold +33.2 ps func FF (`core_error_page[7]` through the read-back to `s_axi_rdata[7]`) | - | `make eco-path-report` on the release build | met |
| clock insertion, core_clk | <= 350 ps at every corner | 273.2-338.8 ps SS, 205.6-258.4 TT, 167.5-214.9 FF | 273.2-338.8 SS, 205.6-258.4 TT, 167.5-214.9 FF | `make eco-clock-report` in make signoff | met |
| clock insertion, cfg_clk | <= 420 ps | 302.8-307.2 ps SS, 226.2-230.5 TT, 181.0-186.2 FF | 302.5-306.9 SS, 226.0-230.3 TT, 180.8-186.0 FF | same | met |
| clock skew | <= 80 ps | core_clk 65.7 ps SS (memories clocked 20 ps ahead on purpose), 52.8 TT, 47.5 FF; cfg_clk 4.4 SS, 4.3 TT, 5.3 FF | 65.7 SS, 52.8 TT, 47.5 FF; cfg_clk 4.4, 4.3, 5.2 | same | met |
| clock-pin slew | <= 60 ps at TT | 32.2 ps | 32.2 | sign-off | met |
| `cfg_clk` early at the pins | 20 ps (integration notes) | cfg_clk-to-core_clk crossings keep 42.0 ps of hold at FF | 42.1 | `make eco-views` | met |
| SLVT share | <= 25% of cells | 1.5% | 1.5% | `make eco-check-final` in make signoff | met |
| static IR drop, fed at the bumps | <= 3% per rail | 1.99% VDD (13.9 mV), 2.42% VSS (16.9 mV) | 1.99% / 2.42% | sign-off | met |
| size of the change | the ECO's estimate, 90 cells, with a third over it | 85 added (70 hand-written, 15 repair buffers), 0 removed, 0 resized, 0 moved; 159 nets rerouted | - | sign-off (`frozen`, goals) | met |
| cells | about 61,000 synthesized, 69,000 placed | 61,028 synthesized from the patched RTL, 73,982 final (4,783 hold buffers) | 61,076 / 73,897 (4,772) | sign-off, `make eco-hold-report` | as planned |
| frozen | ports, pins, pin order, outline, placement, clock tree | 0 changes; 13 new clock sinks, excepted | - | sign-off | met |
| copy lines at N = 3 | 120 to 125 per 1,000 cycles from a transfer | 125 (interval run) | - | sign-off (goal) | met |
| release 1.1 bench figures at N = 0 | unchanged | host 80, update 99, forward latency 6, copy 49, same-line updates 60 | same | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1, no 256x128 instance in the synthesized or the final netlist | same | `scripts/check_memory_release.sh` in make signoff | met |
| DRC | no class beyond a stock block's | none beyond stock rules | same | sign-off | met |
| LVS, routing | clean | LVS 7 of 7; 0 router markers, opens or shorts | same | sign-off | met |
| global-route overflow | none over the adjusted capacity | release 1.1's global route, 7 tracks, all with free tracks; the ECO routes incrementally | 7 | flow of commit caaf88b | **open** (pending) |
| gate-level simulation | every run, both netlists | 24 of 24 (12 runs, the patched synthesis and the final netlist, three random starts and all ones) | 24 of 24 | sign-off | met |
| equivalence | final = synthesized = RTL | equiv 6 of 6 (final against the patched synthesis), rtl 6 of 6 (against the patched RTL): every register proved | every register proved | sign-off | met |
| coverage | >= 90% lines and branches | 99.1% / 98.6% on the patched RTL | 99.1% / 98.6% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 (one drawn on a changed line, `sce_copy_seq.sv:404`, caught); the new logic's own mutants, made by hand: 29 caught, 4 argued unobservable (`runs/eco_1_2.rst`) | 29 of 30, 15 of 20 | sign-off | met |
| power | reported | 62.9 mW at TT in the workload | 62.9 | sign-off | - |
| scan flush | every chain on the final netlist | 16 of 16 chains pass on both shift clocks (9 core_clk chains of 936 flops, 6 of 935, chain 15 of 131); the cut-chain copy fails on its chain alone | 16 of 16 | `make eco-scan-flush` in make signoff | met |
| hand-off views | LEF and models match the layout | LEF passes; models at most 0.2 ps optimistic at SS, TT and FF | same | `make eco-check-views` in make signoff | met |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants) on release 1.1 and on the patched copy of release 1.2, the flow through
placement with its own checks (memory release, unconstrained endpoints, unmatched constraints, macros,
supplies, floorplan and scan rules), the equivalence proof of the placed netlist against the RTL, and the early
sign-off run on the placed layout.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator |
| `make four-state` | the four-state check: no valid or ready output unknown after reset |
| `make model` | the three Murphi models with rumur (outside CI; installs rumur from Debian if missing) |
| `make flow` | synthesis, floorplan, scan, placement, clock tree, timing reports and picture |
| `make global-route` | the global route with repair, and its overflow against the adjusted capacity |
| `make gds` | detailed routing, fillers, the ECO stage, final DEF, netlist, SPEF and GDS under `build/flow/final` |
| `make route-timing` | timing of the finished and the ECO'd layout in each mode at SS and FF |
| `make route-clock-report` | clock insertion and skew of the final layout at SS, TT and FF, one session a corner |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode) under `build/views` |
| `make check-views` | the LEF against the final DEF, and each Liberty model against the block's own timing |
| `make scan-flush` | shift through every scan chain of the final netlist on both shift clocks; `scan-flush-broken` shows it failing on a cut chain |
| `make check-final` | the final layout against the floorplan's rules, and the SLVT share |
| `make hold-report` | hold buffers by endpoint class after the tree and on the final layout |
| `make ir-map` | the flow's own static IR analysis of the grid, fed at the bumps (IR_STAGE=4_place, 5_cts or final; IR_POWER names a sign-off run's instance power) |
| `make grid-picture` | a picture of the M8 and M9 power grid over the northwest bank |
| `make unit-picture` | the picture above, and where each unit and count bank lies |
| `make spare-table` | the spare cell table `doc/spare_table.csv` from the placed layout (`SPARE_LAYOUT` names another) |
| `make check-spares` | the final layout (or `CHECK_SPARES_DEF`) against the spare table: spares present, unmoved, unresized, tied, on ungated clock leaves and in their clock's chains; `check-spares-faults` shows it failing on a cut spare input |
| `make spare-report` | each unit's farthest cell from a spare group, and a picture of the groups |
| `make eco-src`, `make eco-synth` | release 1.2: the patched copy of the RTL and bench under `build/eco/src`, and its synthesis (sign-off's `files.synth`) |
| `make eco` | release 1.2: the copy interval ECO (`eco/copy_interval.tcl`) on release 1.1's final database; the ECO'd database, DEF, netlist, SPEF and GDS under `build/eco` |
| `make eco-timing`, `eco-clock-report`, `eco-hold-report`, `eco-check-final`, `eco-scan-flush`, `eco-four-state` | release 1.1's reports and checks above, on the ECO'd layout and the patched design |
| `make eco-path-report` | the worst setup and hold path through the change's gates, in each mode at SS and FF |
| `make eco-views`, `eco-check-views`, `update-eco-views` | the hand-off views of release 1.2 under `build/eco/views`, their checks, and the copy committed under `views/1.2/` |
| `make eco-picture` | the picture above: the cells that the ECO added |
| `make signoff` | release 1.2: release 1.1's flow from the committed files, the ECO, the views, a whole `signoff run` of `signoff/revelry_sce_eco.toml`, and the project's own checks on the ECO'd layout |
| `make signoff-1.1` | release 1.1: its flow, views, a whole `signoff run` of `signoff/revelry_sce.toml`, and its own checks |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce_eco.toml` for
release 1.2 and `signoff/revelry_sce.toml` for release 1.1, both with the locked limits in
`signoff/revelry_sce.limits.toml` and the shared settings in `signoff/revelry_sce.common.toml`); only its
SIGNOFF PASS signs the block off. Synthesis,
place and route, simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives
their versions and the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan
flush, KLayout merges the GDS and rumur checks the models.
