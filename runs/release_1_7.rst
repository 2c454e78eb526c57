Release 1.7
===========

Release 1.7 is release 1.6's 850 MHz block with four faults at the ports mended in the RTL, laid out anew from
the RTL by release 1.6's flow (no flow script, constraint, limit or target changed) and signed off again. This
record gives the release runs, the four mends with their bench runs, the figures against release 1.6, the
worst paths, the global route and the mutant results.

The release runs
----------------

Release commit aa5f08d. Later commits change documents and records, ``signoff/pending`` and
``doc/spare_table.csv`` (the table that ``make check-spares`` reads; no flow stage reads it).

- Clean clone of commit aa5f08d beside the lock (``build/`` a link to an empty folder, ``HOME`` an empty
  folder): ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8`` (2026-12-27 13:37
  to 16:03 (146 minutes for the whole make), beside other runs; synthesis to the final GDS and views in about 12 minutes). Sign-off:
  **SIGNOFF PASS, 29 checks passed**, ``lock`` 3 of 3, ``rebuilt`` 6 of 6, ``goals`` 23 of 23; ``frozen``, ``antenna``, ``levels`` and ``faults`` not applicable, ``record`` not applicable as it wrote ``runs/signoff.csv``. Own checks (``make own-checks``): every one passed but ``check-spares`` and ``check-spares-faults``, which read the committed spare table of release 1.6's placement, so make exited 2; with the table renewed from this placement (commit 6f245ef) both pass on the release build (``check-spares`` PASS, 1,260 of 1,260 cells; ``check-spares-faults`` fails on its faults alone)
- The first clean clone, of commit 1793a8b (the same RTL, bench, constraints and flow, with release 1.6's
  committed views), the same command (12:52 to 15:19, 147 minutes): its final DEF and netlist equal the
  release build's byte for byte (sha256 of the DEF 1673e013..., of the netlist 6730d7c3...), so the flow
  repeats at its pinned thread counts. Its sign-off: SIGNOFF FAIL, 28 checks passed, ``rebuilt`` failed alone
  (the committed views were release 1.6's; the views of aa5f08d come from this build); ``record`` not
  applicable (it wrote ``runs/signoff.csv``). Its own checks passed but ``check-spares`` and
  ``check-spares-faults``, which read release 1.6's spare table; the table was renewed from this build
  (``make spare-table``, commit 6f245ef), and with it ``make check-spares`` passes and
  ``check-spares-faults`` fails on its two faults alone.
- ``signoff run signoff/revelry_sce.toml --release`` was not run for this release: a whole sign-off run took
  about two hours on this machine beside the other runs, and the session's time did not allow a third.
- CI: ``.ci/run`` with an empty ``HOME`` on a clean clone of commit 731ef4d (the release commit with
  documents and the pending rows, before the spare table and the record): ``make ci`` (the source checks with
  mutants, the recovery checks' fault cases, the flow through placement with its checks and the netlist's
  equivalence proof, and the early run) ended with status 0 in 99 minutes (13:59 to 15:38, beside the
  release runs).

The four mends
--------------

Each fault, its cause, the mend and the run that shows it (the run fails on release 1.6's RTL with the bench
of release 1.7, passes on release 1.7's, and fails again with the mend taken back; the commit messages give
the failing lines).

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault (interface rule)
     - cause and mend
     - bench run, on release 1.6's RTL
   * - A request accepted in the cycle of its map's ``remap_ack`` is not redirected (Where requests meet,
       ``remap_ack`` and a request of that map)
     - ``sce_remap_table`` freed an acknowledged entry at the edge that ends the acknowledge's cycle unless an
       input register held its map; a request transferring at that edge is not yet in those registers. The
       acknowledge now only marks the entry (``acked``), and an entry is freed from ``acked`` at the end of a
       later cycle in which no input register holds its map (commit 2210ef2; one term less, no gate or flop
       added). An entry is allocatable one cycle later after its acknowledge: in ``+test=count``'s S4 (16
       remaps held, the 17th break waits) each waiting break fires one cycle later
     - ``ack_cycle``: a read of the written line and a write of another line on the host port, and a clone
       increment on the update port, each transferring in the acknowledge's cycle: 10 errors (read forwarded
       to the old page, a second break and remap of the map, the increment applied to the old page)
   * - A line held for the copy interval issues for a copy its copier has left (Where requests meet, delete
       of a destination during its copy; Normal operation)
     - ``sce_copy_seq`` checked the held candidate only against its copier's state, not against the copy it
       was picked from. ``cand_left`` (one flop) is set in a cycle of the hold in which the copier is out of
       ``COPY`` or cancelled, and a candidate with it set does not issue (commit 45e9859)
     - ``held_line``: the held line's copy cancelled by a delete of its destination, or ended by host writes
       of every line left, while its copier loads a waiting copy; N = 8, 1, 15 with ``CONTROL[2]`` clear and
       set: 27 errors (``copy_req`` of the ended copy after the release, a copy retiring with a line never
       copied, ``COPIES_DONE`` one over, wrong read data)
   * - ``copy_done`` and ``meta_rsp`` during the sweep after a core reset are taken (Resets, ``core_rst_n``)
     - ``sce_meta_arb`` and ``sce_copy_seq`` registered the two valids whenever their synchronous reset was
       low. Both are gated with the end of the sweeps before their input registers (commit ae6f4a5), and
       ``remap_ack_valid`` before the pending-remap table (commit 53cf62d), which is empty then, so that all
       three inputs that the rule names are gated
     - ``sweep_inputs``: a fill, a copy line and a remap outstanding at the reset, answered during the reset
       and the sweep: 6 errors (``COPY_LINES`` one over; writes and a clone after the sweep never served,
       each fill answered with the line of the one before)
   * - A host write whose count check misses never completes while updates of a page on its count line go
       on (Forward port; one host request and one count update a cycle)
     - ``sce_count_bank`` replays a missed update first after its fill but does not replay a missed check,
       which ``sce_copy_table`` retries from E3 and the bank grants only when no replay waits; a replayed
       update of another tag on the same line index took the check's line in every round. Three flops a bank
       (``chk_filled``, ``chk_lost``, ``chk_first``): when an operation's miss replaces a check's fill before
       a check hits, the next check that misses goes ahead of replays on that index after its own fill, until
       a check is granted (commit b87f765). A missed check is thus served by its own fill, at its second fill
       at most; a missed update or internal operation still issues first after its own fill, and a replay
       waits at most one check a lost fill
     - ``check_miss``: in each count bank, the write beside clones and deletes of a page on its line index,
       then a random phase: the write not forwarded after 2,000 cycles (the first case; every case and seeds
       2 to 9 fail as well)

The mend of the fourth fault lets a check lose its first fill once: giving it the first place after every
one of its fills changed other runs (ahead of every replay, ``full_set+interval+exempt`` no longer reached
its exempt-bit port check; ahead of replays on the fill's index, the same-line figure became 61), and the
figures are held exactly.

Bench runs on release 1.7's RTL (``make sim``, and sign-off's ``bench``): the twelve runs pass; every run
ends in the same cycle as on release 1.6's RTL but ``count`` (S4 above), ``random`` seeds 1 and 2 and
``reset_core`` (which meet lost fills of checks) and the run that carries the four new parts. Figures: host 80
and update 99 per 100 cycles, forward latency 6, copy 49, same-line 60, interval 125, exempt wait 744 (at most
941), as release 1.6's.

Before and after
----------------

Release 1.7 from the release build; release 1.6 from its release build (commit f9595b3,
``runs/release_1_6.rst``). "Sign-off" is the sign-off run, "flow" the flow's own reports of the final layout;
clock, crossing, hold-buffer, leakage and SLVT figures come from the project's checks in the same
``make signoff``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.7
     - release 1.6
   * - setup, func, sign-off: worst / registers / outputs
     - SS +94.2 ps (input) / +100.1 / +131.0; TT +264.1 / - / +273.0; FF +345.2 (outputs; registers
       +355.0) (aim 86 ps at SS)
     - SS +97.7 (registers) / +131.9; TT +247.6 / +257.4; FF +316.1 / +328.5
   * - hold, func, sign-off (shift the same)
     - SS +21.4 ps, TT +10.8, FF +4.2
     - SS +15.2, TT +11.3, FF +3.6
   * - setup, shift, sign-off
     - SS +4680.6 ps, FF +4810.7
     - SS +4642.2, FF +4791.1
   * - setup and hold, flow (final layout, func)
     - setup SS +90.0 ps, FF +327.7; hold SS +21.4, FF +5.5
     - setup SS +90.0, FF +305.6; hold SS +20.3, FF +7.0
   * - gap between the flow and sign-off (``make signoff-gap``)
     - setup: flow less sign-off at most +1.1 ps over the ends within 30 ps of sign-off's worst (median
       -13.1); FF hold: at most +5.0 ps over the ends within 10 ps of sign-off's worst; the flow's worst FF
       hold +5.5 ps where sign-off reads +4.2
     - setup +1.4 ps; FF hold +8.0 ps at one end
   * - reset assertion through the gate flops (``make check-reset-assertion``, SS)
     - ``core_rst_n`` to ``host_req_ready`` +162.8 ps, to ``upd_req_ready`` +229.7; ``cfg_rst_n`` to the
       AXI4-Lite readies +999.5 to +1000.8
     - +161.1, +275.4; +956.8 to +960.8
   * - SLVT share (``make check-slvt``)
     - 1.84% (target at most 25%)
     - 2.49%
   * - leakage at TT (``make check-leakage``)
     - 2.8203 mW; sign-off 2.83 mW (target 3.05)
     - 2.8226; 2.83
   * - power at TT, workload (sign-off)
     - 66.84 mW (target 67.5; memories 51.78)
     - 66.54
   * - cell area (sign-off)
     - 11,427 um2 (target 12,000)
     - 11,333
   * - cells synthesized / final
     - 61,722 / 74,341 (utilization 55.8%)
     - 60,987 / 72,628
   * - hold buffers, final (``make hold-report``)
     - 2,196: scan 535, memory 8, port 0, other 1,653; 1,493 after the tree (target 3,500)
     - 2,256: scan 464, memory 154, other 1,638; 1,611 after the tree
   * - crossings' hold at FF (``make check-crossings``)
     - core to cfg 27.2 ps, cfg to core 38.9 ps (limit 20)
     - 27.9, 40.8
   * - clock insertion and skew, ``core_clk`` (``make route-clock-report``)
     - SS 267.2 to 335.8 ps (skew 68.6), TT 205.2 to 257.4 (52.2), FF 169.9 to 212.7 (42.8)
     - SS 274.9 to 331.6 (56.7), TT 210.3 to 253.2 (42.9), FF 170.7 to 210.4 (39.7)
   * - clock insertion and skew, ``cfg_clk``
     - SS 300.9 to 308.4 ps (7.5), TT 224.6 to 230.9 (6.3), FF 179.8 to 185.6 (5.8)
     - SS 282.6 to 287.7 (5.1), TT 210.1 to 213.7 (3.6), FF 167.6 to 170.7 (3.1)
   * - port registers' clock (sign-off ``clocks``)
     - 14.9 ps from the mean at worst (bound 58.8)
     - 16.8 ps
   * - static IR drop (sign-off ``ir``)
     - VDD 2.07% (14.5 mV), VSS 2.16% (15.1 mV); limit 3%, about 2.05% and 2.38% expected
     - VDD 2.08%, VSS 2.22%
   * - global route, tracks over the adjusted capacity
     - 7 after the repair, 1 after the recovery stage (pending row); detailed route 0 violations
     - 4 and 3
   * - bench figures (sign-off goals)
     - host 80, update 99, forward latency 6, copy 49, same-line 60, interval 125, exempt wait 744 (at most
       941)
     - the same
   * - coverage (sign-off)
     - 99.15% of lines, 98.67% of branches
     - 99.14%, 98.66%

The core_clk tree's skew at SS rose from 56.7 to 68.6 ps (limit 80) with the new placement; the leaf
clusters were not reworked (release 1.5's open item). The flow's own end-by-end report in ``make
signoff-gap`` reads its worst setup end at +81.3 ps where sign-off reads +94.2 ps; the flow's stage summary
reads +90.0 ps; the gap report is a report and judges nothing.

Worst paths (sign-off)
~~~~~~~~~~~~~~~~~~~~~~

- setup, func, SS: ``remap_ack_map[16]`` to ``u_break.u_remap_table.ahead[9][3]`` +94.2 ps (the input cone of
  the acknowledge, as release 1.6's +101.6); registers: ``u_count_side.g_bank[5].u_bank.chk_rsp_valid`` to
  ``g_bank[2].u_sram_low`` ``addr_in[0]`` +100.1 ps (a check's response through the copy table's retry into
  another bank's SRAM port, the cone of the fourth mend), ``u_copy_table.s3_index[3]`` to
  ``u_copy_seq.bitmap[6][7]`` +100.3; outputs: ``g_bank[6].u_bank.sweep_busy`` to ``host_req_ready``
  +131.0 ps;
- setup, func, TT and FF: the same input cone, +264.1 and +355.0 ps; outputs +273.0 and +345.2 ps;
- hold, func: SS +21.4 ps (``u_intake.u_host_skid.spare_data[23]`` to ``u_break.u_remap_skid.out_data[54]/SI``),
  TT +10.8 (``s_axi_araddr[7]`` to ``u_regs.read_address[5]``), FF +4.2 (``g_bank[2].u_bank.c_line[121]`` to
  ``w_line[121]``);
- shift: setup SS +4680.6 ps, FF +4810.7 (``cfg_rst_n`` to ``s_axi_wready``); hold as in func;
- reset: ``core_rst_n`` to ``host_req_ready`` +240.9 ps on the test bypass (sign-off leaves the clear-to-output
  arcs out; ``make check-reset-assertion`` times the gate flop path, below).

Placement (ideal clocks) read a worst of -91.9 ps on the fourth mend's cone (``chk_rsp_valid`` of one bank to
another bank's SRAM address); the tree's clock arrivals (memories 20 ps ahead) and the repair on global routes
took it to +118.9 ps on global routes, where the worst end was a clock gate of the remap table.

Global route
------------

The global-route stage ends 7 tracks over the adjusted capacity after its repair, the recovery stage's
incremental route 1 (the reported figure, release 1.6: 4 and 3): a vertical gcell edge in the copy-table
channel at x 242.8 um, y 38.8 um (capacity 5, usage 6), beside the VSS rail stack column where release 1.6's
tracks were. No attempt was made at this layout (release 1.6's three are in ``runs/release_1_6.rst``); the
pending row ``global_route_overflow`` carries it. Detailed routing ends with 0 violations and sign-off's
``routing`` passes.

Mutants
-------

Sign-off's ``mutants`` on the release build: 30 of 30 caught (100%) and the control set 15 of 20 (75%), as
release 1.6; 17 set aside by rule (a RAM's idle pins, unused reads, word order or scan mode). The five
control survivors: ``u_upd_rsp.out_in_valid`` stuck at 0 (``rtl/sce_upd_rsp.sv`` line 61), ``op_line ==
s3_line`` stuck at 0 (``rtl/sce_copy_table.sv`` line 704), the remap table's ``new_page`` write value
inverted (line 122), the remap table's ``valid`` reset stuck at 0 (line 103), ``error_clear_previous`` stuck
at 0 (``rtl/sce_cfg_bridge.sv`` line 86); not answered with tests in this release. The remap table's
hand-made list (``make remap-mutants``, on release 1.7's RTL and bench): 3 of 10 killed, the verdicts of
release 1.6. The lists of the copy interval (34) and of the urgent exempt change (22) were not rerun on
release 1.7's RTL; the interval list's ``gate_at_pick`` edit was renewed so that the list applies.

The layout
----------

.. image:: layout_routed.png

The final layout (``make route-picture`` on the build of the clean clone of commit 1793a8b, whose final DEF
equals the release build's), north up.
