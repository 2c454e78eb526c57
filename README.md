# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 850 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.6** (release notes in `doc/release_notes.rst`; earlier releases and their commits under
Earlier releases, below). Release 1.6 is the next speed grade of release 1.5's block: `core_clk` at 850 MHz
(1.176 ns), the 1:4 clock of a DDR5-6800 controller, and `cfg_clk` at 425 MHz (2.352 ns); scan shift stays at
100 MHz. Function, ports and pins, memories, modes, the outline, the grid rules and the port budgets in ps are
release 1.5's, and the bench is release 1.5's, locked. What changed (`doc/specification.rst`, Timing, power, Vt
and area at 850 MHz (release 1.6)): the locked limits (the periods and the copy-table memory's IR power);
`cfg_rst_n` bound by one `cfg_clk` period, since it is released on `cfg_clk` and gates only `cfg_clk`
outputs; the scan ports' budget at 470 ps; the stock setup repair on global routes, after which the recovery
stage takes SLVT cells back to LVT; one RTL change, in the remap table, where the late `remap_ack_map` now
selects between two counts after the sum instead of entering it (same value every cycle, proved); the last
stage's margins set from the measured gap between the flow's timing and sign-off's; the grade's targets (SLVT
at most 25%, leakage at most 3.05 mW, power at most 67.5 mW, cell area at most 12,000 um2); a project check
of the reset assertion through the synchronizers' gate flops, which sign-off's timer leaves out; and the
hand-off views at the grade. No macro or pin moved. The run record is `runs/release_1_6.rst`.

![The final layout](runs/layout_routed.png)

The final layout of release 1.6 (`make route-picture`, drawn from a working build whose final DEF equals the
release build's byte for byte, `runs/release_1_6.rst`), north up, with the memories, the routed wires and
the pins on the edges; the IR maps of that layout are `runs/ir_map_1_6_VDD.png` and `runs/ir_map_1_6_VSS.png`.

## Targets and results

Release 1.6 is **signed off: SIGNOFF PASS** (`signoff/revelry_sce.toml`). From a clean clone of the release
commit f9595b3 beside the lock (empty `build/`, empty `HOME`), `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8` (2026-12-26 23:07 to 2026-12-27 00:37, 90 minutes beside other runs) built every stage from the committed
files, the routed stages' timing and the views, ran the whole sign-off run (**SIGNOFF PASS, 29 checks
passed**, `lock` 3 of 3, `rebuilt` 6 of 6, `goals` 23 of 23; `record` not applicable, as it wrote
`runs/signoff.csv`) and every project check (`make own-checks`): all passed, make exit 0. `signoff run
signoff/revelry_sce.toml -j 8 --release` on that build, from a clone of the record commit d6de22a: **SIGNOFF PASS, 30 checks passed**, `lock` 3 of 3 and `record` 23 of 23 items passed (00:40 to 01:46, 66 minutes, beside CI). CI
(`.ci/run`, empty `HOME`, clean clone of f9595b3): ended with status 0 in 49 minutes (00:20 to 01:09, beside the release runs). Commits after f9595b3 change documents and records
only (`runs/`, `README.md`, `doc/`) and add a project row to `signoff/pending`, which no sign-off check
judges; no flow stage reads any of them.
Two project items stay pending (`signoff/pending`): the global route 3 tracks over, and the locked bench's
gap at the remap table; a third row says what sign-off's timer leaves out at the reset ports (a `tool:` row;
`make check-reset-assertion` stands in). The memories have typical-only views, so their timing and power are
estimates with a 10% derate.

Every figure below is from the release build of commit f9595b3 ("sign-off": its sign-off run; "make signoff":
the project's own checks in the same clean-clone run; "flow": the flow's reports of the final layout). The
release 1.5 column is that release's (commit 19c990a, `runs/release_1_5.rst`), at 800 MHz.

| target | specification | release 1.6 (measured) | release 1.5 (800 MHz) | run | state |
|---|---|---|---|---|---|
| core_clk / cfg_clk | 850 MHz / 425 MHz | periods 1.176 / 2.352 ns in `func`, 10 ns in `shift` | 1.25 / 2.5 ns | sign-off | met |
| RTL | changed only at a cone that cannot reach the aim otherwise | one change, `rtl/sce_remap_table.sv` (73d9a10), proved equal to 1.5's cycle by cycle (`make remap-equivalence`); bench figures unchanged | 1.4's ECO folded in | the record | met |
| setup, func (5% OCV, 40 ps) | >= the aim, 86 ps at SS (goal `setup_slack_ns`) | +97.7 ps SS (registers; outputs +131.9), +247.6 TT (+257.4), +316.1 FF (+328.5) | +95.3 (+89.6), +276.3 (+130.0), +370.9 (+151.3) | sign-off | met |
| hold, func (10 ps) | >= 0 | +15.2 ps SS, +11.3 TT, +3.6 FF | +16.5, +9.1, +2.5 | sign-off | met |
| setup / hold, shift | >= 0 | +4642.2 / +15.2 ps SS, +4791.1 / +3.6 FF | +4799.3 / +16.5, +4860.9 / +2.5 | sign-off | met |
| reset assertion through the gate flops | the bound (1176 / 2352 ps) with the aim to spare | `core_rst_n` to `host_req_ready` +161.1 ps, `upd_req_ready` +275.4; `cfg_rst_n` to the readies +956.8 to +960.8 (SS) | not measured | `make check-reset-assertion` | met |
| SLVT share | <= 25% of cells | 2.49% | 1.9% (target 5%) | `make check-slvt` | met |
| leakage at TT | <= 3.05 mW, memories 2.71 | 2.8226 mW (flow; standard cells 0.116); sign-off 2.83 | 2.8165; 2.83 (target 2.87) | `make check-leakage`, sign-off | met |
| power at TT, workload | <= 67.5 mW (goal `power_mw`) | 66.54 mW | 62.74 (target 63.0) | sign-off | met |
| cell area | <= 12,000 um2 (goal `cell_area_um2`) | 11,333 um2 | 11,277 | sign-off | met |
| hold buffers | <= 3,500 final | 2,256 (scan 464, memory 154, other 1,638); 1,611 after the tree | 1,843 (300, 67, 1,476); 1,464 | `make check-hold-buffers`, `make hold-report` | met |
| `cfg_clk` 20 ps early or late at the pins | crossings' hold at FF >= 20 ps | core to cfg 27.9 ps, cfg to core 40.8 ps | 29.5 / 30.2 | `make check-crossings` | met |
| clock insertion, core_clk | <= 350 ps at every corner | 274.9-331.6 ps SS, 210.3-253.2 TT, 170.7-210.4 FF | 267.4-334.4, 202.7-254.6, 166.2-210.2 | `make route-clock-report` | met |
| clock insertion, cfg_clk | <= 420 ps | 282.6-287.7 ps SS, 210.1-213.7 TT, 167.6-170.7 FF | 276.5-285.2, 207.1-212.7, 165.6-170.3 | same | met |
| clock skew | <= 80 ps | core_clk 56.7 ps SS, 42.9 TT, 39.7 FF; cfg_clk 5.1, 3.6, 3.1 | 67.1, 51.9, 44.0; 8.8, 5.6, 4.7 | same | met |
| port registers' clock | within 5% of the period of the mean (58.8 ps) | 16.8 ps on core_clk, 1.6 ps on cfg_clk (SS) | within 62.5 ps | sign-off `clocks` | met |
| static IR drop, fed at the bumps | <= 3% per rail; about 2.05% / 2.38% expected | 2.08% VDD (14.6 mV, north edge at x 67.9 um), 2.22% VSS (15.5 mV); VDD 0.03 points over the expectation, its cause in the record | 1.91% / 2.21% | sign-off `ir` | met (VDD over the expectation, named) |
| global-route overflow | none over the adjusted capacity | 3 tracks after the recovery stage (4 after the repair on global routes); three attempts; detailed route 0 violations | 0 | `make global-route`, `make recover` | pending |
| cells | about 61,000 synthesized | 60,987 synthesized, 72,628 final with 1,260 spares in 70 groups; utilization 55.6% | 60,843 / 72,644 | sign-off, `make check-final` | as planned |
| bench goals | unchanged; exempt wait <= 941 cycles | interval 125, host 80, update 99, forward latency 6, copy 49, same-line 60; exempt wait 744 | same | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1 in both netlists | same | `scripts/check_memory_release.sh` | met |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | same | sign-off | met |
| gate-level simulation, equivalence | every run; final = synthesized = RTL | gatesim 24 of 24; equiv 6 of 6, rtl 6 of 6 | same | sign-off | met |
| coverage, mutants | >= 90% lines and branches; 26 of 30, 14 of 20 | 99.1% / 98.7%; sign-off's 30 of 30 and 15 of 20; hand-made on the changed lines: 3 of 10 killed, 2 survivors a bench gap (pending), 5 argued unobservable (`runs/rtl_1_6_mutants.rst`) | 99.1% / 98.7%; 30 of 30, 15 of 20 | sign-off, `make remap-mutants` | met; bench gap pending |
| scan flush | every chain of the final netlist | 16 of 16; the cut-chain copy fails on its chain alone | same | `make scan-flush` | met |
| hand-off views | at the grade; LEF and models match the layout | rebuilt at 1.176 ns; LEF unchanged (835 pins); models at most 0.3 ps optimistic | 1.5's | `make check-views`, `make check-pins`, `make check-model-period` | met |
| spares | release 1.5's groups, mix and rules, whole | 70 groups, 1,260 cells, table renewed; check passes, fault cases fail | same | `make check-spares` | met |

Closed in release 1.6: the speed grade at the 86 ps aim with SLVT at 2.49%, the reset bounds (G1), the scan
budget (G3), the grade's targets, the last stage's margins set from a measured gap, the placement stage's
comment on hold (it now says that the stage's setup repair pads 97 hold buffers, which neither option tried
stops), release 1.4's rows left in `runs/signoff.csv`, and the review rows G1 to G5 and R1 to R6
(`doc/design_review.rst`). Open, with their reasons (`runs/release_1_6.rst`, `signoff/pending`):

- the global route ends 3 tracks over the adjusted capacity at single gcells (the bank row channel at
  x 102.0 um and the copy-table channel's VSS stack column at x 239.4 um); three attempts moved it or made it
  worse; detailed routing is clean;
- sign-off's timer leaves the clear-to-output arcs out, so it checks the reset ports' bound on the test bypass
  only (`tool:` row); `make check-reset-assertion` stands in, and the hand-off models' reset arcs are the
  bypass's, about 80 ps short of the assertion through the gate flops (integration notes, Resets);
- the locked bench never fills the remap table after an acknowledge of another map in an allocation's cycle,
  so two hand-made mutants of the changed lines survive (pending row);
- on the release layout the flow read FF hold up to 8.0 ps more than sign-off at one end held at +14.0 ps
  (margin 7 ps); sign-off's worst FF hold is +3.6 ps;
- VDD's IR drop, 2.08%, is 0.03 points over the expectation of 2.05% (the worst point moved to the north
  edge; its rise was not traced past the rails that feed it);
- release 1.5's open items stand: the aim prices each spare stage at release 1.4's loads (R4 of 1.5), no flow
  stage fails on setup under the aim (the goal holds it), the recovery does not read maximum capacitance,
  and the leaf clusters' skew was not reworked.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the recovery checks'
fault cases, the remap table's equivalence proof against release 1.5, the flow through placement with its own checks (memory release, the router's check of the power grid alone, unconstrained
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
| `make check-slvt`, `make check-leakage`, `make check-hold-buffers` | the grade's targets on the final layout: SLVT at most 25% of cells, leakage at TT at most 3.05 mW, at most 3,500 hold buffers (`make check-recovery` runs all three); `make check-recovery-faults` shows each failing on a report over its bar (`tests/cases/recovery_over_1_6_*.txt`, release 1.4's hold-buffer count) |
| `make check-reset-assertion` | each reset port's assertion through its synchronizer's gate flop to every ready output of its domain on the final layout at SS, with the clear-to-output arcs on (openroad; sign-off's timer leaves them out), held to the setup aim over the bound; `check-reset-assertion-faults` shows it failing at a 400 ps aim |
| `make signoff-gap` | the gap between the flow's extraction and sign-off's, end by end, for setup at SS and hold at FF (`SIGNOFF_GAP_RUN` names the sign-off run), from which the last stage's margins are set |
| `make remap-equivalence` | the remap table proved equal to release 1.5's (19c990a) cycle by cycle with Yosys, and the same proof failing on a copy with one line changed |
| `make remap-mutants` | the 10 hand-made mutants of the remap table's changed lines against the bench, `+test=break` first (`tests/cases/remap_ahead_mutants.txt`) |
| `make spare-table` | the spare cell table `doc/spare_table.csv` from the placed layout |
| `make check-spares` | the final layout and database against the spare table and mix; `check-spares-faults` shows it failing on a cut spare input and on a spare flop behind a clock gate |
| `make spare-report` | each unit's farthest cell from a spare group, and a picture of the groups |
| `make ir-map` | the flow's own static IR analysis of the grid, fed at the bumps (IR_STAGE=4_place, 5_cts or final; IR_POWER names a sign-off run's instance power) |
| `make route-picture`, `make grid-picture`, `make unit-picture` | pictures of the final layout, of the M8 and M9 grid over the northwest bank, and of the cells by unit |
| `make signoff` | release 1.6: the flow from the committed files to the final GDS, the routed stages' timing, the hand-off views, a whole `signoff run` of `signoff/revelry_sce.toml`, and the project's own checks (`make own-checks`: clock report, views, pins, crossings, model period, memory release, scan flush, four-state, final layout, hold buffers, the recovery targets and their fault cases, spares, grid DRC, floorplan faults, the reset assertion and its fault run, the gap to sign-off) |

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
