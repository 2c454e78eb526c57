Release 1.3
===========

Release 1.3 is the next all-layer build of ``revelry_sce``: the RTL with the copy interval of release 1.2
folded in, spare cells for later metal-only fixes, the release 1.1 grid's weaknesses removed, and the 20 ps
``cfg_clk`` allowance enforced on the crossings. Release commit: **855dbd5**.

The release runs
----------------

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8`` in a clean clone of
  commit 855dbd5 with an empty ``build/`` (a link to an empty folder), 2026-12-26 04:51 to 05:42 (50.5
  minutes): every stage from the committed files to the final GDS, the routed stages' timing, the views,
  the whole sign-off run and the project's own checks. Sign-off: **SIGNOFF PASS, 28 passed**; not
  applicable: ``lock`` (that clone stood where no locked limits could be found beside it), ``frozen``,
  ``antenna``, ``levels``, ``faults``, ``record`` (it wrote the 20 figures of ``runs/signoff.csv``). Every
  project check passed (make exit 0). The record is commit e953a22.
- ``signoff run signoff/revelry_sce.toml -j 10 --release`` on that build, from a clone of commit e953a22
  beside the locked limits, 05:53 to 06:33 (39.5 minutes): **SIGNOFF PASS, 30 passed**, ``lock`` 2 of 2,
  ``record`` 22 of 22 within bounds; not applicable: ``frozen``, ``antenna``, ``levels``, ``faults``.
- A working build of the same commit at the same thread counts wrote a final DEF and netlist byte-identical
  to the release build's.
- CI: ``.ci/run`` with an empty HOME on a clean clone of commit e953a22 (the code of 855dbd5), 06:36 to 07:18:
  ``make ci`` passed (exit 0; the source checks, the flow through placement with its checks, the router's
  check of the grid, the equivalence proof and the early run).

RTL
---

The 1.3 RTL and bench equal release 1.2's patched copy line for line. Made at HEAD (commit 855dbd5) by:

.. code-block:: text

   mkdir /tmp/r12src
   git archive 5dd55aa rtl tb eco/copy_interval.patch | tar -x -C /tmp/r12src
   patch -p1 -s --no-backup-if-mismatch -d /tmp/r12src < /tmp/r12src/eco/copy_interval.patch
   diff -r /tmp/r12src/rtl rtl && diff -r /tmp/r12src/tb tb && echo "diff: empty (rtl/ and tb/)"
   diff: empty (rtl/ and tb/)

The patch went in as commit 6e2df1e, and no later commit touches ``rtl/`` or ``tb/``. The hand-made mutants
of the new logic on this RTL: ``runs/rtl_1_3_mutants.rst`` (29 killed, 4 argued unobservable, as in 1.2).

Before and after
----------------

Release 1.3 from the release runs above; release 1.2 from its own release run (commit 5dd55aa,
``runs/eco_1_2.rst``). "Sign-off" is the ``--release`` run; clock and crossing figures come from the project's
own checks in the clean-checkout ``make signoff``.

============================================  ===========================  ===========================
figure                                        release 1.3                  release 1.2
============================================  ===========================  ===========================
cells synthesized                             61,028                       61,028 (patched RTL)
cells final (taps and fillers aside)          75,521, of them 1,224        73,982
                                              spares in 68 groups
hold buffers                                  4,698                        4,783
utilization (floorplan check)                 56.1%                        56.0%
SLVT share of cells                           14.6%                        1.5%
setup, func, register to register             +123.9 SS, +299.9 TT,        +88.2 SS, +289.9 TT,
                                              +392.3 FF ps                 +390.9 FF ps
setup, func, to outputs                       +115.4 SS, +147.8 TT,        +103.1 SS, +141.4 TT,
                                              +165.3 FF ps                 +162.8 FF ps
hold, func and shift                          +27.5 SS, +16.0 TT,          +28.7 SS, +16.8 TT,
                                              +9.5 FF ps                   +9.6 FF ps
setup, shift (outputs)                        +4821.7 SS, +4854.8 TT,      +4810.1 SS, +4849.0 TT,
                                              +4872.5 FF ps                +4870.4 FF ps
crossings' hold at FF (views)                 core to cfg 45.6 ps,         22.7 ps, 42.0 ps
                                              cfg to core 62.7 ps
core_clk insertion, skew                      275.7-338.8 ps, 63.1 SS;     273.2-338.8, 65.7 SS;
                                              206.4-257.8, 51.4 TT;        205.6-258.4, 52.8 TT;
                                              166.9-213.0, 46.1 FF         167.5-214.9, 47.5 FF
cfg_clk insertion, skew                       304.5-307.9 ps, 3.4 SS;      302.8-307.2, 4.4 SS;
                                              228.2-231.1, 2.9 TT;         226.2-230.5, 4.3 TT;
                                              183.0-186.2, 3.2 FF          181.0-186.2, 5.3 FF
clock-pin slew at TT                          31.4 ps                      32.2 ps
static IR drop at the bumps                   VDD 2.02% (14.2 mV),         VDD 1.99% (13.9 mV),
                                              VSS 2.46% (17.2 mV)          VSS 2.42% (16.9 mV)
power at TT (workload)                        63.17 mW, leakage 2.95       62.92 mW, leakage 2.83
global route over the adjusted capacity       3 tracks                     7 (release 1.1's route)
detailed route, DRC, LVS                      0 violations; 0 beyond       the same
                                              stock rules; 7 of 7
============================================  ===========================  ===========================

Setup is above release 1.2's at every corner and mode: setup repair now aims 100 ps over setup at SS
(``setup_margin``), where it stopped at zero before; the price is the SLVT share (14.6%, limit 25%) and 0.12
mW of leakage. Hold ends below release 1.2's by 1.2 ps at SS, 0.8 ps at TT and 0.1 ps at FF. Each worst
hold path is a scan link between neighbouring flops (``QN`` to ``SI``): at SS
``u_copy_table.op_set[5]`` to ``op_set[3]``, at TT ``u_break.u_remap_table.valid[11]`` to ``acked[7]``, at FF
``u_count_side.g_bank[6].u_bank.chk_rsp_count[2]`` to ``chk_rsp_count[9]``. Hold repair works to a margin at
FF (10 ps on estimated wires, 5 ps in the ECO stage on extracted ones), and SS and TT follow from it; the
links moved because the chains were stitched anew over the new placement and the spare flops.

Worst paths (sign-off, ``--release`` run):

- setup, func, SS: ``cfg_rst_n`` to ``s_axi_awready``, +115.4 ps (an output); register to register
  ``u_break.u_remap_table.map[1][18]`` to ``u_count_side.u_intake.queue_count[7][1]``, +123.9 ps;
- setup, func, TT and FF: ``remap_ack_map[18]`` to ``u_break.u_remap_table.ahead[4][2]``, +299.9 and +392.3 ps;
- hold: the three scan links above; outputs' hold ``u_regs.s_axi_rdata[12]`` to its port, +80.5 SS,
  +55.3 TT, +39.7 FF ps;
- shift: ``core_rst_n`` to ``u_count_side.g_bank[7].u_bank.replay_valid[1]``, +4976.9 ps SS.

Static IR drop: not within release 1.2's figures
------------------------------------------------

Sign-off reads 2.02% on VDD (14.2 mV at ``clock_memory_8``, x 119.4 um, at the north edge) and 2.46% on VSS
(17.2 mV at ``clkbuf_leaf_14_clock_trunk_net_2``, x 111.6 um, y 155.5 um), under the 3% limit but above
release 1.2's 1.99% and 2.42%, which release 1.3 was to keep. Both points lie in the channel of the middle
bank column, where the grid's rule G4 widened the halo of ``g_bank[1].u_sram_low`` past the VDD strap at
x 120.0 to 121.6 um: the rails of that channel's rows, 9 um long, lost their crossing with that strap and
kept one VDD stack each, and the memory clock buffers and leaf buffers at the channel's north end draw
through them. Release 1.2's rails reached into that strap and kept a stack there. The flow's own analysis
(``make ir-map IR_STAGE=final`` with this run's instance power) reads the same figures.

A variant that narrows the halo beside the count-bank memories instead, so that the rows reach past the
strap on the memory's side and keep that crossing (11 memory sides, halos of 0.97 to 1.86 um), was built
from the working tree after the release build: its flow routed with 0 violations, 1 track over the adjusted
capacity, setup +109.2 ps at SS and hold +10.2 ps at FF in the flow's reports, and the floorplan check and the
router's check of the grid passed; the flow's own analysis, with the release run's instance power (93% of
the instances matched by name), read 1.94% on VDD and 2.38% on VSS. ``make views`` then stopped on it: the
arcs between a full adder's outputs change ``core_clk``'s least period in the SS model (1103.3 ps with them,
1102.0 without), which the model writer cannot carry, and the hand-off script stops rather than write that
model. The variant is not in the release; the drop stays open.

Spares, grid, crossings and checks
----------------------------------

- Spare cells: 68 groups, 1,224 cells; every cell within 20.2 um of a group, the copy table's within 18.9 um
  (``runs/spares.rst``, ``runs/layout_spares.png``); ``make check-spares`` passed on the final DEF and the
  final database, and ``make check-spares-faults`` caught both faults (a cut input, a spare flop behind a
  clock gate).
- Grid: the floorplan check passed (2,358 memory supply pins, each with a stack; 274,300 supply via ends,
  none joining nothing; 6,185 memory stacks); ``make check-floorplan-faults`` caught the missing V6 and the
  pin without stacks; ``make check-grid-drc``: 0 markers on VDD or VSS on the grid alone, 8 with the faults
  drawn (``runs/ir_closure.rst``).
- Global route: 3 tracks over the adjusted capacity, in the copy-table channel beside the stack columns,
  after three attempts (``runs/routing_closure.rst``); pending.
- Crossings: ``make check-crossings`` passed (45.6 and 62.7 ps at FF in func and shift); its fault target
  caught five damaged copies (``runs/crossings_1_3.rst``).
- Pins: ``make check-pins`` passed, 835 pins equal to release 1.2's.
- Scan: the flush passed on all 16 chains of the final netlist (944 or 945 flops on ``core_clk``, 133 on
  ``cfg_clk``), and its cut-chain copy failed on chain 5 alone.
- Four-state check (``make four-state``), memory release check on the synthesized and final netlists, the
  views' checks (LEF 835 pins; models at most 0.2 ps optimistic, 10.9 ps pessimistic at SS) and the hold
  report: passed.
- Sign-off's mutants: 29 of 30 caught (1 set aside), control 15 of 20 (2 proved equivalent); coverage 99.1%
  of lines and 98.6% of branches; bench 16 of 16 with the goals met (interval figure 125; host 80, update 99,
  forward latency 6, copy 49, same-line 60 at N = 0); gate-level simulation 24 of 24; equivalence 6 of 6 and
  every register proved against the RTL.

The layout
----------

``runs/layout_routed.png`` (``make route-picture`` on the release layout) and ``runs/layout_spares.png``
(the spare groups over the memories and cells).
