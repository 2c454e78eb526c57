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

The final layout (`make route-picture`), north up: memories, the M5 (pink) and M6 (cyan) routes over the
bank field, pins on the edges.

## Targets and results

The release runs of release 1.5 and every figure they gave are in `runs/release_1_5.rst`.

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
