Static IR drop fed at the bumps
===============================

The specification judges the static drop with feed points at the bump positions of the integration notes,
at most 3% of each rail. Until commit d25e9d2 ``signoff/revelry_sce.toml`` set no ``power.sources``, so
sign-off fed each net over every M9 strap along its whole length, which reads as if the chip's grid touched
every strap everywhere: 0.80% on VSS and 0.58% on VDD (layout of commit 73f6729). Since then the sources
are the bumps: 20 per net on a 50 um grid, each a 16 um pad feeding every M9 strap of its net under it at
three points (``scripts/feed_points.py``, 96 points a net).

Runs
----

=========================================================  ==================  ==================
Layout (whole sign-off run, ``ir`` check)                  VDD                 VSS
=========================================================  ==================  ==================
M9 straps alone, 1.6 um every 10.8 um (commit 34161d3)     15.0% (105 mV)      13.1% (92 mV)
M9 straps over an M8 mesh of the same pitch (d25e9d2)      10.2% (71.2 mV)     11.0% (76.7 mV)
=========================================================  ==================  ==================

Both runs put the worst point at a count-bank memory of the north row: ``g_bank[0].u_sram_high`` at
(49.0, 166.8) um for VDD and ``g_bank[1].u_sram_low`` at (131.2, 166.4) um for VSS, between bump rows at y
125 and 175 um. The limits file then added 1.8 mW to each ``fakeram_256x64`` on top of the 2.28 mW that its
timing model draws (4.08 mW in all); the block drew 101.8 mW at TT in the workload (about 1.9 W/mm2).

Diagnosis and what was tried
----------------------------

- With M9 alone the current between two bump columns, 50 um apart, has to cross through the M1 and M2
  rails, since the M9 straps run north-south only. A mesh of M8 straps of the same width and pitch took a
  third off the drop, which confirms that path.
- The mesh could not be kept. The grid builder needs the M8 straps in a grid of their own (with them in the
  core grid, every rail between two M8 straps counts as unconnected, PDN-0178 and PDN-0179), and the core
  and memory grids' stacks then ran through the other net's M8 straps: sign-off found a VDD-VSS short on M8
  (commit d25e9d2) and 3,462 V8 spacing and width markers where the stacks' V8 cuts met the mesh's. Stopping
  those stacks below M8 (commit 11fd709) cleared the router's markers but cut rail segments and endcaps off
  the grid: the flow's supply check failed (PSM-0069), and sign-off's grid check found 2,000 pins of each net
  cut off and LVS an open on VSS, in a release run that was stopped there. The grid of commit 34161d3, with
  M9 straps alone, is the release layout again.
- The rest of the drop sits at the memories, whose supply pins are M4 stripes inside the macro, reached
  from the M9 straps that cross each macro by the memory grid's stacks. ``runs/ir_split.rst`` splits the
  drop by path.

Third attempt: an M8 mesh with M9 straps every 7.2 um (commit 22d6e22 and after)
---------------------------------------------------------------------------------

Memory power for the analysis changed first (limits file of commit c180187): each memory counts what its own
timing model draws at 800 MHz (2.28 mW) plus ``macro_mw``, 0.22 mW for each copy-table memory only, so the
block draws about 63 mW in the analysis instead of 101.8. The split of the release 1.0 drops
(``runs/ir_split.rst``) put 65% (VDD) and 58% (VSS) of the worst drop on the M1/M2 rails between a fed strap
and the one strap of each net over a north-row memory, and 14.4 / 12.4 mV in that memory's own strap, stacks
and pins. The grid of ``flow/grid.tcl`` answers both (specification, Power grid; design review G1 to G5).

Each grid was judged before routing with the flow's own analysis (``scripts/ir_map.tcl``, ``make ir-map``):
the supply check on both nets, then the static drop fed at the same bump points as sign-off, with the
instance power of the release 1.0 sign-off run's workload plus the new memory power. The first trials
rebuilt only the grid on the release 1.0 layout after the clock tree, so that the cells stood still:

==============================================================================  ============  ============
Grid on the release 1.0 cells (flow's own analysis, 62.8 to 62.9 mW)            VDD           VSS
==============================================================================  ============  ============
M9 1.6 um every 10.8 um a net, no M8 (release 1.0 grid, final layout)           8.80%         7.55%
M9 every 7.2 um, M8 0.4 um every 10 rows on own-net rails, M8 over memories     2.09%         2.38%
==============================================================================  ============  ============

Findings on the way, each fixed in the script before the first routed trial with sign-off:

- The grid builder's ``-offset`` is the centre of the first strap: with it read as the edge, the M8 straps
  lay between rails and the builder reported 8,347 shorts.
- M8 straps without a connection in their own grid are removed as floating (PDN-0200), so the M8 straps
  are joined to the M9 straps in their own grids (mesh and memories), and the stacks that meet a V8 array
  at the same crossing lose their V8 cuts afterwards. The router's DRC on the grid alone found 1,488
  markers without that step and none with it.
- The first routed trial (flow ``flow_g1``, an earlier form of that step) left 952 router markers: 796 V8
  cut spacing and 120 V8 cut shorts where a rail and the M8 strap end inside an M9 strap's width at a
  memory halo, and 36 M8 minimum steps there. Such stacks are now removed whole (78 on this layout).

Routed trial (flow of commit 0ce7208, ``flow_g2``; the release 1.1 layout has the same grid): the flow's own
analysis at placement reads 1.90% on VDD (13.3 mV at a copy-table memory) and 2.32% on VSS (16.3 mV at the
free-list memory), with 57.8 mW matched at placement (the clock tree and hold buffers come later).
``signoff run --only grid,lvs,drc,routing,ir --out build/so_g2`` on that layout: grid 7 of 7, LVS 7 of 7,
routing 6 of 6, DRC 3 of 3, **ir 2 of 2: 1.98% on VDD (13.9 mV) and 2.40% on VSS (16.8 mV)** at 62.5 mW,
fed at 120 points a net (the new straps put two or three under each pad).

The floorplan check now counts the full stacks of each net over every memory (``scripts/check_floorplan.tcl``).
On the release 1.0 final layout it fails four north-row memories with one stack of a net, among them both
worst points of release 1.0; with the M9 straps at 10.8 um and an offset of 10.9 um on the release placement
it fails the free-list memory: "memory u_break.u_free_list.u_ram.u_ram is crossed by 0 full VSS stacks,
needs 1". On the release layout it passes.

A review of the grid script of commit 22d6e22 against G1 to G5, by a reader who had no part in the grid,
came before the routed trial that sign-off judged (``flow_g2``); the first routed trial (``flow_g1``), with
an earlier form of the V8 step, came before it. The review found every rule kept in the built grid, two
comments that misstated it (corrected in commit 0ce7208), and these weaknesses, which stand: the 78 stacks removed whole at halo crossings would need only their
V8 cuts removed (671 rail segments are left with one stack); the grid builder puts no stack on a memory pin
under its own net's M8 strap (14 of 55 pins a net on a count-bank memory), which the memory's own supply
joins; 92 VDD stacks at x 228.078 um, where a strap overlaps the mirrored copy-table memories' pins by
0.156 um, end on M5 and join nothing; the floorplan check takes V4 and V8 cuts in one column as a full
stack without looking at V5 to V7.

What the grid costs. On the same release 1.0 cells, the global route ends 7 tracks over the adjusted
capacity with the new grid against 6 with the old one (``flow_rg``), at the copy-table channel's pin
columns and north of the copy table, where the old grid's layouts overflowed too; a trial with two-column
rail stacks gave 13 (``flow_rg2``). The release layout itself ends at 8 (pending).

Release 1.1
-----------

The release 1.1 layout (flow of commit caaf88b; the clock tree changed after the trial above, the grid did
not): the flow's own analysis at placement reads 1.91% on VDD and 2.33% on VSS (``make ir-map`` with the
instance power of the trial's whole sign-off run). Its voltage maps (``runs/ir_map_place_1_1_VDD.png``,
``runs/ir_map_place_1_1_VSS.png``) show where the drop now sits. VDD: the east copy-table column, whose
five VDD straps no pad covers (the last VDD bump column is at x 225 um) and which takes its current from
the west over the M8 mesh and the memories' M8, at 12 to 13 mV; then the north-row count memories between
pads, at 10 to 12 mV; the rows stay under 5 mV. VSS: the free-list memory (16.3 mV), whose one VSS strap no
pad covers, and the north-row memories that no VSS pad covers, at about 14 mV. A grid judged this way
should look at those memories first. The release sign-off run (``runs/final_signoff.rst``):
**1.99% on VDD (13.9 mV) at ``u_copy_table.g_bank[1].g_macro[0]``, 2.42% on VSS (16.9 mV) at the free-list
memory**, 62.9 mW, 120 feed points a net; ``grid``, ``lvs``, ``drc`` and ``routing`` passed. Voltage maps of
that run: ``runs/ir_map_1_1_VDD.png`` and ``runs/ir_map_1_1_VSS.png``, drawn by ``scripts/ir_split.py``,
whose text (``runs/ir_split_1_1.txt``) names the straps over each worst memory and does not split these
drops: its split is written for a memory hanging on one unfed strap. Both worst memories now hang on
straps that no bump pad covers (the five VDD straps over the east copy-table memory, and the free-list
memory's one VSS strap, which takes its current from both ends); the drop is spread across the block rather
than gathered at the north row (compare ``runs/ir_map_VDD.png`` and ``runs/ir_map_VSS.png`` of release
1.0).


Release 1.3: the three weaknesses removed at their cause
---------------------------------------------------------

The grid of this section's commit (``flow/grid.tcl``; specification, Power grid) on the 1.3 RTL, against the
same flow with the unchanged grid (commit 6e2df1e). Every figure below is from those two builds at 4 threads;
the trials named are builds of the same flow with one part of the grid left out.

- Rails and mesh straps at memory halos. A memory's halo is now widened on a side whose 2 um edge falls
  inside an M9 strap, to the first site edge beyond that strap on the side away from the memory; the rows
  are cut there and the memory's grid takes that halo (13 memories, halos of 2.28 to 3.53 um on one or
  both sides). In the floorplan DEF, rail ends inside an M9 strap: 2,446 on M1 and 2,446 on M2 before, none
  now; M8 mesh strap ends inside an M9 strap: 244 before, none now. No stack is removed whole any more (the
  step that removed 78 is now a stop of the grid script, which it never reaches). The rails lose the
  crossings they had partly under those straps: 14,632 rail stacks against 15,531, and 1,175 M2 rail
  segments with a single stack against 671 (all 9.0 to 9.9 um long, the rows of the count banks' channels).
- The strap left inside a widened halo is joined to the memory: the memory's own M8 straps of that strap's
  net are carried over the halo to it (268 straps, each with a V8 array of four rows and twelve columns
  there). The free-list memory, whose VSS had one strap over it and no M8 strap at all, gets its VSS straps
  drawn from its one strap to the one in its west halo (x 160.4 um).
- At the pin side of the east copy-table column the rows now end at x 245.97 um, west of the VSS strap at
  246.0 to 247.6 um: the 76 narrow rail stacks that the channel's rails had in that strap are gone and none
  is added; the VDD strap over those memories' pin side (x 249.6 to 251.2 um) keeps its 252 stacks, since
  the added memory stacks leave the strap nearest a memory's pin side out (below). The VSS memory straps of
  that column now reach the strap at x 246.8 um on M8, which no signal uses.
- Memory stacks narrower than four columns are removed: the 92 VDD stacks at x 228.078 um over the west
  copy-table memories. In the databases of release 1.2 and of the unchanged 1.3 flow these stacks have one
  cut on V4 to V7 and two on V8 and reach M9 (the query below finds both their ends joined); they did not
  end on M5, as the review had read them. They are narrow stacks at the memories' pin edge, and the
  floorplan check now fails them.
- Memory pins under their own net's M8 strap get a stack to that strap: 524 VDD and 588 VSS stacks, V4 to V7
  copied from the full stack of the same column, ending on the M8 strap whose V8 array serves the crossing;
  every memory pin of either net now has a stack (on the free-list memory 14 VSS pins had none before). A
  trial with a stack at every crossing (1,674) ended the global route 58 tracks over, most of it at the
  pin-side column of the west count-bank memories; the strap nearest a memory's pin side is since left out
  where the net has another strap over the memory.

Checks:

- ``make check-floorplan`` (``scripts/check_floorplan.tcl``) now requires V4, V5, V6 and V7 at one point and
  a V8 there or the V8 array of the stack's own M8 strap over it, for every stack over a memory, with four V4
  columns; and it fails any supply via whose end joins no shape of its net (rail, strap, memory pin or the
  next via). New grid, placed: ``274300 supply via ends checked, 0 join nothing; 6185 memory stacks``, 0
  failures. Unchanged grid, placed (and the release 1.2 final layout alike): 0 join nothing, 8 failures,
  the 92 one-cut stacks ("VDD stack at (228.078, 76.080) um lacks 3 V4 columns", 46 on each memory).
- ``make check-floorplan-faults`` writes ``build/flow/faults/4_place_no_v6.def``, the placed DEF without the
  V6 via of one memory stack (at 135.200, 70.704 um), and requires the check to fail on it: "check_floorplan
  FAIL: memory u_count_side.g_bank\[7\].u_bank.u_sram_low.u_ram: VDD stack at (135.200, 70.704) um lacks
  V6", with "VDD via at (135.200, 70.704) um joins nothing at its top on M6" and "... at its bottom on M7".
- ``make check-grid-drc`` (``scripts/check_grid_drc.tcl``): the detailed router's check (``detailed_route
  -check_only``) on the floorplan database, the grid alone: 0 markers on VDD or VSS, on the new grid and on
  the unchanged one; 352 Open markers on signal nets at the memories' pins, which nothing routes yet, on
  both. With a VDD patch across a VSS mesh strap and one V8 via copied 60 nm beside itself it finds 8
  (1 short, 7 V8 cut spacing), and the target requires that.

Static drop at placement (``make ir-map``, IR_STAGE=4_place, IR_POWER the instance power of release 1.2's
whole sign-off run, ``revelry_sce_eco/power/instances.tsv``; 57.5 mW matched, 120 feed points a net):

===========================================================  ===============================  ===============================
Grid (flow on the 1.3 RTL, placed)                           VDD                              VSS
===========================================================  ===============================  ===============================
unchanged (commit 6e2df1e)                                   1.89% (13.25 mV), count bank 2   2.30% (16.12 mV), free list
this grid                                                    1.82% (12.77 mV), count bank 2   1.86% (12.99 mV), count bank 2
commit d5926e2: halo straps not joined                       1.83% (12.83 mV), count bank 2   2.41% (16.84 mV), free list
trial: halo straps not joined, no stacks added               1.89% (13.26 mV), count bank 2   2.41% (16.89 mV), free list
trial: halos not widened, stacks added at every crossing     1.82% (12.74 mV), copy table     2.31% (16.16 mV), free list
===========================================================  ===============================  ===============================

Both nets stay under release 1.1's sign-off figures (1.99% and 2.42%); the worst VSS point is no longer the
free-list memory (8.10 mV now, 16.12 before) but the north-row count memory ``g_bank[2].u_sram_low``. The
widened halos alone cost the free-list memory 0.7 mV on VSS: its one VSS strap (x 167.6 um), which no pad
covers, takes its current from its ends, and the rows and mesh beside it no longer reached the strap at x
160.4 um; joined to that strap, its VSS hangs on two. Against the trial without them, the added memory
stacks take 0.2 to 0.6 mV off every count-bank and copy-table memory on VSS and 0.43 mV off the worst VDD
point (other memories move by 0.1 to 0.4 mV either way on VDD, as the placements differ).

Global route (``make global-route``, reports/6_route_congestion_repaired.rpt): 16 tracks over the adjusted
capacity, against 3 with the unchanged grid (copy-table channel at x 232.0 to 236.6 um, y 50.7 to 71.8 um).
The report lists 17 gcells. 12 are horizontal: 4 over ``g_bank[6].u_sram_high`` at x 55.3 to 56.4 um (capacity 4),
next to its pins, 5 in the south band and the halo under that memory's pin side and the channel beside it
(x 55.9 to 59.9 um), and 3 in the south band at x 84.4 and 105.5 to 106.6 um. 5 are vertical: one in the
south band at x 59.3 um, 3 in the copy-table channel at x 236.0 to 243.4 um, y 56.4 to 57.6 um (the pin
sides of its two columns lie at x 228.25 and 248.25 um), and one there at x 239.4 um, y 100.9 um. The west
count-bank channel has 0.97 um less row width (the memories' pin-side halos there are 3.02 um), a likely
cause that was not tried alone. The flow of commit d5926e2 gave 22; joining the halo straps changes no row
but adds 14 stacks (the free-list memory's VSS pins) and a new placement, and the global route, which gives
the same figure when run again on the same placement, moved by 6 tracks with it. Trials: stacks added at every crossing,
58; halos not widened with those stacks, 6; halos widened without added stacks, 17. The sign-off run on a
routed layout was not made.

At sign-off (release 1.3, commit 855dbd5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run read **2.02% on VDD (14.2 mV at ``clock_memory_8``, x 119.4 um at the north edge) and 2.46% on
VSS (17.2 mV at ``clkbuf_leaf_14_clock_trunk_net_2``, x 111.6 um, y 155.5 um)** at 63.17 mW, 120 feed points a
net: under the 3% limit, above release 1.2's 1.99% and 2.42%. The placement-stage figures above left out the
clock tree and repair buffers, which draw nothing there; ``make ir-map IR_STAGE=final`` with the release run's
own instance power reads exactly sign-off's figures, and is the analysis to judge a grid by. Against release
1.2's run, 10 um by 10 um, the drop rose most in the middle bank column's channel (x 110 to 120 um, from 1.6 to
14.2 mV at the north edge on VDD) and by 4 to 5 mV on VSS in the copy-table channel. In that bank channel the
halo of ``g_bank[1].u_sram_low`` is widened past the VDD strap at x 120.0 to 121.6 um, so the rails of its
9 um rows kept one VDD stack where release 1.2's, reaching into that strap, kept two (48 VDD stacks in the
channel's north 12.65 um in release 1.2, 24 now); the memory clock buffers and leaf buffers at the channel's
north end draw through them.

A variant narrows the halo beside the count-bank memories instead, to the first site edge past the strap on
the memory's side (11 sides, halos of 0.97 to 1.86 um; the free list and the copy table keep the widened
halos, the east copy-table column's pin side among them). Its flow, from the working tree after the release
build, passed the floorplan check (2,358 memory pins with stacks, 0 failures) and the router's check of the
grid (0 markers), routed with 0 violations and 1 track over the adjusted capacity, and the flow's analysis
with the release run's instance power (69,460 of 74,847 instances matched by name) read 1.94% on VDD (at the
east copy-table memory, as in release 1.2) and 2.38% on VSS (at ``clock_memory_7``, x 111.5 um, the west end of
the same channel, whose rails start 0.06 um east of the VSS strap at x 109.2 to 110.8 um). ``make views`` then
stopped on it (the SS model's least period of ``core_clk`` moves by 1.3 ps with the arcs between a full
adder's outputs, which the model cannot carry). Two earlier forms of the variant were dropped: one that also
narrowed the free list's and the west copy-table column's halos left 14 to 25 of the free list's supply pins
without a stack, and placement blockages that kept logic 2 um from the memories stopped the fillers or let the
legalizer put cells in a soft one. The variant is not in the release.
