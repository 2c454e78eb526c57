# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 850 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.7** (release notes in `doc/release_notes.rst`; earlier releases and their commits under
Earlier releases, below). Release 1.7 is release 1.6's 850 MHz block (`core_clk` 1.176 ns, `cfg_clk`
2.352 ns, scan shift 10 ns) with four faults at the ports mended in the RTL, laid out anew from the RTL by
release 1.6's flow and signed off again:

- a request accepted in the cycle of its map's `remap_ack` is redirected (`rtl/sce_remap_table.sv` frees an
  acknowledged entry no earlier than the edge after the acknowledge's);
- a line held for the copy interval does not issue for a copy that its copier has left (`rtl/sce_copy_seq.sv`,
  `cand_left`);
- `copy_done`, `meta_rsp` and `remap_ack` that arrive during the reset and the sweep after a core reset are
  ignored (gated with the end of the sweeps);
- a host write whose count check misses is forwarded while updates of a page on its count line go on
  (`rtl/sce_count_bank.sv`: after an operation's miss has taken a check's fill, the check's next fill serves
  it first).

Each has a bench run that fails on release 1.6's RTL and passes on release 1.7's (`ack_cycle`, `held_line`,
`sweep_inputs`, `check_miss`, in the twelfth sign-off run); the bench figures are release 1.6's exactly.
Ports, pins, memories, modes, the outline, the grid, the constraints, the flow and the targets are release
1.6's. The run record is `runs/release_1_7.rst`.

![The final layout](runs/layout_routed.png)

The final layout of release 1.7 (`make route-picture` on the build of the clean clone of commit 1793a8b,
whose final DEF equals the release build's byte for byte, `runs/release_1_7.rst`), north up, with the
memories, the routed wires and the pins on the edges.

## Targets and results

Release 1.7 is **signed off: SIGNOFF PASS** (`signoff/revelry_sce.toml`). From a clean clone of the release
commit aa5f08d beside the lock (empty `build/`, empty `HOME`), `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8` (2026-12-27 13:37 to 16:03 (146 minutes for the whole make), beside other runs) built every stage
from the committed files, the routed stages' timing and the views, ran the whole sign-off run (**SIGNOFF PASS, 29 checks passed**, `lock` 3 of 3, `rebuilt` 6 of 6, `goals` 23 of 23; `record` not applicable, as it wrote `runs/signoff.csv`)
and the project's own checks (`make own-checks`: every one passed but `check-spares` and `check-spares-faults`, which read the committed spare table of release 1.6's placement, so make exited 2; with the table renewed from this placement (commit 6f245ef) both pass on the release build (`check-spares` PASS, 1,260 of 1,260 cells; `check-spares-faults` fails on its faults alone)). A first clean clone, of commit 1793a8b (the same
RTL, bench and flow with release 1.6's committed views), wrote the same final DEF and netlist byte for byte;
its sign-off failed `rebuilt` alone, and the views of aa5f08d come from it. `signoff run --release` was not
run for this release (a whole sign-off run took about two hours here). CI (`.ci/run`, empty `HOME`, clean
clone of 731ef4d): ended with status 0 in 99 minutes. Commits after aa5f08d change documents, records,
`signoff/pending` and `doc/spare_table.csv` (renewed from the new placement; only `make check-spares` reads
it); no flow stage reads any of them.

The pending rows (`signoff/pending`): the global route 1 track over, and the bench's gap at the remap table;
a third row says what sign-off's timer leaves out at the reset ports (a `tool:` row; `make
check-reset-assertion` stands in). The memories have typical-only views, so their timing and power are
estimates with a 10% derate.

Every figure below is from the release build ("sign-off": its sign-off run; "make signoff": the project's
own checks in the same clean-clone run; "flow": the flow's reports of the final layout). The release 1.6
column is that release's (commit f9595b3, `runs/release_1_6.rst`).

| target | specification | release 1.7 (measured) | release 1.6 | run | state |
|---|---|---|---|---|---|
| function | the interface's rules at the ports | four faults of release 1.6 mended; each has a bench run that fails on release 1.6's RTL and passes on release 1.7's; the twelve sign-off runs pass | four faults (`runs/release_1_7.rst`) | sign-off `bench`, `make sim` | met |
| core_clk / cfg_clk | 850 MHz / 425 MHz | periods 1.176 / 2.352 ns in `func`, 10 ns in `shift` | same | sign-off | met |
| setup, func (5% OCV, 40 ps) | >= the aim, 86 ps at SS (goal `setup_slack_ns`) | +94.2 ps SS (input `remap_ack_map` to the remap table; registers +100.1; outputs +131.0), +264.1 TT (+273.0), +345.2 FF (outputs; registers +355.0) | +97.7 (+131.9), +247.6 (+257.4), +316.1 (+328.5) | sign-off | met |
| hold, func (10 ps) | >= 0 | +21.4 ps SS, +10.8 TT, +4.2 FF | +15.2, +11.3, +3.6 | sign-off | met |
| setup / hold, shift | >= 0 | +4680.6 / +21.4 ps SS, +4810.7 / +4.2 FF | +4642.2 / +15.2, +4791.1 / +3.6 | sign-off | met |
| reset assertion through the gate flops | the bound (1176 / 2352 ps) with the aim to spare | `core_rst_n` to `host_req_ready` +162.8 ps, `upd_req_ready` +229.7; `cfg_rst_n` to the readies +999.5 to +1000.8 (SS) | +161.1, +275.4; +956.8 to +960.8 | `make check-reset-assertion` | met |
| SLVT share | <= 25% of cells | 1.84% | 2.49% | `make check-slvt` | met |
| leakage at TT | <= 3.05 mW | 2.8203 mW (flow); sign-off 2.83 | 2.8226; 2.83 | `make check-leakage`, sign-off | met |
| power at TT, workload | <= 67.5 mW (goal `power_mw`) | 66.84 mW | 66.54 | sign-off | met |
| cell area | <= 12,000 um2 (goal `cell_area_um2`) | 11,427 um2 | 11,333 | sign-off | met |
| hold buffers | <= 3,500 final | 2,196 (scan 535, memory 8, other 1,653); 1,493 after the tree | 2,256; 1,611 | `make check-hold-buffers`, `make hold-report` | met |
| `cfg_clk` 20 ps early or late at the pins | crossings' hold at FF >= 20 ps | core to cfg 27.2 ps, cfg to core 38.9 ps | 27.9 / 40.8 | `make check-crossings` | met |
| clock insertion, core_clk | <= 350 ps at every corner | 267.2-335.8 ps SS, 205.2-257.4 TT, 169.9-212.7 FF | 274.9-331.6, 210.3-253.2, 170.7-210.4 | `make route-clock-report` | met |
| clock insertion, cfg_clk | <= 420 ps | 300.9-308.4 ps SS, 224.6-230.9 TT, 179.8-185.6 FF | 282.6-287.7, 210.1-213.7, 167.6-170.7 | same | met |
| clock skew | <= 80 ps | core_clk 68.6 ps SS, 52.2 TT, 42.8 FF; cfg_clk 7.5, 6.3, 5.8 | 56.7, 42.9, 39.7; 5.1, 3.6, 3.1 | same | met |
| port registers' clock | within 5% of the period of the mean (58.8 ps) | 14.9 ps (worst, SS) | 16.8 ps | sign-off `clocks` | met |
| static IR drop, fed at the bumps | <= 3% per rail; about 2.05% / 2.38% expected | 2.07% VDD (14.5 mV), 2.16% VSS (15.1 mV); VDD 0.02 points over the expectation, as release 1.6's (not traced further) | 2.08% / 2.22% | sign-off `ir` | met (VDD over the expectation, named) |
| global-route overflow | none over the adjusted capacity | 1 track after the recovery stage (7 after the repair on global routes), copy-table channel; detailed route 0 violations | 3 (4) | `make global-route`, `make recover` | pending |
| cells | about 61,000 synthesized | 61,722 synthesized, 74,341 final with 1,260 spares in 70 groups; utilization 55.8% | 60,987 / 72,628 | sign-off, `make check-final` | as planned |
| bench goals | unchanged; exempt wait <= 941 cycles | interval 125, host 80, update 99, forward latency 6, copy 49, same-line 60; exempt wait 744 | same | sign-off (goals) | met |
| memories | 21, no 256x128 | 16 + 4 + 1 in both netlists | same | `scripts/check_memory_release.sh` | met |
| DRC, LVS, routing | clean | DRC 3 of 3, LVS 7 of 7, routing 6 of 6 | same | sign-off | met |
| gate-level simulation, equivalence | every run; final = synthesized = RTL | gatesim 24 of 24; equiv 6 of 6, rtl 6 of 6 | same | sign-off | met |
| coverage, mutants | >= 90% lines and branches; 26 of 30, 14 of 20 | 99.15% / 98.67%; sign-off's 30 of 30 and 15 of 20; the remap table's hand-made list 3 of 10 killed (as release 1.6) | 99.14% / 98.66%; 30 of 30, 15 of 20 | sign-off, `make remap-mutants` | met; bench gap pending |
| scan flush | every chain of the final netlist | 16 of 16; the cut-chain copy fails on its chain alone | same | `make scan-flush` | met |
| hand-off views | LEF and models match the layout | rebuilt from the new layout; LEF unchanged (835 pins); models at most 0.2 ps optimistic | 0.3 ps | `make check-views`, `make check-pins`, `make check-model-period` | met |
| spares | release 1.5's groups, mix and rules, whole | 70 groups, 1,260 cells, table renewed from the new placement; check passes, fault cases fail | same | `make check-spares` | met |

Closed in release 1.7: the four faults at the ports, each with its bench run, and the interface's four false
statements and ten gaps (release notes, Release 1.7). Open, with their reasons (`runs/release_1_7.rst`,
`signoff/pending`):

- the global route ends 1 track over the adjusted capacity at one gcell edge of the copy-table channel
  (x 242.8 um, y 38.8 um); no attempt was made at this layout; detailed routing is clean;
- sign-off's timer leaves the clear-to-output arcs out, so it checks the reset ports' bound on the test bypass
  only (`tool:` row); `make check-reset-assertion` stands in, and the hand-off models' reset arcs are the
  bypass's, about 80 ps short of the assertion through the gate flops (integration notes, Resets);
- the bench never fills the remap table after an acknowledge of another map in an allocation's cycle, so two
  hand-made mutants of release 1.6's lines survive (pending row);
- a missed host check can lose its first fill once to an operation's miss on its line index; it is then
  served by its second fill (a stricter order changed other runs' figures; `runs/release_1_7.rst`);
- the hand-made mutant lists of the copy interval and of the urgent exempt change were not rerun on release
  1.7's RTL; the Murphi models (`make model`) were not updated for the four mends and were not run;
- VDD's IR drop, 2.07%, is 0.02 points over the expectation of 2.05%;
- release 1.5's open items stand: the aim prices each spare stage at release 1.4's loads (R4 of 1.5), no flow
  stage fails on setup under the aim (the goal holds it), the recovery does not read maximum capacitance,
  and the leaf clusters' skew was not reworked.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the recovery checks'
fault cases, the flow through placement with its own checks (memory release, the router's check of the power grid alone, unconstrained
endpoints, unmatched constraints, macros, supplies, floorplan and scan rules), the equivalence proof of the
placed netlist against the RTL, and the early sign-off run on the placed layout.

| target | what it does |
|---|---|
| `make sim` | every run of `design.json`'s bench in Verilator, in its order (`SIM_RUNS` names others; `SIM_OPT=-O0` builds the bench without C++ optimization in `build/tb_fast`, about a minute instead of about twenty) |
| `make four-state` | the four-state check: no valid or ready output unknown after reset |
| `make interval-mutants` | the 34 hand-made mutants of the copy interval logic on `rtl/` against the bench, `+test=interval` first (`tests/cases/interval_mutants.txt`: release 1.3's 33 and one added in release 1.5; `gate_at_pick`'s edit renewed for release 1.7's issue condition; not rerun on release 1.7's RTL; the verdicts are those that the list records from earlier releases' runs) |
| `make exempt-mutants` | the 22 hand-made mutants of the urgent exempt change (`CONTROL[2]`) on `rtl/` against the bench, `+test=exempt` first (`tests/cases/exempt_mutants.txt`; not rerun on release 1.7's RTL; the verdicts are those that the list records from earlier releases' runs) |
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
| `make remap-equivalence` | release 1.6's check, run at its commit (`git checkout f9595b3 && make remap-equivalence`): release 1.6's remap table proved equal to release 1.5's (19c990a) cycle by cycle with Yosys, and the same proof failing on a copy with one line changed; release 1.7's table frees an acknowledged entry one edge later, so the proof fails on it by design and CI leaves it out |
| `make remap-mutants` | the 10 hand-made mutants of the remap table's count ahead (release 1.6's change) against the bench, `+test=break` first (`tests/cases/remap_ahead_mutants.txt`); on release 1.7's RTL and bench 3 of 10 killed, the same verdicts as release 1.6's |
| `make spare-table` | the spare cell table `doc/spare_table.csv` from the placed layout |
| `make check-spares` | the final layout and database against the spare table and mix; `check-spares-faults` shows it failing on a cut spare input and on a spare flop behind a clock gate |
| `make spare-report` | each unit's farthest cell from a spare group, and a picture of the groups |
| `make ir-map` | the flow's own static IR analysis of the grid, fed at the bumps (IR_STAGE=4_place, 5_cts or final; IR_POWER names a sign-off run's instance power) |
| `make route-picture`, `make grid-picture`, `make unit-picture` | pictures of the final layout, of the M8 and M9 grid over the northwest bank, and of the cells by unit |
| `make signoff` | release 1.7: the flow from the committed files to the final GDS, the routed stages' timing, the hand-off views, a whole `signoff run` of `signoff/revelry_sce.toml`, and the project's own checks (`make own-checks`: clock report, views, pins, crossings, model period, memory release, scan flush, four-state, final layout, hold buffers, the recovery targets and their fault cases, spares, grid DRC, floorplan faults, the reset assertion and its fault run, the gap to sign-off) |

Earlier releases are built from their release commits (Earlier releases, below).

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes. The flow repeats exactly at a pinned thread count:
release 1.7's two clean-clone builds (8 and 8 threads, commits 1793a8b and aa5f08d, whose flow inputs are
equal) wrote the same final DEF and netlist, byte for byte (`runs/release_1_7.rst`).

## Earlier releases

Each earlier release is rebuilt and signed off from its own release commit, by that commit's `make signoff`:

| release | commit | command | what it builds |
|---|---|---|---|
| 1.1 | caaf88b | `git checkout caaf88b && make signoff` | release 1.1's layout |
| 1.2 | 5dd55aa | `git checkout 5dd55aa && make signoff` | release 1.1's layout with the copy interval ECO on it |
| 1.3 | 855dbd5 | `git checkout 855dbd5 && make signoff` | release 1.3's layout (its own `make signoff`) |
| 1.4 | 4122d08 | `git checkout 4122d08 && make signoff` | release 1.3's layout with the urgent exempt ECO on it (the ECO stage, `eco/urgent_exempt.patch` applied by `make eco-src`, `signoff/revelry_sce_eco.toml`) |
| 1.5 | 19c990a | `git checkout 19c990a && make signoff` | release 1.5's layout, the 800 MHz part (core_clk 1.25 ns, cfg_clk 2.5 ns) |
| 1.6 | f9595b3 | `git checkout f9595b3 && make signoff` | release 1.6's layout, the 850 MHz speed grade (with the remap table's proof, `make remap-equivalence`) |

Release 1.5 remains the 800 MHz part of the block; releases 1.6 and 1.7 are its 850 MHz speed grade, 1.7 with
the four mends. Sign-off's lock holds release 1.6's limits file (the periods 1.176 and 2.352 ns and the
copy-table memory's IR power of 0.25 mW over its model) and, since release 1.7, no bench file. `signoff lock`
in checkouts beside the lock reads LOCK PASS at f9595b3 (release 1.6) and 1 of 1 locked files changed, the
limits file, at 19c990a (release 1.5); releases 1.1 to 1.4 have older limits files too. Their records in `runs/` stand as they were made.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml` for
release 1.7, with the locked limits in `signoff/revelry_sce.limits.toml` and the settings that follow the implementation in
`signoff/revelry_sce.common.toml`); only its SIGNOFF PASS signs the block off. Synthesis, place and route,
simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives their versions and
the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan flush, KLayout
merges the GDS and rumur checks the models.
