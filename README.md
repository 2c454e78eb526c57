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

FIGURES

The block is **not signed off**. Open items stand in `signoff/pending` and `tb/pending` with their figures.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's source checks (lock, design, bench, coverage), the flow through placement with
its own checks (memory release, unconstrained endpoints, unmatched constraints, macros, supplies, floorplan
and scan rules), the equivalence proof of the placed netlist against the RTL, and the early sign-off run on
the placed layout.

| target | what it does |
|---|---|
| `make sim` | every bench run in Verilator; `make sim-poppy` the four-state run |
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
