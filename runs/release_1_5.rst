Release 1.5
===========

Release 1.5 is the next all-layer build of the block: release 1.4's urgent exempt change folded into the RTL,
and the leakage, area and hold buffers that release 1.3 spent taken back at their causes (specification, Setup
aim and recovery (release 1.5); Power grid). This record gives the release runs, the figures against release
1.4 (and release 1.2 where a target names it), the aim's arithmetic, the recovery stage's changes, the hold
buffers, the IR maps, the global route and its attempts, and the worst paths.

The release runs
----------------

Release commit 19c990a. In a clean clone of it beside the lock (``build/`` a link to an empty folder), ``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8`` (2026-12-26, 17:36 to 18:42, 65.2
minutes, beside CI) built every stage from the committed files (synthesis to the final GDS about 10 minutes),
the routed stages' timing reports and the hand-off views, ran the whole sign-off run of
``signoff/revelry_sce.toml`` (**SIGNOFF PASS, 29 checks passed**, ``lock`` 3 of 3, ``goals`` 23 of 23;
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, ``record`` not applicable as it wrote
``runs/signoff.csv``) and every project check of ``make own-checks`` (make exit 0). The record is commit
4de2e60. ``signoff run signoff/revelry_sce.toml -j 10
--release`` on that build, from a clone of the record commit: **SIGNOFF PASS, 30 checks passed**, ``lock`` 3 of
3 and ``record`` 23 of 23 items passed (18:42 to 19:22, 40 minutes).

The final DEF and netlist of the release build equal, byte for byte, those of the working build whose
sign-off runs (``--only slack,electrical``) and project checks were read before the release commit
(sha256 of the DEF 95a20426...c984, of the netlist 740479f8...cef7), so the flow repeats at its pinned thread
counts (8 and 8).

CI: ``.ci/run`` with an empty ``HOME`` on a clean clone of commit 19c990a beside the lock (``make ci``: the
source checks with mutants, the recovery checks' fault cases, the flow through placement with its checks and
the equivalence proof, and the early run) ended with status 0 in 47 minutes (17:37 to 18:24, beside the
record run). The same on a clean clone of commit 9cf86f4 (the release commit with the records, the re-aimed mutant
list and ``make sim``'s run list) ended with status 0 in 43 minutes (19:29 to 20:12).

RTL: the urgent exempt change folded in
---------------------------------------

Commit 0dea86d applied release 1.4's ``eco/urgent_exempt.patch`` to ``rtl/`` and ``tb/`` with ``patch -p1`` and
nothing else. The result was compared with release 1.4's patched copy made afresh from the release commit:

.. code-block:: text

   git archive 4122d08 rtl tb eco/urgent_exempt.patch | tar -x -C /tmp/p14
   (cd /tmp/p14 && patch -p1 -s --no-backup-if-mismatch < eco/urgent_exempt.patch)
   diff -r /tmp/p14/rtl rtl && diff -r /tmp/p14/tb tb && echo "EMPTY DIFF"     ->  EMPTY DIFF

and ``tb/`` equals the bench that sign-off's lock holds (``lock`` 3 of 3 in every run since). No later commit
of the release changes ``tb/``, and no other RTL change was made. The patch's 22 hand-made mutants on the
folded ``rtl/`` (``make exempt-mutants``, ``runs/rtl_1_5_mutants.rst``): 19 killed and the same 3 argued
unobservable as release 1.4's record; the copy interval's mutants, re-aimed at the folded lines
(``make interval-mutants``, ``runs/rtl_1_5_interval_mutants.rst``): 30 of 34 killed, the same 4 survivors as
release 1.3.

Before and after
----------------

Release 1.5 from the release build; release 1.4 from its release build (commit 4122d08,
``runs/release_1_4.rst``); release 1.2 where a target names it (commit 5dd55aa, ``runs/eco_1_2.rst``).
"Sign-off" is the sign-off run; "flow" the flow's own reports of the final layout; clock, crossing, hold,
leakage and SLVT figures come from the project's checks in the clean-clone ``make signoff``. Release 1.4's
hold-buffer classes and flow leakage were measured with this head's ``scripts/hold_buffer_report.tcl`` and
``scripts/leakage_report.tcl`` on release 1.4's release build.

.. list-table::
   :header-rows: 1
   :widths: 28 30 24 18

   * - figure
     - release 1.5
     - release 1.4
     - release 1.2
   * - cells synthesized / final (taps and fillers aside)
     - 60,843 / 72,644
     - 60,843 (patched RTL) / 75,521
     - 61,028 / 73,982
   * - spares
     - 1,260 in 70 groups, none used
     - 1,224 in 68 groups, 18 used
     - none
   * - utilization (check-final)
     - 55.5%
     - 56.1%
     - -
   * - SLVT share (make check-slvt)
     - 1.9% (1,403 cells)
     - 14.6%
     - 1.5%
   * - leakage at TT (flow; sign-off)
     - 2.8165 mW (standard cells 0.110: SLVT 0.018, LVT 0.092); sign-off 2.83 mW
     - 2.918 mW; sign-off 2.95 mW
     - 2.83 mW (sign-off)
   * - power at TT, workload (sign-off)
     - 62.74 mW
     - 63.17 mW
     - 62.92 mW
   * - cell area (sign-off)
     - 11,277.3 um2
     - 11,600.7 um2
     - -
   * - hold buffers after the tree / final (make hold-report)
     - 1,464 (scan 131, memory 56, port 0, other 1,277) / 1,843 (300, 67, 0, 1,476)
     - 3,258 (1,006, 52, 0, 2,200) / 4,698 (1,495, 74, 0, 3,129)
     - - / 4,783
   * - setup func SS (sign-off): outputs / registers
     - +89.6 / +95.3 ps
     - +115.4 / +123.9 ps
     - +103.1 / +88.2 ps
   * - setup func TT, FF (outputs / registers)
     - +130.0 / +276.3; +151.3 / +370.9 ps
     - +147.8 / +298.9; +165.3 / +392.1 ps
     - -
   * - hold func SS, TT, FF (sign-off)
     - +16.5, +9.1, +2.5 ps
     - +27.5, +16.0, +9.5 ps
     - +28.7, +16.8, +9.6 ps
   * - shift setup SS, FF / hold SS, FF
     - +4,799.3, +4,860.9 / +16.5, +2.5 ps
     - +4,821.7, +4,872.5 / +27.5, +9.5 ps
     - -
   * - crossings' hold at FF (views): core to cfg / cfg to core
     - 29.5 / 30.2 ps
     - 45.5 / 30.4 ps
     - 22.7 / 42.0 ps
   * - core_clk insertion (skew) SS / TT / FF
     - 267.4-334.4 (67.1) / 202.7-254.6 (51.9) / 166.2-210.2 (44.0) ps
     - 275.7-338.8 (63.1) / 206.4-257.8 (51.4) / 166.9-213.0 (46.1) ps
     - -
   * - cfg_clk insertion (skew) SS / TT / FF
     - 276.5-285.2 (8.8) / 207.1-212.7 (5.6) / 165.6-170.3 (4.7) ps
     - 304.7-308.3 (3.6) / 228.4-231.4 (3.0) / 183.1-186.3 (3.2) ps
     - -
   * - IR drop at the bumps, VDD / VSS (sign-off)
     - 1.91% / 2.21%
     - 2.02% / 2.46%
     - 1.99% / 2.42%
   * - global-route overflow
     - 0 tracks
     - 3 tracks (pending)
     - 7 tracks
   * - bench figures
     - interval 125, host 80, update 99, forward 6, copy 49, same-line 60, exempt wait 744
     - same
     - same, no exempt
   * - coverage; sign-off mutants
     - 99.1% / 98.7%; 30 of 30, 15 of 20
     - 99.1% / 98.7%; 30 of 30, 15 of 20
     - 99.1% / 98.6%; 29 of 30, 15 of 20

Figures below release 1.4's, and why:

- Setup at every corner falls toward the aim by design (P2): the recovery stage and the last stage take cells
  back to LVT and down a size wherever a path keeps the aim plus its guard. The worst SS paths are named
  under Worst paths.
- Hold at SS, TT and FF falls by design (P5): repair on estimated wires aims at 0 ps and the last stage at
  5 ps on extracted wires, where release 1.4 kept 10 ps and padded every end that met within a few ps.
  The worst FF end is named under Worst paths.
- Crossing ``core_clk`` to ``cfg_clk``: 29.5 ps at FF in the views, release 1.4 45.5 ps. The crossing's
  constraint carries 30 ps of hold uncertainty (the 20 ps ``cfg_clk`` allowance over the flow's 10), and the
  last stage repairs to 5 ps over it on the extracted layout, where release 1.4's 10 ps margin on estimated
  wires padded it further; ``cfg_clk`` also arrives 33 ps before ``core_clk``'s mean at SS (``clock_match``
  30 ps). The figure stays over the 20 ps that ``make check-crossings`` asks.
- ``core_clk`` skew at SS 67.1 ps (release 1.4 63.1 ps) and insertion up to 334.4 ps: the tree is built
  anew on the new placement; both stay inside the 80 ps and 350 ps limits.

Setup aim
---------

``scripts/spare_stage_delays.tcl`` on release 1.4's ECO'd layout (the clean-clone build of commit 4122d08,
``FLOW_DIR=<that build>/eco REPORT_CORNERS=slow``), the worst setup path at SS through each of the four gated
N lines:

.. code-block:: text

   chain _001642_: copy_interval[0] QN (SDFHx1) -> spare_0_nor2_0 28.5 ps -> spare_0_inv_1 33.6 ps
     nets 46.9 um 1.61 ps, 1.6 um 0.07 ps, 16.7 um 1.34 ps
   chain _001643_: copy_interval[1] QN -> spare_7_nor2_0 24.8 ps -> spare_7_inv_1 38.1 ps
     nets 15.8 um 1.21 ps, 1.6 um 0.07 ps, 14.6 um 1.36 ps
   chain _001644_: copy_interval[2] QN -> spare_0_nor2_1 23.2 ps -> spare_0_inv_0 35.0 ps
     nets 12.7 um 0.63 ps, 2.1 um 0.09 ps, 17.6 um 1.67 ps
   chain _001645_: copy_interval[3] QN -> spare_6_nor2_1 22.3 ps -> spare_6_inv_1 35.6 ps
     nets 13.2 um 0.63 ps, 1.9 um 0.07 ps, 20.1 um 1.61 ps
   spare_stage_delays: 4 chains, 8 stages: mean 30.1 ps a stage, largest 38.1 ps
   spare_stage_delays: wire 164.9 um, 10.36 ps: 0.0628 ps a um over all nets, largest 0.0948 ps a um

Aim = 2 stages x 38.1 ps + 4 x 25 um x 0.0948 ps/um = 76.2 + 9.5 = 85.7 ps, rounded up to 86 ps
(``setup_margin``; the goal ``setup_slack_ns`` at least 0.086). The stage delays carry the loads that release
1.4's stages drove, up to 20.1 um; priced at a full 25 um of load, the aim would be about 105 to 115 ps
(design review R4; specification, Known limitations). Sign-off reads 89.6 ps at SS on the release layout.

Repair and recovery
-------------------

Setup repair now changes only the cells of failing paths. The stock repair of the earlier flow, on the same
netlist (the first 1.5 build, setup aim 86 ps), resized 24,922 cells at placement (14,978 to another Vt),
18,768 after the tree (12,151) and 7,619 on global routes (4,342), when 313 ends and fewer failed; with
``-few_cells`` the release build resized 5 cells at placement and 243 on global routes (103 to another Vt);
after the tree it changed none and left the worst path at -56.9 ps (into the enable of ``clockgate$_569``),
which the repair on global routes closed (+75.6 ps at SS). SLVT stood at 7.0% before recovery (14.0% at the end
of the first build, which had no recovery).

The recovery stage (``6_2_recover``, release build, ``build/flow/reports/6_2_recover_cells.csv``), on global-
route estimates, aim 86 + 20 ps: worst setup at SS 75.4 ps before and after (a port path from ``cfg_rst_n`` to
``s_axi_wready`` that repair cannot raise), hold at FF -0.8 ps before and after; SLVT 7.0% to 2.4%.

.. list-table::
   :header-rows: 1
   :widths: 14 12 54 20

   * - kind
     - verdict
     - reason
     - cells
   * - Vt (SLVT to LVT)
     - changed
     - 
     - 3,321
   * - Vt
     - refused
     - setup below the aim after the change (at the cell or its drivers)
     - 3,867 (of them 7 already below before)
   * - Vt
     - kept
     - SLVT cell whose paths are under the aim before any change: 11 under 86 ps, 419 at 86 to 106 ps
     - 430
   * - size (one size down)
     - changed
     - 
     - 4,595
   * - size
     - refused
     - slew at the output or a load over 160 ps
     - 6,160
   * - size
     - refused
     - setup below the aim (cell 3,910; a driver 72; before the change 193)
     - 4,175
   * - size
     - refused
     - hold below the floor
     - 627
   * - size
     - refused
     - the design's worst setup would fall
     - 7

The last stage, on the extracted layout, after its repair (setup to 86 ps, hold to 5 ps, setup again) and
after its incremental route: 353 cells to LVT, 3,214 refused (setup under 86 + 5 ps after the change), 346
SLVT cells kept (7 under 86 ps, the lowest 85.5 ps, on the paths that repair left there; 339 at 86 to 91 ps);
SLVT 1.9% (1,403 cells). The SLVT share is under the 5% target, so no list of the paths that keep SLVT cells
is needed; the kept cells with their slack are in the two files above.

Hold buffers
------------

``make hold-report`` (release build; release 1.4 as measured on its release build):

.. code-block:: text

                       after the tree            final layout
                       1.5        1.4            1.5        1.4
   scan                131      1,006            300      1,495
   memory               56         52             67         74
   port                  0          0              0          0
   other             1,277      2,200          1,476      3,129
   all               1,464      3,258          1,843      4,698

The two causes that the plan names, as worked: the 10 ps margin on estimated wires is 0 ps now at the tree
and global-route stages, and the repair no longer pads ends that already meet (it had padded 1,285 such ends
with 1,287 buffers at the global-route stage of one build, and 277 ends with 222 buffers at the last stage).
The skew between the leaf clusters that short paths cross was measured (``make hold-skew-report``,
``runs/hold_1_5.rst``) and not changed: no padded end has its launch and capture under one leaf; 974 of the
final buffers (53%) pad input ports, whose hold the port budgets and derates set; 709 sit between two leaves
of one clock, where the trees are balanced within 1.1 ps on average and the 14 ps of skew is the derate; at
zero skew at most 413 of them would go, 348 of those behind clock gates. The target (at most 3,500) is met
with the margins alone.

IR drop
-------

Sign-off's ``ir`` check on the routed layout, fed at the integration notes' bumps (120 points a net) with the
workload's power (62.74 mW): **VDD 1.91% (13.4 mV, at the copy-table memory
``u_copy_table.g_bank[1].g_macro[0]``, x 264.9 um, y 53.0 um), VSS 2.21% (15.4 mV, at a cell on the north edge,
x 162.8 um, y 187.4 um)**, under release 1.2's 1.99% and 2.42% (target) and release 1.4's 2.02% and 2.46%.
``make ir-map IR_STAGE=final`` with the release run's own instance power (730,297 of 730,297 instances matched)
reads 13.39 mV (1.91%) and 15.45 mV (2.21%) at the same places. The middle bank channel, where release 1.3
read its worst points (``clock_memory_8`` and the leaf buffer at x 111.6 um), is no longer the worst on either
net: with the narrowed halos its rails cross both straps at its ends again.

The halos that ``flow/grid.tcl`` narrows in the release build (its log, ``grid: halos narrowed``), west / east
in um, 2.000 where a side keeps the 2 um halo: the 11 sides that release 1.3 widened and its trial narrowed,
``g_bank[0]``, ``[3]`` and ``[6]`` ``u_sram_high`` 1.856 / 1.350, ``g_bank[1]``, ``[4]`` and ``[7]`` ``u_sram_low``
1.234 west, ``g_bank[2]`` and ``[5]`` ``u_sram_low`` 0.968 east; the west ends of the middle bank channels, whose
rails started 0.06 um east of the VSS strap at x 109.2 to 110.8 um (``clock_memory_7``'s channel),
``g_bank[1]``, ``[4]`` and ``[7]`` ``u_sram_high`` 0.346 east (the memories' pin side; their pins are reached on
M4 over the narrowed halo, and the detailed route ends with no violation); and by the same rule, a strap
whole inside the halo, ``g_bank[2]`` and ``[5]`` ``u_sram_high`` 0.354 west. 16 sides in all; the free list and
the four copy-table memories keep their widened halos (2.282 to 3.486 um).

.. image:: ir_map_1_5_VDD.png

.. image:: ir_map_1_5_VSS.png

Global route
------------

Each attempt starts from release 1.5's own repaired congestion report, with the aim, the repair options,
recovery, the hold settings and the narrowed halos in.

- Start. The repair on global routes (``6_1_global``) ends at 0 tracks over the adjusted capacity. The
  recovery stage then routed the design again whole, as ``6_1_global`` does after its repair, and came out
  2 tracks over in the working build of the first recovery stage with the slew guard (5 in one earlier
  build, 2 in another): a horizontal gcell edge over ``g_bank[7].u_sram_high`` at x 98.6 um, y 69.0 um
  (capacity 4, usage 5; M6 alone over the memory), and a vertical edge at x 113.4 um, y 95.2 um in the
  middle bank channel, on the VDD stack column of the strap at x 112.8 to 114.4 um, crossed by the clock
  trunk (capacity 6, usage 7). Release 1.3's gcells (x 235.4 um and the VSS stack column at x 239.6 um)
  appeared in the build with 5 tracks (x 239.4 um, y 55.3 and 84.4 um).
- Attempt 1. The cells that recovery changes keep their places but for legalization, so the route that
  fitted after the repair should stand: the stage routes only the nets of the changed cells again
  (``global_route -start_incremental`` before recovery, ``-end_incremental`` after legalization). 0 tracks
  over the adjusted capacity; the detailed route ends with 0 violations, and setup at SS reads 75.4 ps after
  the stage, as before it. This is the release flow (``flow/recover.tcl``).

The ``global_route_overflow`` row is removed from ``signoff/pending``. One caution on the figure: the
incremental route stores no congestion markers when it has none, and the stage's report then holds the
markers of the route before it (``6_1_global``'s whole route, which had no overflow), so a stage with none
of its own is counted against those; the count cannot read lower than the route before it.

Spares
------

Release 1.3's mix and rules, every group whole (the 18 cells that release 1.4 used are synthesized logic now):
70 groups, 1,260 cells (release 1.3: 68 and 1,224 under the same rules; the narrowed halos change the rows the
groups may take). ``doc/spare_table.csv`` renewed by ``make spare-table``; ``make check-spares`` passed on the
final DEF and database, and ``make check-spares-faults`` caught the cut input and the gated flop.

Sign-off and own checks
-----------------------

Every locked limit and goal: ``goals`` 23 of 23 (the recovery goals ``setup_slack_ns`` 0.08959 at least 0.086,
``power_mw`` 62.736 at most 63.0, ``cell_area_um2`` 11,277 below 11,600.6; every bench goal, the exempt wait
744 at most 941). Project checks in the clean-clone ``make signoff`` (``make own-checks``), all passing:

- ``route-clock-report``: ``core_clk`` 267.4 to 334.4 ps SS (skew 67.1), 202.7 to 254.6 TT (51.9), 166.2 to
  210.2 FF (44.0); ``cfg_clk`` 276.5 to 285.2 SS (8.8), 207.1 to 212.7 TT (5.6), 165.6 to 170.3 FF (4.7);
  limits 350 ps (``core_clk``), 420 ps (``cfg_clk``) and 80 ps of skew.
- ``check-views``: the LEF against the final DEF (835 signal pins); the models at most 0.3 ps better and
  17.2 ps worse than the netlist at SS, 0.2 / 9.8 at TT, 0.1 / 4.9 at FF. ``check-pins``: 835 pins equal
  ``flow/pins.csv``.
- ``check-crossings``: ``core_clk`` to ``cfg_clk`` 29.5 ps, ``cfg_clk`` to ``core_clk`` 30.2 ps of hold at FF in
  both modes (at least 20 ps).
- ``check-model-period``, the memory release check (21 memories, none 256x128, in both netlists), the scan
  flush (16 of 16 chains; the cut-chain copy fails on chain 5 alone), the four-state check, ``check-final``
  (utilization 55.5%, 16 memory sides with a narrowed keep-out, 0 failures), ``check-grid-drc`` (0 markers on
  VDD or VSS; 8 on the copy with faults drawn), ``check-floorplan-faults``.
- ``check-recovery``: SLVT 1.9% (at most 5%), leakage at TT 2.8165 mW (at most 2.87), 1,843 hold buffers (at
  most 3,500); ``check-recovery-faults``: each fails on release 1.4's figures (14.6%, 2.918 mW, 4,698).

Worst paths
-----------

From sign-off's ``slack`` check on the release layout (the working build with the equal DEF, ``signoff run
--only slack,electrical``; the release run gives the same figures, ``runs/final_signoff.rst``):

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - check
     - slack
     - path
   * - setup, outputs, SS
     - +89.6 ps
     - ``cfg_rst_n`` to ``s_axi_wready``: the reset's path to the write-ready output under its
       ``set_max_delay`` of 1.25 ns with 1.0 ns of output budget; every cell on it is SLVT already
       (input buffers, ``OA222x2``, ``NOR2x1``, output buffer), and repair cannot raise it further; it
       sets ``setup_slack_ns``
   * - setup, registers, SS
     - +95.3 ps
     - ``u_count_side.u_intake.u_input.out_data[27]`` to ``u_count_side.u_intake.queue_count[7][1]``
   * - setup, TT / FF
     - +130.0 / +151.3 ps
     - the same output path; registers +276.3 and +370.9 ps (``host_req_valid`` to ``clockgate$_569/ENA``)
   * - hold, FF
     - +2.5 ps
     - ``u_count_side.g_bank[2].u_bank.w_line[46]`` to the memory's ``wd_in[46]`` (the memories ask 50 ps
       of hold; the last stage repaired it to 5 ps in the flow's extraction, which read 2.5 ps more
       than sign-off here)
   * - hold, TT / SS
     - +9.1 / +16.5 ps
     - TT: ``spare_52_sdfh_1/QN`` to ``spare_52_sdfh_0/SI``, a scan link between two spare flops; SS:
       ``g_bank[1].r_page[0]`` to ``c_index[3]/SI``
   * - shift
     - setup +4,799.3 ps SS; hold as func
     - outputs as func; registers +5,017.1 ps SS

In the flow's own report of the final layout (``8_eco_func_slow_setup.rpt``) the worst SS path of
``core_clk`` is +84.5 ps, from the input ``remap_ack_map[21]`` to ``u_break.u_remap_table.ahead[4][3]`` (release
1.4's worst was the same kind of path, ``remap_ack_map[18]`` to ``ahead[4][2]``), and the reset's output paths
read +85.5 to +87.3 ps; sign-off reads every one of them at or above its +89.6 ps.

Pictures
--------

The final layout: ``runs/layout_routed.png`` (``make route-picture`` on the working build whose DEF equals the
release build's). IR maps: ``runs/ir_map_1_5_VDD.png`` and ``runs/ir_map_1_5_VSS.png`` (``make ir-map IR_STAGE=final`` on the release build with its sign-off run's instance power).
