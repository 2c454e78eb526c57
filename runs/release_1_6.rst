Release 1.6
===========

Release 1.6 is the 850 MHz speed grade of release 1.5's block: ``core_clk`` at 1.176 ns, the 1:4 clock of a
DDR5-6800 controller, and ``cfg_clk`` at 2.352 ns; scan shift stays at 10 ns (specification, Timing, power, Vt
and area at 850 MHz (release 1.6)). This record gives the release runs, the figures against release 1.5, the
trial at the new periods by class and unit, the attempts that closed it, every RTL and constraint change with
its reason, the mutant results, the global route and its attempts, the IR drop, the gap between the flow's
timing and sign-off's, and the worst paths.

The release runs
----------------

Release commit f9595b3. In a clean clone of it beside the lock (``build/`` a link to an empty folder, ``HOME``
an empty folder), ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8``
(2026-12-26 23:07 to 2026-12-27 00:37, 90 minutes beside other runs) built every stage from the committed files (synthesis to the final GDS about 25
minutes, beside other runs), the routed stages' timing reports and the hand-off views, ran the whole sign-off
run of ``signoff/revelry_sce.toml`` (**SIGNOFF PASS, 29 checks passed**, ``lock`` 3 of 3, ``rebuilt`` 6 of 6, ``goals`` 23 of 23;
``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, ``record`` not applicable as it wrote
``runs/signoff.csv``) and every project check of ``make own-checks`` (all passed; make exit 0).
``signoff run signoff/revelry_sce.toml -j 8 --release`` on that build, from a clone of the record commit d6de22a:
**SIGNOFF PASS, 30 checks passed**, ``lock`` 3 of 3 and ``record`` 23 of 23 items passed (00:40 to 01:46, 66 minutes, beside CI).

The final DEF and netlist of the release build equal, byte for byte, those of the working build whose whole
sign-off run and project checks were read before the release commit (sha256 of the DEF a46df447...990f, of
the netlist 4ae6765c...5743), so the flow repeats at its pinned thread counts (8 and 8). That working run
failed ``rebuilt`` (the views were committed after it, in 21b2ba2) and ``record`` (release 1.5's figures) and
passed the other 28 checks.

CI: ``.ci/run`` with an empty ``HOME`` on a clean clone of commit f9595b3 beside the lock (``make ci``: the
source checks with mutants, the recovery checks' fault cases, the remap table's equivalence proof, the flow
through placement with its checks and the netlist's equivalence proof, and the early run): ended with status 0 in 49 minutes (00:20 to 01:09, beside the release runs). The same on a clean clone of commit 4ab7460
(the release commit with the record, the README and documents) ended with status 0 in 49 minutes (01:12 to
02:01).

Before and after
----------------

Release 1.6 from the release build (the working build's figures, equal by the DEF and netlist above);
release 1.5 from its release build (commit 19c990a, ``runs/release_1_5.rst``). "Sign-off" is the sign-off
run, "flow" the flow's own reports of the final layout; clock, crossing, hold-buffer, leakage and SLVT figures
come from the project's checks.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.6 (850 MHz)
     - release 1.5 (800 MHz)
   * - periods, ``func``
     - ``core_clk`` 1.176 ns, ``cfg_clk`` 2.352 ns; ``shift`` 10 ns
     - 1.25 ns, 2.5 ns; 10 ns
   * - setup, func, sign-off: registers / outputs
     - SS +97.7 / +131.9 ps; TT +247.6 / +257.4; FF +316.1 / +328.5 (aim 86 ps at SS)
     - SS +95.3 / +89.6; TT +276.3 / +130.0; FF +370.9 / +151.3
   * - hold, func, sign-off (shift the same)
     - SS +15.2 ps, TT +11.3, FF +3.6
     - SS +16.5, TT +9.1, FF +2.5
   * - setup, shift, sign-off
     - SS +4642.2 ps (output), FF +4791.1
     - SS +4799.3, FF +4860.9
   * - setup and hold, flow (final layout, func, both corners loaded)
     - setup SS +90.0 ps, FF +305.6; hold SS +20.3, FF +7.0
     - not quoted here (``runs/release_1_5.rst``)
   * - reset assertion through the gate flops (``make check-reset-assertion``, SS)
     - ``core_rst_n`` to ``host_req_ready`` +161.1 ps, to ``upd_req_ready`` +275.4; ``cfg_rst_n`` to the
       AXI4-Lite readies +956.8 to +960.8 (bounds 1176 and 2352 ps)
     - not measured (both bound by 1250 ps; sign-off +89.6 ps on the bypass)
   * - SLVT share (``make check-slvt``)
     - 2.49% (target at most 25%)
     - 1.9% (target 5%)
   * - leakage at TT (``make check-leakage``)
     - 2.8226 mW (standard cells 0.116: SLVT 0.024, LVT 0.092); sign-off 2.83 mW (target 3.05)
     - 2.8165 mW (0.110); sign-off 2.83 (target 2.87)
   * - power at TT, workload (sign-off)
     - 66.54 mW (target 67.5)
     - 62.74 (target 63.0)
   * - cell area (sign-off)
     - 11,333 um2 (target 12,000)
     - 11,277
   * - cells synthesized / final (flow, taps and fillers aside)
     - 60,987 / 72,628
     - 60,843 / 72,644
   * - hold buffers, final (``make hold-report``)
     - 2,256: scan 464, memory 154, port 0, other 1,638; 1,611 after the tree (target 3,500)
     - 1,843: scan 300, memory 67, other 1,476; 1,464 after the tree
   * - crossings' hold at FF (``make check-crossings``)
     - core to cfg 27.9 ps, cfg to core 40.8 ps (limit 20)
     - 29.5, 30.2
   * - clock insertion and skew, ``core_clk`` (``make route-clock-report``)
     - SS 274.9 to 331.6 ps (skew 56.7), TT 210.3 to 253.2 (42.9), FF 170.7 to 210.4 (39.7)
     - SS 267.4 to 334.4 (67.1), TT 202.7 to 254.6 (51.9), FF 166.2 to 210.2 (44.0)
   * - clock insertion and skew, ``cfg_clk``
     - SS 282.6 to 287.7 ps (5.1), TT 210.1 to 213.7 (3.6), FF 167.6 to 170.7 (3.1)
     - SS 276.5 to 285.2 (8.8), TT 207.1 to 212.7 (5.6), FF 165.6 to 170.3 (4.7)
   * - port registers' clock (sign-off ``clocks``, SS)
     - ``core_clk`` 16.8 ps from the mean (bound 58.8), ``cfg_clk`` 1.6 ps (117.6)
     - within the 62.5 ps bound
   * - static IR drop (sign-off ``ir``)
     - VDD 2.08% (14.6 mV), VSS 2.22% (15.5 mV); limit 3%, about 2.05% and 2.38% expected
     - VDD 1.91% (13.4 mV), VSS 2.21% (15.4 mV)
   * - global route, tracks over the adjusted capacity
     - 4 after the repair, 3 after the recovery stage (pending row); detailed route 0 violations
     - 0 and 0
   * - bench figures (sign-off goals)
     - host 80, update 99, forward latency 6, copy 49, same-line 60, interval 125, exempt wait 744 (at most
       941)
     - the same

Setup at TT and FF falls by more than the period's 74 ps because the recovery stage takes every path with slack above
the aim back toward it; hold at FF rises with the last stage's margin (7 ps against 5 ps).

Worst paths (sign-off)
~~~~~~~~~~~~~~~~~~~~~~

- setup, func, SS, registers: ``u_copy_table.s3_index[3]`` to ``u_copy_seq.pending[262]`` +97.7 ps (the copy
  table's compare result into the copy sequencer's pending mask);
- setup, func, SS, outputs: ``u_count_side.g_bank[3].u_bank.sweep_busy`` to ``host_req_ready`` +131.9 ps;
- setup, func, TT and FF: ``host_req_valid`` to ``clockgate$_569/ENA`` +247.6 and +316.1 ps (the host skid's
  clock gate);
- hold, func, SS and TT: ``scan_in[3]`` to ``u_count_side.u_intake.order_page[7][10]/SI`` +15.2 and +11.3 ps;
  FF: ``u_count_side.u_meta_arb.rsp_counts[98]`` to ``g_bank[2].u_sram_high`` ``wd_in[42]`` +3.6 ps;
- shift: ``cfg_rst_n`` to ``s_axi_wready`` +4642.2 ps at SS (the tester's reset in shift).

The worst path of each class of the trial on the final layout at SS in func, from sign-off's slack of every
end (its ``timing/func/SS/sta.tsv``, classed as ``scripts/setup_classes.tcl`` classes them):

.. code-block:: text

   class            worst     path
   copy compare     +97.7 ps  u_copy_table.s3_index[3] -> u_copy_seq.pending[262]
   clock gate       +99.0     u_copy_table.s3_valid -> clockgate$_569/ENA
   memory input    +101.1     u_copy_table.s3_line[4] -> g_bank[4].u_sram_low addr_in[6]
   memory output   +101.2     u_copy_table.g_bank[1].g_macro[1] rd_out[15] -> u_copy_table.s3_bit
   input           +101.6     remap_ack_map[1] -> u_break.u_remap_table.ahead[13][2] (the RTL change's cone)
   register        +104.5     u_break.active -> u_intake.s1_set[1]
   count loop      +110.4     g_bank[1].r_in_c -> g_bank[1].c_line[54]
   output          +131.9     g_bank[3].sweep_busy -> host_req_ready
   reset           +243.3     core_rst_n -> host_req_ready (the bypass; +161.1 ps through the gate flop)

The causes: the trial's classes were closed by the stock repair on global routes (sizing, buffering, SLVT
where a path needs it, then recovery back to LVT), the input class by the RTL change; what is left at the aim
is the copy table's compare, whose result fans out to the copy sequencer, the clock gates and the count banks'
ports (its ``s3_*`` registers start four of the classes' worst paths).

Trial at the new periods
------------------------

The first build is release 1.5's RTL and flow at 1.176 and 2.352 ns, with the reset bounds of G1 in (commit
4a8ec3b: the lock's limits, the periods, the scan budget, the reset bounds), read at SS in ``func`` with OCV,
uncertainty, scan flops and clock gates in, by ``scripts/setup_classes.tcl`` (worst path to every end under the
aim, classed by where it starts and ends, and by the end's unit). No end was under 0 at either stage.

Placement (ideal clocks; the placement database rebuilt at 4 threads from that commit, whose worst slack,
+45.86 ps, equals the 8-thread trial's): 97 ends under the aim.

.. code-block:: text

   class            ends  worst      unit                     ends  worst
   register           39  +45.9 ps   u_count_side.u_intake      15  +45.9
   memory output       2  +50.5      u_copy_table                3  +50.5
   input              38  +52.9      u_break                    38  +52.9
   memory input       18  +61.2      u_intake                    6  +60.3
                                     u_count_side.g_bank[0]     17  +61.2
                                     u_copy_seq                 14  +67.8
                                     u_count_side.u_meta_arb     4  +80.0

Global route, after release 1.5's few-cells repair (flow +25.3 ps at SS, 77 tracks over the adjusted
capacity): 471 ends under the aim.

.. code-block:: text

   class            ends  worst      worst path
   input              48  +20.8 ps   remap_ack_map[14] -> compare -> ack_same -> the count's adder (FAx1)
                                     -> u_break.u_remap_table.ahead[1][3]
   copy compare        2  +35.2      u_copy_table.s2_page[25] -> compare -> s2_bit_reg
   memory input      217  +38.9      g_bank[1].miss_state[0] -> the SRAM port's priority select
                                     -> u_sram_low addr_in[4]
   register          121  +40.7      u_copy_seq.scan_group[2] -> pending[496]
   clock gate         73  +42.2      u_break.u_remap_table.map[6][19] -> clockgate$_770/ENA
   count loop          9  +56.7      g_bank[5].r_in_w -> chk_rsp_count[13] (within one bank)
   output              1  +83.8      g_bank[3].sweep_busy -> host_req_ready
   reset               0  -          (the bypass, after G1; the gate flop path is timed by the own check)

   by unit: u_break 115 (+20.8), u_copy_table 103 (+35.2), g_bank[1] 20 (+38.9), u_copy_seq 59 (+40.7),
   u_count_side.u_intake 21 (+44.9), u_intake 7 (+46.1), g_bank[7] 19 (+51.8), u_cfg_bridge 3 (+56.7),
   g_bank[5] 19 (+56.7), g_bank[0] 21 (+56.9), g_bank[6] 13 (+57.6), u_meta_arb 26 (+61.0),
   g_bank[2] 16 (+66.2), g_bank[4] 14 (+71.2), u_zero_merge 4 (+75.4), g_bank[3] 11 (+78.4)

The repair had stopped with 1,223 ends under its margin, each further step "gaining less than it cost"
(RSZ-9933); the paths carried LVT cells and weak drivers (an INVx1 at 142 ps of slew, AO332x1 cells) that
sizing could still take.

Closure at the cause
--------------------

Each idea was judged at global route, on the trial's tree (``6_1_global`` rerun from its ``5_cts``) or on a
build from the floorplan, reading the classes and the worst paths.

.. code-block:: text

   attempt                                                      global route, SS    ends under aim   tracks
   trial: few-cells repair on global routes                     +25.3 ps (flow)     471              77
   1. repair's area price raised (set_opt_config
      -area_per_period 10, every repair stage)                  +24.0               540              29
   2. stock repair on global routes (trial's tree)              +52.2               40, all input    3
   3. 2 + the remap table's RTL change (commit 73d9a10)         +86.9               0                4

1. The repair's message named its price of area for slack as the limit; raised fivefold, it gained 0.2 ps:
   not the limit. Not kept.
2. The stock repair sizes and buffers the design together (11,170 cells resized, 4,813 to another Vt, 18.5%
   SLVT before recovery). Every class but one reached the aim; the 40 ends left were all
   ``remap_ack_map`` to ``u_break.u_remap_table.ahead`` (worst +53.0 ps, every cell on it SLVT): logic depth,
   not sizing. Kept for the global-route stage only (``global_route_setup_repair_options``); placement, the
   tree and the last stage keep the few-cells repair, and the recovery stage gives back what the paths do not
   need (SLVT 16.5% before it, 3.2% after).
3. The RTL change at that cone (below). With it no end was under the aim on global routes, and the final
   layout meets the aim in sign-off.

Last stage margins. The first routed layout of attempt 3 (commit 4668067, last stage at release 1.5's 86 and
5 ps) read +86.8 ps setup and +5.1 ps FF hold in the flow and +92.6 and +2.2 ps in sign-off. The gap, end by end
(specification, Last stage margins): at most +3.2 ps of setup over the ends within 30 ps of the flow's worst,
at most +7.0 ps of FF hold over those within 10 ps. The last stage now repairs setup to 86 + 4 = 90 ps and FF
hold to 7 ps (commit b7f305f). On the release layout (``make signoff-gap`` in ``make signoff``): setup at most
+1.4 ps (ends within 30 ps of the flow's worst; median -12.4 ps), so the 4 ps cover it; FF hold at most
+8.0 ps over the ends within 10 ps of the flow's worst, at an end that the flow reads at +14.0 ps and sign-off
at +5.9 ps, 1.0 ps over the 7 ps margin, at no end that the margin binds: sign-off's worst FF hold is +3.6 ps
where the flow reads +7.0 ps (a gap of 3.4 ps).

RTL and constraint changes
--------------------------

- Limits and periods (commit 48221c1, the first commit of the release, with the lock's limits file): core_clk
  1.176 ns and cfg_clk 2.352 ns in ``func`` (``core_period`` 1176 in ``constraints/func.sdc`` and
  ``constraints/flow.sdc``), ``design.json``, the bench period of ``make sim``; the scan ports' budget 470 ps
  (40% of 1.176 ns) in the SDC and 0.47 ns in the sign-off settings (G3). Reason: the speed grade and its lock.
- Reset bounds (commit 4a8ec3b, G1): ``cfg_rst_n`` bound by one ``cfg_clk`` period (2352 ps), ``core_rst_n``
  by one ``core_clk`` period (1176 ps). Reason: ``cfg_rst_n`` is released on ``cfg_clk`` and gates only the
  AXI4-Lite readies, which the neighbour samples on ``cfg_clk``; release 1.5's worst path would have ended near
  +16 ps at 1.176 ns with every cell SLVT.
- RTL (commit 73d9a10): ``rtl/sce_remap_table.sv`` selects the new entry's count of same-map entries ahead by
  the acknowledge after the sum (``ack_same ? same_count - 1 : same_count``), where it subtracted ``ack_same``
  inside the sum. Reason: attempt 2's report, the 40 ends of ``remap_ack_map`` to ``ahead`` at +53.0 ps with
  every cell SLVT. The value written is the same in every cycle: ``make remap-equivalence`` proves the module
  equal to release 1.5's (1,540 of 1,540 pairs), and the same proof fails on a copy with ``same_count - 2``. No
  port's cycle behaviour changed, and no bench figure.
- Flow: the stock setup repair on global routes (commit 4668067); the last stage's margins (b7f305f); the
  hand-off SDC writes a latency-free bound only to the outputs that its port reaches (dba518f, R3).
- Checks: SLVT at most 25%, leakage at most 3.05 mW, goals ``power_mw`` at most 67.5 mW and ``cell_area_um2``
  at most 12,000 um2 (commit 1d40d89), each own check seen to fail on a report just over its bar
  (``make check-recovery-faults``, with the SLVT share to 0.01%); ``make check-reset-assertion`` with its fault
  run (dba518f, R1). The clock check's limits (350 ps, 420 ps on ``cfg_clk``, 80 ps of skew) are release
  1.5's, unchanged; it was seen failing on a real layout at 360.2 ps (``runs/clock_gates.rst``). Setup, power
  and area are held by sign-off's goals and IR by its ``ir`` check, which the project does not test.

Mutants
-------

Sign-off's ``mutants`` on the release build: 30 of 30 caught (100%, 1 set aside) and the control set 15 of 20 (75%) (release 1.5: 30 of 30 and 15 of 20). The remap
table's hand-made mutants on its changed lines (``make remap-mutants``, ``runs/rtl_1_6_mutants.rst``): 3 of 10
killed; 5 survive whose difference needs an allocation while its map has a pending, unacknowledged entry,
which the protocol excludes (argued); 2 (``select_ack_valid``, ``select_ack_free``) can reach a port and
survive the locked bench, which never fills the table after such a cycle: listed in ``signoff/pending``. The
locked bench on the changed RTL: 12 of 12 runs BENCH PASS; sign-off's source checks (lock, design, bench,
coverage, mutants) pass, coverage 99.14% of lines and 98.66% of branches.

Global route
------------

The target is no track over the adjusted capacity. The global-route stage ends 4 tracks over after its
repair, the recovery stage's incremental route 3 (the reported figure): a horizontal gcell edge in the bank
row channel at x 102.0 um, y 75.8 um (capacity 18, usage 19) and two vertical edges in the copy-table channel
at x 239.4 um, y 55.3 and 56.4 um (capacity 6, usage 7), on the VSS rail stack column that releases 1.3 and
1.5 met there. The route before the recovery, made whole, had 1 track. Three attempts on that layout:

.. code-block:: text

   attempt                                                           recovery stage   global-route stage
   start (release 1.6 flow)                                          3 tracks         4
   A. the recovery's incremental route with 100 congestion rounds    3
   B. the design routed again whole after the recovery               8 (setup 71.3 ps on global routes)
   C. cells kept to 45% of the copy-table channel (they had
      gathered to 57% beside the stack column, the channel's mean
      41%)                                                           8                16

A left the routes as they were; B and C moved the overflow and added to it (C's tracks fell elsewhere in the
channel and the row channels). None was kept. The bank row channel's cells fill 32% there (limit 60%), so no
density limit there was tried. Pins and macros stay; detailed routing ends with 0 violations and sign-off's
``routing`` passes. The pending row ``global_route_overflow`` gives the figure and what limits it.

IR drop
-------

Sign-off's ``ir`` on the routed layout with the workload's 66.54 mW: **VDD 2.08% (14.6 mV, at
``clkbuf_leaf_10_clock_trunk_net_2``, x 67.9 um, y 170.9 um), VSS 2.22% (15.5 mV, at ``clock_memory_7``,
x 109.8 um, y 187.4 um)**, under the 3% limit. The expectation scaled release 1.5's figures by the power target
(2.05% and 2.38%); VDD reads 0.03 points over it. Its worst point moved: release 1.5's (1.91%) lay at the
copy-table memory ``u_copy_table.g_bank[1].g_macro[0]`` (x 264.9, y 53.0 um), which now reads 14.4 mV, 7% more,
as the power (6%); the new worst point, on the north edge above ``g_bank[0]``'s channel, read 10.6 mV in
release 1.5 and 14.6 mV now (``make ir-map IR_STAGE=final``, each release's own instance power). The cells
within 7 um of it draw less than release 1.5's (0.074 against 0.122 mW), so the rise comes from current along
the rails and straps that feed it from the south (the north-row memories stand flush with the north edge, so
that edge is fed from one side); it was not traced further. VSS reads at ``clock_memory_7`` on the north
edge, about as release 1.5's (2.21%).

.. image:: ir_map_1_6_VDD.png

.. image:: ir_map_1_6_VSS.png

The layout
----------

.. image:: layout_routed.png

The final layout (``make route-picture`` on the working build, whose final DEF equals the release build's),
north up.
