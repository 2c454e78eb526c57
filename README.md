# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.5** (release notes in `doc/release_notes.rst`; earlier releases and their commits under
Earlier releases, below). Release 1.5 is the next all-layer build after the metal-only release 1.4: the urgent
exempt change (`CONTROL[2]`, `doc/interface.rst`, Urgent exempt) is folded into `rtl/` and `tb/`, equal line
for line to release 1.4's patched copy, and the power and area that release 1.3 spent are taken back at their
causes (`doc/specification.rst`, Setup aim and recovery (release 1.5)): a setup aim measured from release
1.4's spare-cell change (86 ps at SS, in place of an unmeasured 100 ps), setup repair that changes only the
cells of failing paths, a recovery stage that takes SLVT cells back to LVT and cells one size down wherever
the aim holds, and hold repair that pads only the ends under its margin, with no margin on estimated wires.
The count-bank memories' halos are narrowed past the M9 strap inside them, so that the rails beside them keep
that strap (Power grid). Function, ports and pins, memories, clocks, modes, the outline, the grid rules and
the locked limits are release 1.4's; the bench is release 1.4's, held by sign-off's lock. The run record is
`runs/release_1_5.rst`.

![The final layout](runs/layout_routed.png)

The final layout of release 1.5 (`make route-picture`, drawn from a working build whose final DEF equals the
release build's byte for byte, `runs/release_1_5.rst`), north up, with the memories, the routed wires and
the pins on the edges; the IR maps of the release build are `runs/ir_map_1_5_VDD.png` and
`runs/ir_map_1_5_VSS.png`.

## Targets and results

Release 1.5 is **signed off: SIGNOFF PASS** (`signoff/revelry_sce.toml`). From a clean clone of the release
commit 19c990a beside the lock (empty `build/`), `make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8
ROUTE_THREADS=8` (2026-12-26, 17:36 to 18:42) built every stage from the committed files, the routed stages'
timing, the views, ran the whole sign-off run (**SIGNOFF PASS, 29 checks passed**, `lock` 3 of 3, `goals` 23 of
23; `record` not applicable, as it wrote `runs/signoff.csv`) and every project check (`make own-checks`), all
passing. `signoff run signoff/revelry_sce.toml -j 10 --release` on that build, from a clone of the record commit 4de2e60 (18:42 to 19:22): **SIGNOFF PASS, 30 checks passed**, `lock` 3 of 3 and `record` 23 of 23 items passed (`runs/release_1_5.rst`). Commits after 19c990a change documents, records, the test lists of the hand-made
mutants and `make sim`'s run list, none of which a flow stage or the sign-off run reads. No project item is
pending: the global route fits. The memories have typical-only views, so their timing and power are estimates
with a 10% derate.

Every figure below is from the release build of commit 19c990a ("sign-off": its sign-off runs; "make
signoff": the project's own checks in the same clean-clone run; "flow": the flow's reports of the final
layout). The release 1.4 column is that release's (commit 4122d08, `runs/release_1_4.rst`), release 1.2's
where a target names it (commit 5dd55aa). The run record is `runs/release_1_5.rst`.

| target | specification | release 1.5 (measured) | release 1.4 | release 1.2 | run | state |
|---|---|---|---|---|---|---|
| RTL | the released ECO folded in | `rtl/` and `tb/` equal release 1.4's patched copy (empty `diff -r`); `tb/` equals the locked bench | patch on 1.3's RTL | - | sign-off `lock`; the record | met |
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | same | same | sign-off | met |
| setup aim | two spare stages and 4 x 25 um of wire at release 1.4's measured delays | 86 ps (2 x 38.1 + 100 x 0.0948 = 85.7) | 100 ps, not measured | 0 | specification | met |
| setup, func (5% OCV, 40 ps) | >= the aim, 86 ps (goal `setup_slack_ns`) | +89.6 ps SS (outputs; registers +95.3), +130.0 TT (+276.3), +151.3 FF (+370.9) | +115.4 SS (+123.9), +147.8 TT (+298.9), +165.3 FF (+392.1) | +103.1 (+88.2) SS | sign-off | met |
| hold, func (10 ps) | >= 0 | +16.5 ps SS, +9.1 TT, +2.5 FF | +27.5, +16.0, +9.5 | +28.7, +16.8, +9.6 | sign-off | met |
| setup / hold, shift | >= 0 | +4799.3 / +16.5 ps SS, +4860.9 / +2.5 FF | +4821.7 / +27.5, +4872.5 / +9.5 | - | sign-off | met |
| SLVT share | <= 5% of cells | 1.9% (1,403 cells) | 14.6% | 1.5% | `make check-slvt` | met |
| leakage at TT | <= 2.87 mW, memories 2.71 | 2.8165 mW (flow; standard cells 0.110); sign-off 2.83 | 2.918 (flow), 2.95 (sign-off) | 2.83 | `make check-leakage`, sign-off | met |
| power at TT, workload | <= 63.0 mW (goal `power_mw`) | 62.74 mW | 63.17 | 62.92 | sign-off | met |
| cell area | < 11,600.7 um2 (goal `cell_area_um2`) | 11,277 um2 | 11,600.7 | - | sign-off | met |
| hold buffers | <= 3,500 final | 1,843 (scan 300, memory 67, other 1,476); 1,464 after the tree | 4,698 (1,495, 74, 3,129); 3,258 after the tree | 4,783 | `make check-hold-buffers`, `make hold-report` | met |
| `cfg_clk` 20 ps early or late at the pins | crossings' hold at FF >= 20 ps | core to cfg 29.5 ps, cfg to core 30.2 ps | 45.5 / 30.4 | 22.7 / 42.0 | `make check-crossings` | met |
| clock insertion, core_clk | <= 350 ps at every corner | 267.4-334.4 ps SS, 202.7-254.6 TT, 166.2-210.2 FF | 275.7-338.8, 206.4-257.8, 166.9-213.0 | - | `make route-clock-report` | met |
| clock insertion, cfg_clk | <= 420 ps | 276.5-285.2 ps SS, 207.1-212.7 TT, 165.6-170.3 FF | 304.7-308.3, 228.4-231.4, 183.1-186.3 | - | same | met |
| clock skew | <= 80 ps | core_clk 67.1 ps SS, 51.9 TT, 44.0 FF; cfg_clk 8.8, 5.6, 4.7 | 63.1, 51.4, 46.1; 3.6, 3.0, 3.2 | - | same | met |
| static IR drop, fed at the bumps | <= 3% per rail; release 1.5: no worse than 1.2's 1.99% / 2.42% | 1.91% VDD (13.4 mV, at a copy-table memory), 2.21% VSS (15.4 mV, at the north edge, x 162.8 um) | 2.02% / 2.46% | 1.99% / 2.42% | sign-off `ir` | met |
| global-route overflow | none over the adjusted capacity | 0 tracks (repair on global routes and the recovery stage's incremental route); detailed route 0 violations | 3 (pending) | 7 | `make global-route`, `make recover` | met |
| cells | about 61,000 synthesized | 60,843 synthesized, 72,644 final with 1,260 spares in 70 groups; utilization 55.5% | 60,843 / 75,521, 1,224 spares in 68 groups | 61,028 / 73,982 | sign-off, `make check-final` | as planned |
| bench goals | unchanged; exempt wait <= 941 cycles | interval 125, host 80, update 99, forward latency 6, copy 49, same-line 60; exempt wait 744 | same | same (no exempt) | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1 in both netlists | same | same | `scripts/check_memory_release.sh` | met |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | same | same | sign-off | met |
| gate-level simulation, equivalence | every run; final = synthesized = RTL | gatesim 24 of 24; equiv 6 of 6, rtl 6 of 6 | same | - | sign-off | met |
| coverage, mutants | >= 90% lines and branches; 26 of 30, 14 of 20 | 99.1% / 98.7%; sign-off's 30 of 30 and 15 of 20; hand-made: urgent exempt 19 of 22 killed, copy interval 30 of 34 (`runs/rtl_1_5_mutants.rst`, `runs/rtl_1_5_interval_mutants.rst`) | 99.1% / 98.7%; 30 of 30, 15 of 20 | - | sign-off, `make exempt-mutants`, `make interval-mutants` | met |
| scan flush | every chain of the final netlist | 16 of 16; the cut-chain copy fails on its chain alone | same | - | `make scan-flush` | met |
| hand-off views | LEF and models match the layout | LEF passes (835 signal pins unchanged; supply shapes changed at the narrowed halos); models at most 0.3 ps optimistic | LEF equal to 1.3's | - | `make check-views`, `make check-pins` | met |
| spares | release 1.3's groups, mix and rules, whole | 70 groups, 1,260 cells, table renewed; check passes, fault cases fail | 1,224, 18 used | - | `make check-spares` | met |

Closed in release 1.5: the RTL patch (folded), the global route's pending row (0 tracks), the IR figure
above release 1.2's, the SLVT share and leakage that a flat 100 ps aim cost, and the hold buffers at 10 ps on
estimated wires. Open, with their reasons (`runs/release_1_5.rst`, `doc/design_review.rst` R1 to R9,
`doc/specification.rst` Known limitations):

- the setup aim prices each spare stage at the load that release 1.4's stages drove; at a full 25 um of load
  it would be about 105 to 115 ps (R4);
- no flow stage fails when setup ends under the aim; the sign-off goal on `setup_slack_ns` holds it (R1), and
  the recovery's slew check does not read maximum capacitance (R3);
- hold on estimated wires aims at 0 ps, so the last stage adds about 240 hold buffers to the routed layout
  (R7); the clock skew between leaf clusters was measured (`make hold-skew-report`) and not changed;
- the bench is release 1.4's, locked for this release, with its listed weaknesses (the exempt window judged
  from the ports as a superset; `window_urgent_valid` killed only by a check that did not run).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the recovery checks'
fault cases, the flow through
placement with its own checks (memory release, the router's check of the power grid alone, unconstrained
endpoints, unmatched constraints, macros, supplies, floorplan and scan rules), the equivalence proof of the
placed netlist against the RTL, and the early sign-off run on the placed layout.

| target | what it does |
|---|---|
| `make sim` | every run of `design.json`'s bench in Verilator, in its order (`SIM_RUNS` names others) |
| `make four-state` | the four-state check: no valid or ready output unknown after reset |
| `make interval-mutants` | the 34 hand-made mutants of the copy interval logic on `rtl/` against the bench, `+test=interval` first (`tests/cases/interval_mutants.txt`: release 1.3's 33 and one added in release 1.5) |
| `make exempt-mutants` | the 22 hand-made mutants of the urgent exempt change (`CONTROL[2]`) on `rtl/` against the bench, `+test=exempt` first (`tests/cases/exempt_mutants.txt`) |
| `make model` | the three Murphi models with rumur (outside CI; installs rumur from Debian if missing) |
| `make flow` | synthesis, floorplan (pins from `flow/pins.csv`, grid), scan, placement with the spare cells, clock tree, timing reports and picture |
| `make global-route` | the global route with repair, and its overflow against the adjusted capacity |
| `make recover` | the leakage and area recovery stage (`flow/recover.tcl`): SLVT to LVT and one size down where the setup aim holds, its changed cells routed incrementally, and the overflow against the adjusted capacity; every cell tried in `build/flow/reports/6_2_recover_cells.csv` |
| `make gds` | detailed routing, fillers, the ECO stage, final DEF, netlist, SPEF and GDS under `build/flow/final` |
| `make route-timing` | timing of the finished and the ECO'd layout in each mode at SS and FF |
| `make route-clock-report` | clock insertion and skew of the final layout at SS, TT and FF, one session a corner |
| `make views` | the hand-off views (GDS, LEF, Liberty at SS, TT, FF, netlist, SPEF, SDC per mode) under `build/views`; `make update-views` copies them to `views/` |
| `make check-views` | the LEF against the final DEF, and each Liberty model against the block's own timing |
| `make check-model-period` | the model step (`flow/handoff_model.tcl`) on a small case whose full adder's carry-to-sum arc sets the least period (`tests/cases/model_period`): each corner's `minimum_period` against the timer's least period with those arcs, and three damaged copies failing |
| `make check-pins`, `make pin-table` | the built LEF's pins against `flow/pins.csv`; the table written from a LEF |
| `make check-crossings` | each crossing's hold at FF in the views at least 20 ps; `check-crossings-faults` shows it failing on damaged copies |
| `make scan-flush` | shift through every scan chain of the final netlist on both shift clocks; `scan-flush-broken` shows it failing on a cut chain |
| `make check-final` | the final layout against the floorplan's rules (stacks, memory pins, memory keep-outs with the narrowed halos, chains) |
| `make check-floorplan-faults` | the floorplan check failing on a stack without its V6 and on a memory pin without its stacks |
| `make check-grid-drc` | the router's check of the power grid alone, on the floorplan, and on a copy with faults drawn |
| `make hold-report` | hold buffers by endpoint class after the tree and on the final layout |
| `make hold-skew-report` | for every end that hold buffers pad, the clock skew and data delay of its worst hold path at FF (`REPORT_STAGE`, default the final layout); `hold-skew-faults` shows it failing where there is nothing to read |
| `make leakage-report` | leakage of the final layout at TT by group and Vt (`scripts/leakage_report.tcl`) |
| `make check-slvt`, `make check-leakage`, `make check-hold-buffers` | the recovery targets on the final layout: SLVT at most 5% of cells, leakage at TT at most 2.87 mW, at most 3,500 hold buffers (`make check-recovery` runs all three); `make check-recovery-faults` shows each failing on release 1.4's figures |
| `make spare-table` | the spare cell table `doc/spare_table.csv` from the placed layout |
| `make check-spares` | the final layout and database against the spare table and mix; `check-spares-faults` shows it failing on a cut spare input and on a spare flop behind a clock gate |
| `make spare-report` | each unit's farthest cell from a spare group, and a picture of the groups |
| `make ir-map` | the flow's own static IR analysis of the grid, fed at the bumps (IR_STAGE=4_place, 5_cts or final; IR_POWER names a sign-off run's instance power) |
| `make route-picture`, `make grid-picture`, `make unit-picture` | pictures of the final layout, of the M8 and M9 grid over the northwest bank, and of the cells by unit |
| `make signoff` | release 1.5: the flow from the committed files to the final GDS, the routed stages' timing, the hand-off views, a whole `signoff run` of `signoff/revelry_sce.toml`, and the project's own checks (`make own-checks`: clock report, views, pins, crossings, model period, memory release, scan flush, four-state, final layout, hold buffers, the recovery targets and their fault cases, spares, grid DRC, floorplan faults) |

Earlier releases are built from their release commits (Earlier releases, below).

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes. The flow repeats exactly at a pinned thread count:
release 1.5's clean-clone build (8 and 8 threads) wrote the same final DEF and netlist, byte for byte, as the
working build that was read before the release commit (`runs/release_1_5.rst`).

## Earlier releases

Each earlier release is rebuilt and signed off from its own release commit, by that commit's `make signoff`:

| release | commit | command | what it builds |
|---|---|---|---|
| 1.1 | caaf88b | `git checkout caaf88b && make signoff` | release 1.1's layout |
| 1.2 | 5dd55aa | `git checkout 5dd55aa && make signoff` | release 1.1's layout with the copy interval ECO on it |
| 1.3 | 855dbd5 | `git checkout 855dbd5 && make signoff` | release 1.3's layout (its own `make signoff`) |
| 1.4 | 4122d08 | `git checkout 4122d08 && make signoff` | release 1.3's layout with the urgent exempt ECO on it (the ECO stage, `eco/urgent_exempt.patch` applied by `make eco-src`, `signoff/revelry_sce_eco.toml`) |
| 1.5 | 19c990a | `git checkout 19c990a && make signoff` | release 1.5's layout, the 800 MHz part (core_clk 1.25 ns, cfg_clk 2.5 ns) |

Release 1.5 remains the 800 MHz part of the block; release 1.6 is its 850 MHz speed grade. Sign-off's lock now
holds release 1.6's limits file (the periods 1.176 and 2.352 ns and the copy-table memory's IR power of
0.25 mW over its model) and release 1.5's bench. So release 1.5's own sign-off run reads `lock` failing on the
limits file alone, since its `tb/` is the locked bench; releases 1.1 to 1.4 read it failing on the limits and
the bench files, since none of their `tb/` folders holds release 1.5's bench (release 1.4's patched bench lies
in `build/eco/src/tb`). `signoff lock` in checkouts of 19c990a and 4122d08 beside the lock read 1 of 3 and 3 of
3 locked files changed. Their records in `runs/` stand as they were made.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml` for
release 1.5, with the locked limits in `signoff/revelry_sce.limits.toml` and the settings that follow the implementation in
`signoff/revelry_sce.common.toml`); only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives their versions and
the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan flush, KLayout
merges the GDS and rumur checks the models.
