Revelry-SCE release notes
=========================

Release 1.7
-----------

Version 1.7 of ``revelry_sce`` is release 1.6's 850 MHz block (``core_clk`` 1.176 ns, ``cfg_clk`` 2.352 ns,
scan shift 10 ns) with four faults at the ports mended in the RTL, laid out anew from the RTL by release 1.6's
flow and signed off again. Ports, pins, memories, modes, the outline, the grid, the constraints and the
targets are release 1.6's; the bench figures are held exactly (forward latency 6, host 80 and update 99 per
100 cycles, copy 49, same-line 60, interval 125, exempt wait at most 941). The run record is
``runs/release_1_7.rst``.

Changes since 1.6
~~~~~~~~~~~~~~~~~

- A request accepted in the cycle of its map's ``remap_ack`` is redirected (interface, Where requests meet,
  ``remap_ack`` and a request of that map). ``sce_remap_table`` frees an acknowledged entry at the end of a
  later cycle in which no input register holds its map, never at the edge that ends the acknowledge's
  cycle, at which a request or update of that cycle only enters its input register. An entry is therefore
  allocatable one cycle later after its acknowledge, which shows only when the table is full and a break
  waits. The acknowledge no longer reaches ``valid``.
- A line held for the copy interval does not issue for a copy that its copier has left (interface, Where
  requests meet, delete of a destination during its copy; Normal operation). ``sce_copy_seq`` keeps one
  flop, ``cand_left``, set in a cycle of the hold in which the candidate's copier is out of ``COPY`` or
  cancelled; a candidate with it set is dropped when the interval ends, as a cancelled or written line
  already was.
- ``copy_done``, ``meta_rsp`` and ``remap_ack`` that arrive during the sweep after a core reset are ignored
  (interface, Resets): ``copy_done_valid`` and ``meta_rsp_valid`` are gated with the end of the sweeps before
  their input registers in ``sce_copy_seq`` and ``sce_meta_arb``, and ``remap_ack_valid`` before the
  pending-remap table.
- A host write whose count check misses is served while updates of a page on the same count line index go
  on (interface, Forward port). In ``sce_count_bank``, when an operation's miss replaces the line filled for
  a check before a check hits, the next check that misses goes ahead of replayed operations on that line
  index after its own fill, until a check is granted (three flops a bank); a missed update or internal
  operation still issues first after its own fill, and a replay waits at most one check a lost fill.
- Bench: four directed runs, ``ack_cycle``, ``held_line``, ``sweep_inputs`` and ``check_miss``, each of which
  fails on release 1.6's RTL and passes on release 1.7's, share the sign-off run of the cancelled-copy and
  reset-window cases (``+test=reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss``);
  the bench's model expects a redirect up to the edge that samples a map's acknowledge and names a copy
  request to a released page as such. No earlier run, check or figure changed. The bench is no longer a
  locked file.
- Interface and specification: the readies after ``cfg_rst_n`` and in ``test_mode``, the cancel of a copy on
  a delete of its destination, error code 3, the forward timing, address bits 1:0, ``host_req_tag``, the
  ``STATUS``, ``FREE_PUSH``, ``ERROR`` and ``HOST_STALLS`` rows, the counters' read and clear, the count of
  zero at a write, the copy interval's waiting line and the first offer after a pause, and three rows of
  Where requests meet.
- Layout: a new run of release 1.6's flow from the mended RTL (no flow script, constraint or target changed);
  no macro or pin moved.
- Checks: ``make remap-equivalence`` proves release 1.6's remap table equal to release 1.5's and runs at
  release 1.6's commit, f9595b3; CI leaves it out, since release 1.7's table frees an entry one edge later.
  ``make sim SIM_OPT=-O0`` builds the bench without C++ optimization for quick runs.


Release 1.6
-----------

Version 1.6 of ``revelry_sce`` is the next speed grade of release 1.5: ``core_clk`` at 850 MHz (1.176 ns),
the 1:4 clock of a DDR5-6800 controller, and ``cfg_clk`` at 425 MHz (2.352 ns), ``core_clk`` divided by two;
scan shift stays at 100 MHz (10 ns). Function, ports and the cycle behaviour of every port, memories, modes,
the outline, the grid rules and the port budgets in ps are release 1.5's; the bench is locked and its figures
are held exactly. The targets are the specification's section Timing, power, Vt and area at 850 MHz (release
1.6).

Changes since 1.5
~~~~~~~~~~~~~~~~~

- Clocks: ``core_clk`` 1.176 ns and ``cfg_clk`` 2.352 ns in the locked limits file, ``design.json``,
  ``constraints/func.sdc`` and ``constraints/flow.sdc`` (``core_period`` 1176), and the bench period of
  ``make sim``; 10 ns in shift as before.
- Port budgets: unchanged in ps, as the neighbours' delays (500 at ``host_req_*``, 625 at ``fwd_*`` and
  ``copy_*``, 440 at ``meta_*``, ``upd_*`` and ``remap_*``, 1000 of ``cfg_clk`` at ``s_axi_*``), so the
  block's share inside falls by 74 ps a ``core_clk`` period: 736 ps at the north ports, 551 ps at the east
  ports, 676 ps at the host port. The scan ports take 40% of the ``core_clk`` period in whole ps, 470 ps
  (``constraints/ports.sdc``; 0.47 ns in ``signoff/revelry_sce.common.toml``), chain 15 too.
- Reset bounds (``constraints/resets.sdc``): ``cfg_rst_n``, released on ``cfg_clk`` and gating only the
  AXI4-Lite ready outputs, is bound by one ``cfg_clk`` period, 2352 ps; ``core_rst_n`` keeps one ``core_clk``
  period, 1176 ps (release 1.5: both 1250 ps).
- Memory power for IR (limits file): each memory's model draws 2.415 mW at 850 MHz (2.69 pJ of clock-pin
  energy a cycle and 0.129 mW of leakage); ``macro_mw`` of the copy-table memory 0.25 mW (0.22 mW), to reach
  its estimate of 2.5 mW scaled to 2.656 mW; the count and free-list memories are counted above their scaled
  estimates, 1.91 and 1.06 mW, by their models alone. The 21 memories: 51.7 mW (48.8 mW at 800 MHz).
- Targets: setup aim 86 ps at SS unchanged (goal ``setup_slack_ns`` at least 0.086); SLVT at most 25% of the
  cells (5%); leakage at TT at most 3.05 mW (2.87 mW); power at TT in the workload at most 67.5 mW, goal
  ``power_mw`` (63.0 mW): the memories' 51.7 mW, release 1.5's standard cells and wires scaled from 13.96 to
  14.83 mW and 5% of that for sizing and leakage; cell area at most 12,000 um2, goal ``cell_area_um2`` (below
  11,600.7 um2; release 1.5's layout 11,277 um2). As in release 1.5: clock insertion at most 350 ps (420 ps
  on ``cfg_clk``) and skew at most 80 ps at SS, TT and FF; hold at least 0 at every corner and mode,
  crossings at least 20 ps at FF; at most 3,500 hold buffers; no global-route overflow; static IR at most 3%
  a rail, about 2.05% on VDD and 2.38% on VSS expected. The clock at the registers on port paths must stay
  within sign-off's bound of the mean, 5% of the period: 58.8 ps (62.5 ps at 1.25 ns).
- Recovery checks: ``make check-recovery-faults`` runs ``check-slvt`` and ``check-leakage`` on reports typed
  in just over the new bars (``tests/cases/recovery_over_1_6_*.txt``), since release 1.4's figures are under
  them, and fails unless each check fails there; the hold-buffer case on release 1.4's count stays.
- RTL (commit 73d9a10): in ``rtl/sce_remap_table.sv`` the new entry's count of same-map entries ahead
  (``alloc_ahead``) is selected by the acknowledge after the sum (``ack_same ? count - 1 : count``) instead
  of subtracting ``ack_same`` inside the sum: the same value in every cycle, a change of structure because
  ``remap_ack_map`` arrives late from its port (440 ps budget). No port's cycle behaviour changed.
- Flow: setup repair on global routes is the stock repair (``global_route_setup_repair_options`` in
  ``flow/settings.tcl``); placement, the clock tree and the last stage keep the few-cells repair.
- Last stage margins (``flow/eco.tcl``, ``flow/settings.tcl``): the last stage repairs setup to the aim plus
  the measured gap between the flow's extraction and sign-off's, 86 + 4 = 90 ps, and hold at FF to 7 ps
  (5 ps), from the gap measured end by end on the first routed layout at 1.176 ns (``make signoff-gap``;
  specification, Last stage margins).
- Reset assertion: sign-off's timer and the flow's leave a flop's clear-to-output arc out, so they time the
  reset ports through the synchronizers' test-mode bypass only; ``make check-reset-assertion`` (openroad with
  the arcs on) times each reset port's assertion through its gate flop to every ready output on the final
  layout and holds it to the setup aim over its bound; ``signoff/pending`` carries the tool row. The
  hand-off models' reset arcs are the bypass's (integration notes, Resets).
- Hand-off views: rebuilt at 850 MHz (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC per mode); a
  reset port's bound is written only to the outputs that it reaches. No pin moved: the LEF is release 1.5's.
- Interface: ``remap_ack_valid`` and ``remap_ack_map`` are named as the one input that is compared in its
  cycle of arrival rather than registered first (so since release 1.0; no behaviour changed).
- Checks: ``make remap-equivalence`` (in CI) proves the remap table equal to release 1.5's cycle by cycle;
  ``make remap-mutants`` runs the hand-made mutants of its changed lines (``runs/rtl_1_6_mutants.rst``); the
  flow's summaries give the SLVT share to 0.01%.
- Bench (locked, unchanged): its gap at the remap table, found by those mutants, is listed in
  ``signoff/pending``.
- Records: ``runs/signoff.csv`` loses the 21 rows of release 1.4's ``revelry_sce_eco`` configuration, which
  no longer exists; release 1.5's rows stay until the release 1.6 record renews them.
- Documents: the specification, the interface document and the integration notes give the 850 MHz clocks,
  the budgets derived from them, the copy bandwidth (27.2 GB/s at 850 MHz, 25.6 GB/s at 800 MHz), the memory
  power at 850 MHz, the reset bounds and the scan budget; release 1.5's layout figures are marked as release
  1.5's at 800 MHz.
- Bench figures held exactly: 80 host requests, 99 updates, forward latency 6 cycles, 49 copy lines and 60
  same-line updates per 100 cycles, 125 ``copy_req`` transfers in 1,000 cycles at N = 3; exempt wait at most
  941 cycles.

Results: runs/release_1_6.rst

Release 1.5
-----------

Version 1.5 of ``revelry_sce`` is the next all-layer build: release 1.4's urgent exempt change folded into the
RTL, and the leakage, area and hold buffers that release 1.3 spent taken back at their causes. Function,
ports and pins, memories, clocks, modes, the outline, the grid rules and the locked limits are release 1.4's;
the bench is release 1.4's patched bench, held by sign-off's lock. The release runs and their figures are in
``runs/release_1_5.rst``.

Changes since 1.4
~~~~~~~~~~~~~~~~~

- RTL and bench: ``eco/urgent_exempt.patch`` applied to ``rtl/`` and ``tb/`` in a commit of its own (0dea86d),
  equal line for line to release 1.4's patched copy. The exempt run is one of the bench's own runs (entry
  ``+test=full_set+interval+exempt``) and its wait a goal of the main configuration (at most 941 cycles). The
  patch's 22 hand-made mutants run on ``rtl/`` (``make exempt-mutants``, ``runs/rtl_1_5_mutants.rst``). The
  ECO's files and targets (``eco/``, ``signoff/revelry_sce_eco.toml``, ``views/1.4/``, the ``eco-*`` targets)
  left the head; release 1.4 builds from commit 4122d08.
- Setup aim (specification, Setup aim and recovery): 86 ps at SS, from release 1.4's measured delays of two
  spare stages and 4 x 25 um of wire, in place of release 1.3's unmeasured 100 ps; a goal on sign-off's
  ``setup_slack_ns``.
- Repair: setup repair changes only the cells of failing paths (``-few_cells``); hold repair pads only the
  ends under its margin (``-hold_missed_only``), which is 0 ps on estimated wires (10 ps in release 1.3) and
  5 ps on the extracted layout.
- Recovery: a stage ``6_2_recover`` after the repair on global routes changes SLVT cells to LVT and
  combinational cells one size down on every path that keeps the aim with a guard, and the last stage
  changes SLVT cells back to LVT after its repair. Checks ``make check-slvt`` (at most 5%), ``make
  check-leakage`` (at most 2.87 mW at TT), ``make check-hold-buffers`` (at most 3,500), each seen to fail on
  release 1.4's figures; goals on ``power_mw`` (at most 63.0) and ``cell_area_um2`` (below 11,600.7).
- Power grid and floorplan: the halos of the count-bank memories are narrowed where an M9 strap covers the
  2 um edge or lies inside the halo, to the first site edge past the strap on the memory's side (16 sides,
  0.35 to 1.86 um), so that the rails beside them keep their stacks in that strap; this includes the west
  end of the middle bank channels, whose rails started 0.06 um east of the VSS strap. The free list and
  copy table keep their widened halos. The floorplan check's keep-outs follow the narrowed halos.
- The LEF changes in its supply pins and obstructions (the M8 and M9 shapes at the narrowed halos); the
  signal pins, their layers and order are unchanged (``make check-pins``).
- Spare cells: release 1.3's mix and rules, every group whole; the table ``doc/spare_table.csv`` is renewed
  from the new placement (70 groups, 1,260 cells; release 1.3 had 68 and 1,224 under the same rules).
- Global route: the recovery stage routes its changed cells incrementally; see ``runs/release_1_5.rst``,
  Global route, for the overflow and its attempts.
- Design review rows P1 to P6 and R1 to R9 (``doc/design_review.rst``, Release 1.5 base).
- Test lists: the copy interval's hand-made mutants name the folded ``rtl/`` lines again (34 mutants, 30
  killed, the same 4 survivors as release 1.3; ``runs/rtl_1_5_interval_mutants.rst``); ``make sim`` runs every
  bench entry of ``design.json``. New reports: ``make leakage-report``, ``make hold-skew-report``
  (``runs/hold_1_5.rst``).
- Figures (``runs/release_1_5.rst``, release build of commit 19c990a): setup at SS +89.6 ps (aim 86), hold at
  FF +2.5 ps, SLVT 1.9%, leakage at TT 2.82 mW, power 62.74 mW, cell area 11,277 um2, 1,843 hold buffers, IR
  1.91% VDD and 2.21% VSS, global route 0 tracks over, crossings' hold at FF 29.5 and 30.2 ps.

Known limitations of 1.5
~~~~~~~~~~~~~~~~~~~~~~~~

- The setup aim prices each spare stage at the load its release 1.4 counterpart drove (up to 20.1 um); priced
  at a full 25 um of load by the kit's table it would be about 105 to 115 ps (design review R4).
- Hold on estimated wires aims at 0 ps; the last stage adds about 240 hold buffers to the routed layout, and
  hold at FF ends at +2.5 ps in sign-off (a memory data input). More than half of the hold buffers pad input
  ports, set by the port budgets and derates (``runs/hold_1_5.rst``).
- The crossing from ``core_clk`` to ``cfg_clk`` holds 29.5 ps at FF (release 1.4: 45.5 ps), over the 20 ps
  allowance.
- The global route fits because the recovery stage reroutes only its changed cells' nets; routed again whole
  after recovery, it came out 2 to 5 tracks over at single gcells.
- The bench is release 1.4's (locked for this release); its known weaknesses stay (specification, Known
  limitations).

Release 1.4
-----------

Version 1.4 of ``revelry_sce`` adds ``CONTROL[2]``, urgent exempt, as a metal-only change of release 1.3's
layout: the same cells in the same places, fill too, wired anew in the metal and via layers from 18 of the
base's spare cells. With the bit clear the block is release 1.3 exactly, but for bit 2's read-back. Ports and
pins, memories, clocks, modes, the outline, the power grid and the locked limits are those of release 1.3. The
release runs and their figures are in ``runs/release_1_4.rst``.

Changes since 1.3
~~~~~~~~~~~~~~~~~

- Function (``doc/interface.rst``, Urgent exempt): ``CONTROL[2]``, RW, reset 0, cleared by ``cfg_rst_n``
  alone, written with byte 0 under ``s_axi_wstrb[0]``, read back; ``ID`` unchanged. With the bit set the copy
  sequencer takes the copy interval N as 0 in every cycle of the exempt window: the cycles in which the
  registered urgent hint is high (a host write waits on an active destination) or the free list's tries are
  spent (a breaking write waits for a retirement to free a way in a full copy-table set). The window opens
  and closes one cycle after its cause. Outside it the spacing bound on ``copy_req`` holds as in release 1.3.
- The two waits for a retirement with the bit set, at the N = 0 rate (``doc/interface.rst``, Wait bounds with
  the bit set; K the DRAM cache's round trip as the block sees it, L the lines still to issue, R =
  17 + 4 x (``NUM_COPIERS`` - 1)):

  - active destination, from the write's acceptance on the host port to its transfer on the forward port:
    at most 5 + K + L x (K + 5) + R cycles, 941 for a copy of 64 lines with K = 9 and 8 copiers (with the
    bit clear at N = 15: at least 2 x (N + 1) a line, about 2,016 cycles, and about twice that with other
    copiers holding lines);
  - set full, from the breaking write's acceptance with the tries spent to its transfer: at most
    K + L x (K + 5 + 2 x (C - 1)) + R + 11 cycles, C the copies active (with the bit clear, until a copy
    of the set retires at one transfer every 32 cycles over all copies).

- RTL and bench: ``eco/urgent_exempt.patch`` on the release 1.3 RTL and bench, which stay as they are; the
  patched copy (``make eco-src``) is release 1.4's RTL for equivalence and the bench (``eco/design.json``).
  The bench models the bit and the window from the ports, runs ``+test=exempt`` (directed cases at N = 15 with
  the bit set and clear) in the entry ``+test=full_set+interval+exempt``, and gives the figure
  ``exempt_urgent_wait_cycles``, a goal bounded by 941. The 22 hand-made mutants of the patch:
  ``runs/rtl_1_4_mutants.rst``.
- Layout (specification, Urgent exempt (release 1.4)): ``eco/urgent_exempt.tcl`` on release 1.3's routed
  database, rebuilt by make at the release's thread counts and held equal to release 1.3's final netlist, DEF
  and GDS (``eco/start_1_3.sha256``); 2 spare flops and 16 spare gates in four groups beside the register
  file, the bridge and the copy sequencer (``eco/spares_used.csv``), two of the gates buffers for the new
  crossing's hold; 38 nets routed on M2 to M7, no other net moved; M8, M9, V8 and every supply shape
  unchanged. Its own configuration ``signoff/revelry_sce_eco.toml`` with ``[frozen]`` and goals of 0 cells
  added, removed, moved and resized and at most 48 nets rerouted.
- Checks: ``make eco-start-check`` (the start), ``make eco-check-supply`` (supply shapes on every layer),
  ``make eco-check-spares`` (the used spares to their list, the others to the 1.3 rules),
  ``make eco-check-nets`` (only the routed nets changed), each with its fault cases; ``make eco-path-report``
  (timing through the change at SS, TT and FF).
- Hand-off views of release 1.4 under ``views/1.4/`` (the LEF equals release 1.3's). The model writer
  (``flow/handoff_model.tcl``) carries a least period that a cell's output-to-output arcs move, where it
  stopped before; ``make check-model-period`` tests it.
- ``make signoff`` builds and signs off release 1.4; ``make signoff-1.3`` release 1.3 at this head. Release
  1.3 builds from commit 855dbd5 (``git checkout 855dbd5 && make signoff``).
- Design review rows M1 to M5 and V1 to V15 (``doc/design_review.rst``, Release 1.4 ECO).

Known limitations of 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

- The bench judges the exempt window from the ports, as a superset of the interface's window (the
  registered signals are inside the block): the spacing bound is checked on every transfer outside that
  superset.
- The window also opens when the free list has spent its tries with no break waiting (its heads are checked
  as soon as it has pages); copies then run at the N = 0 rate until a retirement or a push.
- The new ``cfg_clk`` to ``core_clk`` crossing's hold at FF is 30.4 ps in the views, the lowest of the
  crossings (limit 20 ps; release 1.3's lowest was 45.6 ps).
- Those of release 1.3 stand: static IR drop 2.02% on VDD and 2.46% on VSS, above release 1.2's 1.99% and
  2.42% (the narrowed halos wait for the next all-layer base); the global route's 3 tracks over the adjusted
  capacity; the copy interval's limitations at N = 15 when the bit is clear. This patch is not yet folded into
  the RTL.

Release 1.3
-----------

Version 1.3 of ``revelry_sce`` is the next all-layer build of the block, from the RTL with the copy interval
of release 1.2 folded in, with spare cells for later metal-only fixes and the weaknesses of the release 1.1
grid removed. Function (release 1.2's, with ``CONTROL[7:4]``), ports and pins, memories, clocks, modes, the
outline and the locked limits are those of release 1.2. The layout is the one that ``make signoff`` builds
from commit 855dbd5; from a clean checkout that build ended SIGNOFF PASS (28 checks passed, in the run that
wrote ``runs/signoff.csv``) and every project check passed, and ``signoff run --release`` on it ended SIGNOFF
PASS, 30 checks passed, with the record 22 of 22 (``runs/release_1_3.rst``). The block is signed off.

Changes since 1.2
~~~~~~~~~~~~~~~~~

- RTL and bench: ``eco/copy_interval.patch`` applied to ``rtl/`` and ``tb/`` (commit 6e2df1e); they equal
  release 1.2's patched copy line for line. The interval run is one of the bench's entries (after
  ``full_set``, as release 1.2's configuration ran it, since the bench allows twelve), and
  ``bench_copy_lines_interval_3_per_1000_cycles`` (120 to 125) is a goal of ``signoff/revelry_sce.toml`` beside
  the release 1.1 workload figures at N = 0. The 33 hand-made mutants of the new logic were run again on this
  RTL (``make interval-mutants``, ``runs/rtl_1_3_mutants.rst``): 29 killed, 4 argued unobservable, as in 1.2.
- The layout is built anew from that RTL, not patched: the ECO's configuration, script and make targets
  leave the head. Release 1.1 builds from commit caaf88b and release 1.2 from commit 5dd55aa (README).
- Spare cells (specification, Spare cells; ``runs/spares.rst``): 68 groups of 18 LVT cells (2 scan flops,
  2 INV, 2 BUF, 2 NAND2, 2 NOR2, AOI21, OAI21, AOI22, OAI22, XOR2, XNOR2, with a TIEHI and a TIELO), 1,224
  cells, on a 28 um grid, three on the copy-table channel's centre line and eight beside the register file,
  bridge, copy sequencer, break unit and intakes; every cell within 20.2 um of a group; spare flops on
  ungated clock leaves, D tied low, in the scan chains (944/945 flops on ``core_clk``, 133 on ``cfg_clk``).
  ``doc/spare_table.csv`` lists them; ``make check-spares`` and its fault cases are in ``make signoff``.
- Power grid (specification, Power grid; ``runs/ir_closure.rst``): where an M9 strap covers a memory halo
  edge, the halo is widened to the strap's far edge and the rows, rails and M8 straps end there (13
  memories), so no stack is removed; no stack at the east copy-table column's pin column; every memory
  supply pin has a stack, and a pin under its own net's M8 strap gets one to that strap except at the strap
  nearest the pin side; the 92 narrow VDD stacks at x 228.078 um are gone. The floorplan check counts V4 to
  V8 in a full stack and every memory pin's stacks; ``make check-grid-drc`` runs the router's check on the
  grid alone.
- Crossings: ``constraints/flow.sdc`` adds the integration notes' 20 ps ``cfg_clk`` allowance to the hold
  uncertainty between ``core_clk`` and ``cfg_clk`` both ways, so hold repair closes every crossing to it;
  ``make check-crossings`` in ``make signoff`` fails a crossing under 20 ps at FF in the views.
- Flow: setup repair aims 100 ps over setup at SS (``setup_margin``); the global-route stage routes the design
  again whole after its repair; the pins are placed from ``flow/pins.csv``, release 1.2's pins
  (``make check-pins``); the scan stitch renames a port's old tie net that keeps other loads.
- Design review rows S1 to S4 and R1 to R11 (``doc/design_review.rst``).

Known limitations of 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- Static IR drop at the bumps is 2.02% on VDD and 2.46% on VSS, under the 3% limit but above release 1.2's
  1.99% and 2.42%: the widened halo beside a count-bank memory takes a crossing from the rails of its bank
  channel (``runs/ir_closure.rst``, At sign-off). A variant that narrows those halos read 1.94% and 2.38% in
  the flow's analysis but is not in the release.
- Hold at SS and TT is 1.2 and 0.8 ps below release 1.2's (scan links; ``runs/release_1_3.rst``); the SLVT
  share rose from 1.5% to 14.6% with the setup repair's 100 ps aim (limit 25%).

- Global route ends 3 tracks over the adjusted capacity, with free tracks, in the copy-table channel beside
  the columns of rail stacks (``signoff/pending``; ``runs/routing_closure.rst``); detailed routing ends with
  no marker.
- Those of release 1.2 on the copy interval stand (N = 15 throttles urgent copies; a dropped held candidate
  costs two cycles; four hand-made mutants argued unobservable).
- The memories have typical-only views, so their timing is an estimate with a 10% derate.

Release 1.2
-----------

Version 1.2 of ``revelry_sce`` is a functional ECO on release 1.1's signed-off layout. The RTL and bench change is the patch
``eco/copy_interval.patch`` on the frozen RTL of commit 8577caa, and the layout is release 1.1's with the ECO
stage ``eco/copy_interval.tcl`` applied, as ``make signoff`` builds them from commit 5dd55aa. From a clean
checkout that build ended SIGNOFF PASS with the ECO's configuration (30 checks passed, in the run that wrote
its rows of ``runs/signoff.csv``) and every project check passed, and ``signoff run --release`` on it ended
SIGNOFF PASS, 31 checks passed (``runs/eco_1_2.rst``). The block is signed off.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- ``CONTROL[7:4]``, the copy interval N (0 to 15, reset 0, cleared by ``cfg_rst_n`` alone, written under
  ``s_axi_wstrb[0]`` with the rest of ``CONTROL``, read back): two ``copy_req`` transfers are at least
  2 x (N + 1) ``core_clk`` cycles apart, so at most 50 / (N + 1) lines go out per 100 cycles; with N above 0
  and a line waiting they are exactly that far apart, after back-pressure too. N = 0 is release 1.1 exactly
  (interface, Copy interval, which states the outcome against copy pause, back-pressure, a write of N in a
  wait, each reset alone and the first access after each reset).
- Hardware (``eco/copy_interval.patch``): 4 ``cfg_clk`` flops in the register file, 4 ``core_clk`` flops in
  the bridge, and in the copy sequencer a 5-bit count of the cycles since the last transfer, the compare that
  gates the issue, and the hold of a candidate picked while the interval is shut (specification, Copy
  interval).
- Built as an ECO: the frozen RTL, bench, scripts and constraints are not edited and still build release
  1.1's database; the patch goes to a copy under ``build/eco``, and ``eco/copy_interval.tcl`` adds 70
  hand-written cells to release 1.1's final routed database, places them beside the logic they join, repairs
  the change alone (15 buffers; the new ``cfg_clk``-to-``core_clk`` crossings with the 20 ps that the
  integration notes allow ``cfg_clk`` to lead), and reroutes 159 nets. No start cell is moved, removed or
  resized; the new flops are scan flops on existing ungated clock leaves, the ``cfg_clk`` ones in chain 15
  and each ``core_clk`` one in a chain of its own, so the ``core_clk`` chains stay within one flop.
- Sign-off: ``signoff/revelry_sce_eco.toml`` (the same locked limits; ``[frozen]`` from release 1.1's final
  layout; goals on the size of the change, on ``bench_copy_lines_interval_3_per_1000_cycles`` between 120
  and 125, and on every release 1.1 bench figure unchanged at N = 0). ``make signoff`` now signs off release
  1.2; ``make signoff-1.1`` runs release 1.1's own sign-off.
- Bench (in the patch): the interval run, after ``full_set`` in one entry so that the bench keeps twelve
  runs, with a spacing check on every ``copy_req`` (never closer than 2 x (N + 1); exactly that while a
  line waits and the port is ready, judged from the reference model).
- Hand-off views of release 1.2 under ``views/1.2/``; the integration notes give its crossing slacks.
- Design review: the plan's own review rows E1 to E4 and a separate reading of the amended specification and
  the patch, E5 to E12; two design changes came from it (the held candidate, and the count restarting on
  ``copy_req_valid`` rather than on the transfer).
- Murphi models: no rule changes (specification, Copy interval); ``make model`` was not re-run for 1.2.

Known limitations of 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- Those of release 1.1 below stand, the layout being release 1.1's with 85 cells added.
- The power grid is release 1.1's, with its weaknesses unchanged (the ECO does not touch the grid): 92 VDD
  via stacks at x 228.078 um end on M5 and join nothing; 78 stacks at memory halo crossings were removed
  whole where removing their V8 alone would have served; and the memory supply pins under an M8 strap of
  their own net have no stack (``runs/ir_closure.rst``).
- At N = 15 a host write that waits for a copy waits for that copy at the interval's pace (at least 2,016
  cycles for 64 lines), and later host requests wait behind it; urgent copies are not exempt, since the bound
  on ``copy_req`` transfers holds for every copy (design review, E6).
- Software written for release 1.1 must write 0 to ``CONTROL[7:4]`` unless it means an interval; the ID is
  unchanged (design review, E10).
- A held candidate that can no longer issue when the interval ends is dropped and the next one is offered two
  cycles later, which lengthens that gap by two cycles (specification, Copy interval).
- Four mutants of the new logic, made by hand outside sign-off's own draw, survive every run, each argued
  unobservable at the ports: the count's reset
  value, the bridge register's reset value and its hold during a core reset (a copy cannot issue within the
  256 cycles of the sweep after a core reset, by when both have settled), and the ``N == 0`` term of the
  compare (the count is never 0 in operation; the term keeps N = 0 identical to release 1.1 in every state a
  scan load can leave).

Release 1.1
-----------

Version 1.1 of ``revelry_sce``, the snapshot clone engine of a CXL memory-semantic SSD controller, on
ASAP7 at 800 MHz, RTL frozen at commit 8577caa as in 1.0. The layout is the one that ``make signoff`` builds
from commit caaf88b; from a clean checkout that build ended SIGNOFF PASS (29 checks passed, in the run that
wrote ``runs/signoff.csv``) and every project check passed, and ``signoff run --release`` on it ended
SIGNOFF PASS, 30 checks passed (``runs/final_signoff.rst``). The block is signed off.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- Power grid (``flow/grid.tcl``; specification, Power grid; design review G1 to G5): M9 straps every 7.2
  um a net instead of 10.8, so that two straps of each net cross every count-bank memory and one of each
  net the free-list memory; an M8 mesh of 0.4 um straps centred on their own net's rails every 10 rows,
  ending at the memories' halos; 0.5 um M8 straps over each memory centred on its own-net pins; one V8 array
  at each crossing. Static IR drop fed at the planned bumps: 1.99% on VDD and 2.42% on VSS, against 15.0%
  and 13.1% in 1.0 (``runs/ir_split.rst``, ``runs/ir_closure.rst``). The feed has 120 points a net, since
  each bump pad covers two or three of the denser straps; the bump plan itself is unchanged.
- Memory power in the IR analysis (limits file): each memory counts what its own timing model draws (2.28
  mW) plus 0.22 mW for each copy-table memory, at or above the specification's estimates; the analysis
  total fell from 101.8 to 62.9 mW.
- Clock tree (``flow/cts.tcl``, ``flow/settings.tcl``): a memory's clock tap is sought farther while the
  best one clocks it over 10 ps after its aim, and leaf clusters span at most 60 um; core_clk 273.2-338.8
  ps at SS (1.0: 268.3-333.2), hold buffers 4,772 on the final layout (1.0: 5,128)
  (``runs/clock_closure.rst``, ``runs/hold_closure.rst``).
- Flow checks: the floorplan check counts the full stacks of each net over every memory (two where the
  memory is flush with an edge); ``make ir-map`` runs the flow's own static analysis at the bumps, to judge
  a grid before routing.
- Hand-off views: the timing models include the full adders' carry-to-sum arcs, which the model writer
  left out, so ``make check-views`` passes at SS, TT and FF (at most 0.2 ps optimistic); each committed
  view begins with a line naming ``make views`` and its script.
- Records: the IR split of release 1.0, the design review's closure rows C1 to C6 and grid rows G1 to G5,
  the models and the views' fault checks re-run on the final state.

Contents
~~~~~~~~

- RTL (``rtl/``, 25 modules): eight count banks (16 x ``fakeram_256x64``), the copy table (4 x
  ``fakeram7_64x256``), the free-page list (1 x ``fakeram7_256x32``), 512 copy entries, 16 pending remaps,
  ``NUM_COPIERS`` = 8, the AXI4-Lite register file on ``cfg_clk``, two reset synchronizers. Memory models
  of the three macros in ``models/``.
- Specification, interface, integration notes and design review in ``doc/``.
- Bench (``tb/``, twelve runs and a four-state check), the scan flush test (``tests/scan/``), three Murphi
  models (``model/``, ``make model``, outside CI).
- Constraints by mode (``constraints/``), the synthesis and place-and-route flow driven by make (``Makefile``,
  ``mk/``, ``flow/``), and the project's own checks (``scripts/``).
- Hand-off views (``make views``): GDS with the memories as named black boxes, LEF abstract, Liberty
  models at SS, TT and FF, the netlist without fillers and taps, the SPEF, and one stand-alone SDC per mode.
  The LEF, the models and the SDC files are committed under ``views/``; sign-off's ``rebuilt`` check holds
  them equal to a fresh build. Netlist, GDS and SPEF are built, never committed.

Limits met by the release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of the release layout stand in the README's table of targets, each with its run and commit,
and the whole sign-off run's verdicts in ``runs/final_signoff.rst``. Met: timing at 800 MHz and 400 MHz in
the functional mode and 100 MHz in shift at SS, TT and FF with the specification's uncertainty and
derates; clock insertion and skew within 350 ps (420 ps on ``cfg_clk``) and 80 ps at every corner; SLVT
under 25% of the cells; routing with no marker, LVS and DRC as sign-off judges them; equivalence of the
final netlist with the synthesized one and the RTL, every register proved (in release 1.0 three register
bits rested on random cycles, see Known limitations); gate-level simulation of every run; the bench's
throughput and latency goals; coverage and mutant bars; the static IR drop fed at the planned bumps
(1.99% on VDD and 2.42% on VSS against 3%).

Known limitations
~~~~~~~~~~~~~~~~~

- The static IR drop holds 1.0 and 0.6 points under its limit with the bump plan of the integration
  notes; a bump left out, or a pad that feeds fewer straps, moves it (integration notes, Power).
- The memories have typical-only views, so their timing, power and the slack of paths through them are
  estimates (integration notes, Memories' typical-only models).
- The global route ends 7 tracks over the adjusted capacity (all under the physical capacity), and
  detailed routing closes with no marker; the figure stands in ``signoff/pending``.
- The hand-off models understate how an input's slew adds to its setup time, by up to 5.5 ps at 160 ps of
  input slew; the check times the ports at 0 ps of slew (integration notes).
- One general mutant (``sce_meta_arb.sv:58``) survives, argued equivalent at the ports in the
  specification (Mutants); the bar is met.
- The count banks' pipelines lie partly outside their channels; holding them there by regions made the
  layout unroutable (``runs/routing_closure.rst``).
- The hand-off SDC counts port budgets from the clock's mean arrival, about 25 ps easier at SS than
  sign-off's own constraints at a few ports (integration notes, Constraints).
- There is no metal fill; the chip's fill step covers the block.
- Release 1.0 only: sign-off's equivalence of that final netlist with the RTL was not a full proof: 3 of
  its 45,224 compare points, bit 1 of ``u_break.u_remap_table.ahead`` in entries 0, 10 and 11 of the
  pending-remap table, rested on 64 random runs of 20,000 cycles with no difference. The bit comes from the
  count of the allocated map's entries, which synthesis builds as a tree of 14 full-adder cells and Yosys,
  reading the RTL for the check, as a carry-save tree of its own; the check's solver did not decide these
  three within its conflict limit, and why these three and not the other 13 entries was not found. On the
  release 1.1 final netlist, from the same synthesized netlist, the check proved every register
  (``runs/final_signoff.rst``).

Open items
~~~~~~~~~~

One item stays in ``signoff/pending``, with its figure and cause: the global-route overflow (7 tracks,
all with free tracks; detailed routing closes with no marker). ``signoff run --release`` on the release
layout ended SIGNOFF PASS, 30 checks passed (``runs/final_signoff.rst``).

Release 1.0
-----------

Version 1.0 (commit 9ff905b) had the same RTL with M9 straps alone; its ``signoff run --release`` ended
SIGNOFF FAIL, 29 checks passed, failed ``ir`` (15.0% on VDD and 13.1% on VSS). The sections above describe
release 1.1; where 1.0 differed, they say so.
