# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

This is version **1.0** (release notes in `doc/release_notes.rst`). The RTL is frozen at commit 8577caa: a
later RTL change needs a reason from a report, a review or a failing test, named in its commit message.

![layout by unit](runs/layout_units.png)

The final layout, 281.50 x 187.65 um, north up: memories grey; cells by unit: host path (intake and forward
port) red, count banks green, metadata arbiter yellow, count updates blue, copy table orange, copy sequencer
purple, break unit and free list cyan, register file and resets magenta; the clock tree's buffers and the
clock ports (southwest corner) white (`make unit-picture`, `runs/routing_closure.rst`).

The specification is in `doc/`: the plan with its floorplan and clocking (`specification.rst`), the ports and
registers (`interface.rst`), the integration notes (`integration.rst`), the review table
(`design_review.rst`) and the release notes. Run records are in `runs/`.

## Targets and results

The block is **not signed off**. Figures below are from the whole sign-off run (`signoff run
signoff/revelry_sce.toml -j 8 --record`) on the release layout: the flow of commit 34161d3 on the RTL
frozen at commit 8577caa. The release commit's flow files build that layout: a rebuild from them gave the
same hand-off views byte for byte. A clean `make signoff` from the release commit has not been run. That
run ended **SIGNOFF FAIL, 28 checks passed; failed `ir` and `record`**: the
static drop fed at the planned bumps is 15.0% on VDD and 13.1% on VSS against 3%, and `record` failed only
on a pending row that an earlier commit left, since removed. `ir` now stands in `signoff/pending`, with
the global-route overflow and the hand-off models' check, the project's own items.

`signoff run signoff/revelry_sce.toml -j 10 --release` on the rebuilt release layout (14:23 to 15:00 on
2026-12-25, at commit d5e0f16, whose flow files are those of 34161d3): **SIGNOFF FAIL, 29 checks passed; failed `ir`**, the
open item that the release bars do not allow; `record` passed (21 of 21 figures within 2% of
`runs/signoff.csv`). A first release run, on a trial layout with an M8 power mesh (commit 11fd709), was
stopped once its grid and LVS checks had failed; that mesh was taken out (`runs/ir_closure.rst`).

`runs/signoff.csv` was written by the `--record` run on the layout of commit d25e9d2, the release layout with
that mesh before its via changes; its figures equal those of the release layout's run to the digits printed
(cell area 11,573 um2, setup slack 73.07 ps, wire 897,050 um, power 101.8 mW). The memories have
typical-only views, so their timing is an estimate with a 10% derate.

| target | specification | measured | run | state |
|---|---|---|---|---|
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | sign-off, 34161d3 | met |
| setup, func (5% OCV, 40 ps) | >= 0 | +73.1 ps SS, +117.2 TT, +140.5 FF (worst: `cfg_rst_n` to `s_axi_wready`) | sign-off, 34161d3 | met |
| hold, func (10 ps) | >= 0 | +26.6 ps SS, +14.5 TT, +9.6 FF | sign-off, 34161d3 | met |
| setup / hold, shift | >= 0 | +4783.1 / +26.6 ps SS, +4850.4 / +9.6 FF | sign-off, 34161d3 | met |
| clock insertion, core_clk | <= 350 ps at every corner | 268.3-333.2 ps SS, 202.1-254.9 TT, 164.9-212.0 FF | `make route-clock-report`, release layout | met |
| clock insertion, cfg_clk | <= 420 ps | 289.8-295.3 ps SS, 217.8-220.5 TT, 174.6-176.9 FF | same | met |
| clock skew | <= 80 ps | core_clk 64.9 ps SS (memories clocked 20 ps ahead on purpose), 52.8 TT, 47.1 FF; cfg_clk 5.5 | same | met |
| clock-pin slew | <= 60 ps at TT | 34.1 ps | sign-off, 34161d3 | met |
| SLVT share | <= 25% of cells | 11.4% | `make check-final`, 34161d3 layout | met |
| static IR drop, fed at the bumps | <= 3% per rail | 15.0% VDD (105 mV), 13.1% VSS (92 mV) | sign-off, 34161d3 | **open** |
| layers | signals M1-M7, power M8-M9 | signals M2-M7, power straps on M9 | sign-off, 34161d3 | met |
| outline | fixed 281.50 x 187.65 um | 281.502 x 187.650 um, 53% at the start, 56.0% final | `make check-final` | met |
| cells | about 61,000 synthesized, 69,000 placed | 61,076 synthesized, 68,800 placed, 74,552 final | sign-off; flow 34161d3 | as planned |
| memories | 21, no 256x128 | 16 + 4 + 1, no 256x128 instance in the synthesized or the final netlist | `scripts/check_memory_release.sh`, release layout | met |
| host requests per 100 cycles | >= 75 | 80 (bench workload) | sign-off, 34161d3 | met |
| count updates per 100 cycles | >= 75 | 99 | same | met |
| forward latency | <= 6 cycles | 6 | same | met |
| DRC | no class beyond a stock block's | none beyond stock rules | sign-off, 34161d3 | met |
| LVS, routing | clean | LVS 7 of 7; 0 router markers, opens or shorts | sign-off, 34161d3 | met |
| global-route overflow | none over the adjusted capacity | 6 tracks (was 123 at the start of closure) | flow 34161d3 | **open** |
| gate-level simulation | every run, both netlists | 24 of 24 (12 runs, synthesized and final, three random starts and all ones) | sign-off, 34161d3 | met |
| equivalence | final = synthesized = RTL | equiv 6 of 6, rtl 7 of 7 | sign-off, 34161d3 | met |
| coverage | >= 90% lines and branches | 99.1% / 98.6% | sign-off, 34161d3 | met |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | sign-off, 34161d3 | met |
| power | reported | 101.8 mW at TT in the workload | sign-off, 34161d3 | - |
| scan flush | every chain on the final netlist | 16 of 16 chains pass on both shift clocks; the cut-chain copy fails on its chain alone | `make scan-flush scan-flush-broken`, release layout | met |
| hand-off views | LEF and models match the layout | LEF passes; models 3.0 to 6.7 ps optimistic at `remap_ack_map` setup, all else within bounds | `make check-views`, release layout | **open** |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the flow through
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
| `make unit-picture` | the picture above, and where each unit and count bank lies |
| `make signoff` | the whole flow from the committed files, the views, a whole `signoff run`, and the project's own checks above |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml`, with the
locked limits in `signoff/revelry_sce.limits.toml`); only its SIGNOFF PASS signs the block off. Synthesis,
place and route, simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives
their versions and the step each one runs. OpenROAD draws the pictures, Verilator runs the bench and the scan
flush, KLayout merges the GDS and rumur checks the models.
