Release 1.4
===========

Release 1.4 adds ``CONTROL[2]``, urgent exempt, to release 1.3 as a metal-only change: 18 of release 1.3's
spare cells wired anew in the metal and via layers, on release 1.3's routed database rebuilt by make
(specification, Urgent exempt (release 1.4); ``doc/interface.rst``, Urgent exempt). This record gives the
release runs, the figures against release 1.3, the change itself and the worst paths.

The release runs
----------------

Release commit 4122d08. In a clean clone of it beside the lock (``build/`` a link to an empty folder), ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8`` (2026-12-26, 11:51 to 12:51, 60.1 minutes) built every stage of release
1.3 from the committed files (synthesis to the final GDS, about 4 minutes), held that start equal to release
1.3's final netlist, DEF and GDS (``eco_start_digest: PASS``, 3 files), synthesized the patched RTL, ran the ECO
stage (about 3 minutes), the ECO'd layout's timing reports and views, the whole sign-off run of
``signoff/revelry_sce_eco.toml`` (**SIGNOFF PASS, 30 checks passed**, ``lock`` 1 of 1; ``record`` not
applicable, as it wrote ``runs/signoff.csv``) and every project check of ``make eco-checks`` (make exit 0).
The record is commit ff27249. ``signoff run signoff/revelry_sce_eco.toml -j 10 --release`` on that build, from a
clone of the record commit: **SIGNOFF PASS, 31 checks passed**, ``lock`` 1 of 1 and ``record`` 23 of 23 items passed (12:44 to 13:30, 45.5 minutes).

CI: ``.ci/run`` with an empty ``HOME`` on a clean clone of commit 4122d08 (``make ci``: the source checks of both
configurations, the flow through placement with its checks and the equivalence proof, and the early run)
ended with status 0 in 86.1 minutes (12:35 to 14:01, beside the release runs).

An earlier clean-clone run of commit 31008db, whose bench lacked the check of the edge at which
``CONTROL[2]`` acts (the rest is the same; ``runs/rtl_1_4_mutants.rst``), also ended SIGNOFF PASS with 30
checks passed and every project check passing, in 58.9 minutes; its ECO layout, netlist and views equal
those of the release build byte for byte, and so do those of the working builds (the ECO at its pinned 8
threads), which is also the layout that the checks of the design review read.

Before and after
----------------

Release 1.4 from the release build; release 1.3 from its own release run (commit 855dbd5,
``runs/release_1_3.rst``). "Sign-off" is the sign-off run; clock, crossing and change figures come from the
project's own checks in the clean-clone ``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - figure
     - release 1.4
     - release 1.3
   * - cells final (taps and fillers aside)
     - 75,521: the same cells in the same places
     - 75,521, of them 1,224 spares in 68 groups
   * - spares used
     - 18 (2 flops, 16 gates) in groups 0, 5, 6 and 7
     - -
   * - ``[frozen]``
     - cells added, removed, moved, resized 0, 0, 0, 0; base layers, ports, pins, pin order, outline, clock tree, M8, M9, V8: 0 changes
     - -
   * - nets rerouted
     - 38 (goal at most 48)
     - -
   * - hold buffers
     - 4,698
     - 4,698
   * - utilization, SLVT share
     - 56.1%, 14.6%
     - 56.1%, 14.6%
   * - setup, func (register to register at SS; an input at TT and FF)
     - +123.9 SS, +298.9 TT, +392.1 FF ps
     - +123.9 SS, +299.9 TT, +392.3 FF ps
   * - setup, func, to outputs
     - +115.4 SS, +147.8 TT, +165.3 FF ps
     - the same
   * - hold, func and shift
     - +27.5 SS, +16.0 TT, +9.5 FF ps
     - the same
   * - setup, shift (outputs)
     - +4821.7 SS, +4854.8 TT, +4872.5 FF ps
     - the same
   * - the change's own paths (``make eco-path-report``)
     - setup +351.6 SS, +618.6 TT; hold +50.9 SS, +31.6 TT, +19.1 FF ps
     - -
   * - crossings' hold at FF (views)
     - core to cfg 45.5 ps, cfg to core 30.4 ps
     - 45.6 ps, 62.7 ps
   * - core_clk insertion, skew
     - 275.7-338.8 ps, 63.1 SS; 206.4-257.8, 51.4 TT; 166.9-213.0, 46.1 FF
     - the same
   * - cfg_clk insertion, skew
     - 304.7-308.3 ps, 3.6 SS; 228.4-231.4, 3.0 TT; 183.1-186.3, 3.2 FF
     - 304.5-307.9, 3.4 SS; 228.2-231.1, 2.9 TT; 183.0-186.2, 3.2 FF
   * - clock-pin slew at TT
     - 31.4 ps
     - 31.4 ps
   * - static IR drop at the bumps
     - VDD 2.02% (14.2 mV), VSS 2.46% (17.2 mV)
     - the same
   * - power at TT (workload)
     - 63.17 mW, leakage 2.95
     - 63.17 mW, leakage 2.95
   * - DRC, LVS, routing
     - 0 beyond stock rules; 7 of 7; 0 router markers
     - the same
   * - bench
     - 16 of 16; the 1.3 figures unchanged; exempt wait 744 cycles (goal at most 941)
     - 16 of 16
   * - coverage, sign-off mutants
     - 99.1% / 98.7%; 30 of 30, 15 of 20 (the patched RTL)
     - 99.1% / 98.6%; 29 of 30, 15 of 20

Setup at SS, hold, IR and power are release 1.3's to 0.1 ps, 0.01% and 0.01 mW: the worst paths lie away
from the change, and with the bit clear in the workload the used spares hardly switch (power 63.1687 against
63.1684 mW). Three figures end below release 1.3's:

- the crossings' hold from ``cfg_clk`` to ``core_clk`` at FF, 62.7 to 30.4 ps: the worst crossing is now the
  new one, ``spare_0_sdfh_0`` (``cfg_urgent_exempt``) through ``spare_5_nor2_1`` and the two buffers to
  ``spare_6_sdfh_1`` (its core copy). The ECO stage adds buffers until that hold meets 5 ps in the flow's
  constraints, which carry the 20 ps allowance (10.4 ps after two); the views read it with the mode's own
  10 ps, so 30.4 ps against the 20 ps that ``make check-crossings`` asks;
- setup, func, at TT and FF, 0.9 and 0.2 ps: the same path as in release 1.3, the input
  ``remap_ack_map[18]`` to ``u_break.u_remap_table.ahead[4][2]`` (+299.9 to +298.9 ps at TT, +392.3 to +392.1
  ps at FF). None of its nets is among the 38 that the change routed (``make eco-check-nets``), and the mean
  ``core_clk`` arrival that its port budget follows moved by 0.001 ps. The flow's own timing of the path on
  each layout's extraction is equal (+301.95 ps at TT on both, ``func`` constraints, one session a layout), so
  the move is in sign-off's own timing of the same nets; presumably its extraction's coupling to a new wire
  nearby, which was not traced further;
- the ``cfg_clk`` insertion and skew at SS and TT, by 0.1 to 0.4 ps (the mean arrival by 0.4 ps at SS): no
  clock net was rerouted (``[frozen]`` clock tree, 0 changes), so this too is the extraction of the clock
  wires beside the new ones near the register file; not traced further.

Worst paths (sign-off):

- setup, func, SS: ``cfg_rst_n`` to ``s_axi_awready``, +115.4 ps (an output); register to register
  ``u_break.u_remap_table.map[1][18]`` to ``u_count_side.u_intake.queue_count[7][1]``, +123.9 ps;
- setup, func, TT and FF: ``remap_ack_map[18]`` to ``u_break.u_remap_table.ahead[4][2]``;
- hold at SS, TT, FF: the scan links of release 1.3 (``u_copy_table.op_set[5]`` to ``op_set[3]``,
  ``u_break.u_remap_table.valid[11]`` to ``acked[7]``, ``u_count_side.g_bank[6].u_bank.chk_rsp_count[2]`` to
  ``chk_rsp_count[9]``);
- through the change (``make eco-path-report``, one session a corner): setup ``u_break.u_free_list.tries[2]``
  through the window to ``u_copy_seq.next_line[3][3]``, +351.6 ps SS; hold ``u_cfg_bridge.copy_interval[2]``'s
  QN, an N line that the change routed anew, to its scan link ``u_cfg_bridge.core_error_page[6]``, +19.1 ps FF.

Used spares and the nets that the change routed
-----------------------------------------------

From the ECO stage's log (``build/eco/logs/8_eco.log``; ``eco/spares_used.csv`` lists every pin). Distances
are from the spare's centre to the centre of the cells it joins.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - spare
     - master
     - distance
     - function
   * - ``spare_0_sdfh_0``
     - SDFHx1, ``cfg_clk``
     - 6.7 um
     - ``cfg_urgent_exempt``, CONTROL[2]
   * - ``spare_0_nand2_0``
     - NAND2x1
     - 6.2 um
     - ``load_n = NAND2(rn, write_data[2])``
   * - ``spare_0_aoi22_0``
     - AOI22x1
     - 5.1 um
     - the register's next state, ``en ? rn & write_data[2] : q``
   * - ``spare_0_oai21_0``
     - OAI21x1
     - 8.1 um
     - read-back, ``(CONTROL & q) | read_2``
   * - ``spare_6_sdfh_1``
     - SDFHx1, ``core_clk``
     - 9.7 um
     - ``urgent_exempt``, the core copy
   * - ``spare_5_nor2_1``
     - NOR2x1
     - 6.0 um
     - the core copy's next state, ``NOR2(q_n, rst)``
   * - ``spare_6_buf_0``, ``spare_6_buf_1``
     - BUFx2
     - 1.3, 0.6 um
     - hold of the new crossing at FF: -9.1 ps, then 1.0, then 10.4 ps (flow constraints, 30 ps)
   * - ``spare_7_aoi21_0``
     - AOI21x1
     - 11.0 um
     - the window, ``urgent_exempt & (urgent_held | spent)``
   * - ``spare_7_inv_0``
     - INVx1
     - 8.3 um
     - ``spent_n``
   * - ``spare_0_nor2_0`` + ``spare_0_inv_1``; ``spare_7_nor2_0`` + ``spare_7_inv_1``;
       ``spare_0_nor2_1`` + ``spare_0_inv_0``; ``spare_6_nor2_1`` + ``spare_6_inv_1``
     - NOR2x1 + INVx1
     - 11.9 to 17.2 um, inverters 1.4 to 1.9 um from their NOR2
     - N[0] to N[3] into the interval compare, forced to 0 in the window

The 38 nets routed, and why each was:

- 15 new nets: ``u_regs.eco_urgent_exempt_load_n`` and ``u_regs.eco_urgent_exempt_d``;
  ``u_cfg_bridge.eco_urgent_exempt_d``, ``..._hold_0`` and ``..._hold_1``; ``u_copy_seq.eco_exempt_window``,
  ``u_copy_seq.eco_tries_spent_n``, and ``u_copy_seq.eco_interval_taken[0..3]`` and
  ``u_copy_seq.eco_interval_taken_n[0..3]``.
- 4 N lines (``_001642_`` to ``_001645_``, the bridge flops' QN): each gained its NOR2 and lost its 3 or 4
  compare pins, which moved to the line's ``taken_n`` net; the scan link stays.
- 10 existing nets that gained a pin: the write enable ``_040824_`` and its inverse ``_040825_``, the cfg
  side's out of reset ``net11900``, ``write_data[2]`` true ``_025674_``, the read select ``_031785_``, bit 2's
  read term input ``_031792_``, the bridge's reset ``net5719``, ``urgent_held``'s QN ``_001949_``, the spent
  decode ``_023227_``; and bit 2's read term ``_031793_``, whose driver changed from ``_077825_`` to the OAI21.
- 2 used flops' QN nets (``spare_0_sdfh_0_qn``, ``spare_6_sdfh_1_qn``): they gained loads; each keeps its
  scan link.
- 7 tie nets (``spare_0_hi``, ``spare_0_lo``, ``spare_5_hi``, ``spare_6_hi``, ``spare_6_lo``, ``spare_7_hi``,
  ``spare_7_lo``): they lost the used spares' inputs.

No other net moved: ``make eco-check-nets`` finds the DEF equal to the start's outside NETS and the 23
changed and 15 new nets equal to the list; sign-off's ``nets_rerouted`` is 38.

The change on the layout
------------------------

.. image:: eco_change.png

The region south of the middle count banks (x 97 to 223 um, y 0 to 37 um), north up: cells dark grey,
memories light grey, unused spare cells blue, the 18 used spares red, and the wires of the 38 routed nets
by layer (M2 white, M3 yellow, M4 orange, M5 green, M6 cyan, M7 magenta); drawn by
``eco/picture.py`` (``make eco-picture``) from the clean-clone build of commit 31008db, whose ECO layout equals
the release build's byte for byte. The long M6 run to the east is ``urgent_held``'s QN, from the copy sequencer's flop at x 199
um to the window gate in group 7.

Checks
------

From the clean-clone ``make signoff`` (``make eco-checks``): the start equal to release 1.3 (3 files); the
supply nets equal to the start's in 1,603,484 shapes, and its fault cases caught; the used spares held to
``eco/spares_used.csv`` and the other 1,206 to the release 1.3 rules, with 5 fault cases caught; only the 38
listed nets changed in the DEF, and one moved net caught; clock insertion and skew within 350/420 and 80 ps
at every corner; the LEF and the three models against the layout (models at most 0.2 ps optimistic); the
crossings at FF at least 20 ps, with 5 fault cases; the model step's least-period test; no 256x128 memory in
the patched synthesis or the ECO netlist; the scan flush through all 16 chains of the ECO netlist (944 or
945 flops on ``core_clk``, 133 on ``cfg_clk``, the used flops in their chains) and the cut-chain copy
failing on its chain alone; the four-state run of the patched bench; the floorplan rules and SLVT share on
the ECO layout; 4,698 hold buffers, as in release 1.3.

The hand-made mutants of the patch: ``runs/rtl_1_4_mutants.rst`` (22 mutants, 19 killed, 3 argued
unobservable at every port). The bench's runs: ``runs/bench_1_4.rst``. The ECO's own checks and their fault
cases: ``runs/eco_checks_1_4.rst``. The review: ``doc/design_review.rst``, Release 1.4 ECO.

Open
----

- Release 1.3's open items stand: static IR drop 2.02% / 2.46% above release 1.2's 1.99% / 2.42% (the
  narrowed halos change the base layers, so they wait for the next all-layer base); the global route's 3
  tracks over the adjusted capacity (``signoff/pending``); the patch is not folded into the RTL.
- The bench judges the exempt window from the ports, as a superset of the interface's window; the check of
  the edge at which the bit acts is exact only in the case that sets its conditions up.
