# Revelry-SCE

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. It keeps 14-bit reference
counts of 4 KB pages shared by cloned virtual machines, breaks a shared page on its first write by taking a
fresh page from a prefetched free-page list, copies the old page into the new one in the background, and
redirects reads of lines not yet copied to the old page. It sits between the CXL.mem transaction layer (west)
and the DRAM cache (east), as one flat block, `revelry_sce`, on ASAP7 at 800 MHz, with 21 SRAM macros
(16 x fakeram_256x64 for the count banks, 4 x fakeram7_64x256 for the copy table, 1 x fakeram7_256x32 for the
free-page list) and no 256x128 macro.

![layout](runs/layout_routed.png)

The specification is in `doc/`: the plan with its floorplan and clocking (`specification.rst`), the ports and
registers (`interface.rst`), the integration notes (`integration.rst`) and the review table
(`design_review.rst`). Run records are in `runs/`.

## Targets and results

Figures are from the first whole sign-off run, on the layout that `make gds` built at commit 876c580
(`runs/first_signoff.rst`), unless the row says otherwise. The memories have typical-only views, so their
timing is an estimate with a 10% derate.

| target | specification | measured | state |
|---|---|---|---|
| core_clk / cfg_clk | 800 MHz / 400 MHz | periods 1.25 / 2.5 ns in `func`, 10 ns in `shift` | met |
| setup, func (SS, 5% OCV, 40 ps) | >= 0 | +69.8 ps (TT +144.1, FF +165.8) | met |
| hold, func (SS / FF, 10 ps) | >= 0 | +21.4 / +8.7 ps | met |
| setup / hold, shift | >= 0 | +4779.9 / +8.7 ps | met |
| clock insertion, core_clk | <= 350 ps | 298.7 to 364.0 ps at SS (routed, own report) | **open** |
| clock insertion, cfg_clk | <= 420 ps | 298.2 to 318.6 ps at SS | met |
| clock skew | <= 80 ps | 65.3 ps core_clk, 20.4 ps cfg_clk at SS | met |
| SLVT share | <= 25% of cells | 1.6% | met |
| static IR drop | <= 3% per rail | 0.89% (6.2 mV) | met |
| layers | signals M1-M7, power M8-M9 | signals M2-M7, power straps on M9 | met |
| outline | 1.5:1, 53% start | 281.50 x 187.65 um core (52,824 um2), 53% at the start, 57.5% final | met |
| cells | about 61,000 synthesized, 69,000 placed (`NUM_COPIERS` = 8) | 60,803 synthesized, 68,545 placed, 83,195 final | as planned |
| memories | 21, no 256x128 | 16 + 4 + 1, no 256x128 instance | met |
| host requests per 100 cycles | >= 75 | 81 (bench workload) | met |
| count updates per 100 cycles | >= 75 | 99 | met |
| forward latency | <= 6 cycles | 6 (acceptance to transfer edge) | met |
| DRC | no class beyond a stock block's | none beyond stock rules after the grid fix of commit 485db9a (was M7.W.2 3,655, M5.W.3 41) | met |
| LVS, routing | clean | LVS 7 of 7, 0 router violations | met |
| coverage | >= 90% lines and branches | 99.1% / 98.6% | met |
| mutants | 26 of 30, 14 of 20 | 24 of 30, 15 of 20 | **open** |
| gate-level simulation | every run, both netlists | all pass from three random starts and all ones (commit 982e841) | met |

The block is **not signed off**: the first whole sign-off run ended in SIGNOFF FAIL, and every open item
stands in `signoff/pending` (or `tb/pending` for the bench) with its figure. The outline is fixed at
281.50 x 187.65 um.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage, mutants), the flow through placement with
its own checks (memory release, unconstrained endpoints, unmatched constraints, macros, supplies, floorplan
and scan rules), the equivalence proof of the placed netlist against the RTL, and the early sign-off run on
the placed layout.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator; `make four-state` the four-state check (no valid or ready output unknown after reset) |
| `make model` | the two Murphi models with rumur (outside CI; installs rumur from Debian if missing) |
| `make flow` | synthesis, floorplan, scan, placement, clock tree, timing reports and picture |
| `make gds` | routing, fillers, the ECO stage, final DEF, netlist, SPEF and GDS under `build/flow/final` |
| `make signoff` | the whole flow from the committed files and a whole `signoff run` |

`build/` may be a link to a folder outside the checkout; every result is rebuilt from committed files, and a
stage is redone only when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command, `signoff` (configured in `signoff/revelry_sce.toml`, with the
locked limits in `signoff/revelry_sce.limits.toml`); only its SIGNOFF PASS signs the block off. Synthesis,
place and route, simulation and equivalence run on the tools named in `tools/`, whose `README.rst` gives
their versions and the step each one runs. OpenROAD draws the pictures, Verilator runs the bench, KLayout
merges the GDS and rumur checks the models.
