Revelry-SCE design review
=========================

Each row is a fault of the plan, shown by a concrete failing case, with its severity, the fix and the
test or run that covers it. Every fix is in the specification, and the covering runs are in its test
plan; a bench run is named by its ``+test`` value and the ``case`` line it prints.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write breaks S to D; a read with the same map and S before ``remap_ack`` misses the copy table,
       which is keyed by destination, and returns the data from before the write; a later write
       redirected only at E4 is copied over by the copier.
     - high
     - pending-remap match at E1 for reads and writes, with bypass from breaks in E2 to E4
     - protocol model; ``break``, case R1 and S3
   * - R2
     - Updates L, M, L of one bank: the third reads L from the SRAM while the new L waits in the write
       buffer, so an increment is lost and a host write's check sees a stale count.
     - high
     - every read takes the newest of modify register, write buffer and SRAM; runs served from the
       buffer; stall when a write and a read need the port
     - count-bank model; ``count``, case R2 and R11
   * - R3
     - A copier loads a bitmap; a later host write marks the table only, so the copier copies the source
       line over the host's data.
     - high
     - an owned entry's bitmap lives in the copier and host marks go there; no issue of a line being
       marked
     - protocol model; ``break``, case R3
   * - R4
     - Every bitmap mark is a whole-word read-modify-write, so lookups and marks need 2.0 accesses per
       cycle of 2.0 and the host loses one cycle in three.
     - high
     - completions and marks on owned entries stay in the copiers; about 55% per bank
     - ``workload``
   * - R5
     - Two breaks of one source take it to zero through internal decrements that no port reports, so the
       page leaks.
     - high
     - a zero reached by an internal decrement is reported as a release
     - protocol model; ``break``, case R5
   * - R6
     - A destination deleted during its copy is reused by another break while the old copy still writes
       into it.
     - high
     - a zero on a destination cancels its copy before the release; an entry already present on a popped
       page is an error
     - protocol model; ``break``, case R6
   * - R7
     - Valid and dirty bits in SRAM are random after power-up, and a core reset leaves copy entries no
       copier will load.
     - high
     - clearing sweep after every core reset, readies low
     - ``reset_core``, ``reset_both``, ``xcheck``
   * - R8
     - Scan flops have no asynchronous clear, so a ready stays high in the cycle reset asserts and a
       transfer is accepted and dropped.
     - medium
     - asynchronously cleared synchronizer gating the readies; minimum reset length; the register file
       acts no earlier than the second edge after a transfer (commit 8577caa)
     - ``reset_core``, ``reset_cfg``, ``reset_both`` (ports offered every cycle across each reset);
       ``reset_window`` (reset asserted in every interval between clock edges of a ``FREE_PUSH`` and a read)
   * - R9
     - Registers behind a closed clock gate miss the reset.
     - medium
     - clock gates inferred by synthesis, whose load condition includes the synchronous reset
     - equivalence check of the placed netlist with the RTL from a reset
   * - R10
     - Registered outputs cannot hold their word in the cycle ready falls.
     - medium
     - two-entry skid buffer on every valid/ready output
     - ``random`` seeds 1 and 2 (random ready, one port held low per phase)
   * - R11
     - The kit's memory models OR writes into the old word and read X; one shape has no model.
     - medium
     - own model of each shape that overwrites
     - SRAM model unit test (``tests/unit``); ``count``, case R2 and R11
   * - R12
     - A free-list head whose copy-table set is full blocks the host for a whole page copy.
     - medium
     - up to four unusable heads move to the tail before the write waits; a retirement or a push
       starts the four tries again
     - ``full_set``, case R12
   * - R13
     - The macros did not fit the first floorplan, and the intake sat behind a count macro.
     - high
     - banks in rows of 3, 3 and 2, copy table to the east, west strip for the intake; positions from the
       LEF sizes, stop on overlap
     - floorplan script's stop on a bad input; placement checks
   * - R14
     - A clone of 8 consecutive pages sends 8 updates to one line at two accesses each, halving the update
       rate.
     - medium
     - same-line runs served from the write buffer
     - ``count``, case R14
   * - R15
     - Insertion delay to the farthest sinks is about 335 ps against a 300 ps target.
     - medium
     - trunk of BUFx16f at 160 um steps, 40-register leaf clusters, memory clock pins tapped by arrival;
       open: with the inferred gates ``core_clk`` reaches 358.2 ps at SS (commit f46b658)
     - trial clock tree; clock-tree report
   * - R16
     - Power straps on M5 and M6 contradict power on M8 and M9 only.
     - low
     - straps only on M9 (M8 only while the free list lay on its side; it is upright since commit
       f46b658)
     - sign-off routing layer check
   * - R17
     - A host request waiting on a copy blocks the bank queues in front of that copy's own retirement
       decrement.
     - high
     - internal operations take bank slots ahead of host and update queues
     - protocol model deadlock check; ``break``, case R17
   * - S1
     - A break never sets the new page's count, so a clone of it counts 1 and the next write goes in place.
     - high
     - SET1 on the new page before the remap
     - ``break``, case S1
   * - S2
     - A delete translated with the old page before the ack decrements the old page.
     - high
     - updates carry the map and take the pending-remap match; the ack covers updates
     - protocol model; ``count``, case S2
   * - S3
     - The E1 match needs a break decision that is only made at E4.
     - high
     - interlock at E1 against undecided writes and breaks in progress of the same map and page
     - protocol model (variant without it fails); ``break``, case R1 and S3; ``count``, case S3
   * - S4
     - A full pending-remap table stalls the host while the acks it needs wait upstream.
     - high
     - mapping unit keeps at most 8 requests upstream; 16 entries
     - ``count``, case S4
   * - S5
     - A copy reads its source before an earlier forward write to it is applied.
     - high
     - entry eligible only after its breaking write transfers; DRAM cache orders copies after earlier
       forward writes
     - protocol model; ``break``, case S5 and case S5 with an older request
   * - S6
     - The asynchronous reset assertion reaches D inputs of ordinary flops.
     - medium
     - two more ordinary flops in the synchronizer; only the ready gates use the asynchronous output;
       all eight synchronizer flops out of scan; the host-stall event takes the core's own ready
     - ``reset_core``, ``reset_cfg``, ``reset_both``, ``reset_window``; sign-off's crossing check
   * - M1
     - A write of map A breaks S to D and a second write of A, redirected to D, waits at E4; the mapping
       unit has the remap and sends the delete of A as (A, D); the interlock compared translated pages,
       so the delete goes ahead, D reaches zero, and the write is then decided on a page with no count.
     - high
     - an update waits for every undecided request of its map, whatever the page
     - protocol model; ``count``, case S3
   * - M2
     - Map B is deleted while map A's earlier write to their shared page is undecided; the count falls to
       1 first, A writes in place, and B's read that followed returns A's data.
     - high
     - an update waits for undecided writes of its page by any map, before and after both matches
     - protocol model; ``random`` runs (no directed case)
   * - M3
     - Map A is deleted while its read, redirected to D, is undecided; the copy is cancelled and the entry
       removed, and the read then reads an uncopied line of D.
     - high
     - as M1, reads included
     - protocol model; ``random`` runs (no directed case)
   * - M4
     - An update served from the write buffer issues in the cycle the buffer makes its idle-slot write and
       is freed, and finds no copy of its line at the modify stage.
     - high
     - the buffer's copy is taken into the read stage at issue
     - count-bank model (variant without it fails); ``count``, case R2 and R11 and case checks during
       evictions
   * - M5
     - The fill response has no ready, and the buffer's write can hold the SRAM port in the cycle it
       arrives.
     - medium
     - the fill response is held in a register until the port is free
     - count-bank model; ``random`` runs (no directed case)
   * - M6
     - An ack frees the pending entry while a request of that map accepted just before waits unmatched in
       the input register; it then breaks the old page again.
     - high
     - an acknowledged entry is freed only when neither input register holds that map
     - protocol model (variant without it fails); ``random`` runs (no directed case)
   * - M7
     - A clone response can leave before the remap that the clone's update matched, so the mapping unit
       gives the clone the wrong page or reuses a handle with a remap still to come.
     - medium
     - a matched update is applied only after its remap has transferred
     - protocol model; ``count``, case S2 (clone held behind its remap)
   * - M8
     - A clone of map A right after A's break lets A break its new page again before the first ack, and the
       table keyed by map holds one entry per map.
     - medium
     - mapping unit sends no host request of a cloned map until its received remaps are acknowledged
     - protocol model (asserted never to happen)
   * - C1
     - Each of the 931 clock gates that synthesis infers (ICGx2, 16 registers at most) adds a level to
       ``core_clk``: the gate and a buffer that the tree builder puts below it, fed by BUFx6f and BUFx4f
       leaves at 50 to 66 ps of slew. The latest register (``u_count_side.g_bank[3].u_bank.w_line[32]``)
       sits behind ten stages, and insertion reaches 353.7 ps at SS on the routed layout of the flow of
       commit 4575ac0 (364.0 ps on the first whole sign-off layout), over the 350 ps limit.
     - medium
     - a gate that clocks only registers, which lie within 60 um (half perimeter) and load it with at most
       28 fF, moves to their centre, takes ICGx4, ICGx5 or ICGx8DC by that load and is a leaf of the tree
       (``set_cts_config -leaf_gates``), driving its registers itself; the others keep an ICGx2 with a tree
       of their own; leaf clusters of 64 sinks, gates counted; tree buffers BUFx24, BUFx16f and BUFx12f only
       (``flow/cts.tcl``, commit fa0004c); closes the open item of R15
     - ``make route-clock-report``: 267.0 to 335.5 ps at SS on the flow of commit fa0004c; on the release
       layout (flow of commit 34161d3, 799 of 931 gates as leaves: 602 ICGx4, 89 ICGx5, 108 ICGx8DC) 268.3
       to 333.2 ps at SS, 202.1 to 254.9 at TT, 164.9 to 212.0 at FF; sign-off's clocks check (clock-pin
       slew 34.1 ps at TT); ``runs/clock_closure.rst``
   * - C2
     - Chains stitched by location after the first global placement join neighbours of a stripe that hang
       under different clock gates, at different depths of the tree, so a shift from an early flop into a
       late one needs hold padding at FF: after the tree of the flow of commit 4575ac0, 6,103 of the 9,747
       hold buffers sit on scan inputs.
     - medium
     - ``flow/scan_restitch.tcl``, in the clock-tree stage after the tree and before hold repair: each chain
       keeps its flops, ports and stripe; its flops are grouped by the net at their clock pins, the groups
       are split at the chain's median arrival at FF, and the chain runs up the stripe through the late
       groups and down through the early ones, each group in one piece (commit fa0004c). The new last flop
       drives the scan output's own port buffer (commit b891e60); the first version took the first buffer
       after the old last flop, which could also drive logic, and sign-off's equiv check found 1,510
       registers and 164 memory inputs changed in the trial run.
     - ``make hold-report`` (``runs/hold_closure.rst``): 673 hold buffers on scan inputs after the tree on
       the flow of commit fa0004c, 956 on the release layout, where 12,302 of 14,136 links join two flops on
       one clock net; ``make scan-flush scan-flush-broken`` on the release layout (16 of 16 chains pass; the
       cut copy fails on its chain alone); sign-off's equiv check (14,160 of 14,160 registers)
   * - C3
     - With bank rows 4 um apart (halos only) and 10 um bank channels, a bank's 3,200 cells have no room
       beside its memories (90% of each bank's registers lie 51 to 207 um from its channel), and the wires
       between the banks and the metadata arbiter cross the first and second columns of memories, where M6
       is the only horizontal layer: the global route of the flow of commit 4575ac0 ends 123 tracks over the
       adjusted capacity after repair.
     - high
     - bank channels of 14 um and a 12 um row channel between bank rows (``row_channel``,
       ``flow/floorplan.tcl``), the free list in the empty bank place of the lowest row; a placement
       blockage of 60% maximum density on each row channel shapes the global placement and is removed before
       legalization, which would count the taps under it as misplaced (``flow/place.tcl``; commit fa0004c);
       regions holding each bank's cells beside its memories made the layout unroutable (GRT-1285) and were
       dropped
     - ``make global-route``: 12 tracks with the channels alone, 5 after repair on the flow of commit
       fa0004c, 6 on the release layout, all with free tracks, the remainder in ``signoff/pending``;
       detailed route with 0 violations; sign-off's routing check (0 violations, opens or shorts) on the
       release layout; ``runs/routing_closure.rst``
   * - C4
     - With the host port below the bank rows (``west_low`` up to y 27.6 um, commit fa0004c), the pin step
       packs the 73 host pins of the frozen RTL's netlist into 4.1 um at the top of that range, and the
       global routes of the south-west corner run 68 tracks over the adjusted capacity.
     - medium
     - ``west_low`` reaches up to the top of the lowest bank row (y 71.6 um), beside the west strip, so the
       requests still run east through the south band (``flow/pins.tcl``, commit 3d4c4e3); the floorplan
       check judges a host pin by its centre against the same bound; spreading all pins 0.3 um apart in the
       old range gave 45 tracks and was dropped
     - global route 5 tracks over on the frozen RTL with the new range, 6 on the release layout, where the
       host pins stand at y 31.884 to 71.568 (``doc/integration_layout.rst``); ``make check-final`` (pin
       sides, 0 failures on the release layout); ``runs/routing_closure.rst``
   * - C5
     - ``cfg_rst_n`` falls in the cycle before a ``FREE_PUSH`` write's data phase: the port already shows
       ``wready`` low, but the register file takes the data at the next edge, raises the push request at the
       second, and the core takes the page before the synchronous reset arrives at the third. The page
       reaches the free list though its data phase was refused, so a retry of the write would put it there
       twice, and a write response is transferred before its data phase; a read taken so is answered before
       its address phase.
     - high
     - each AXI channel of the register file waits one cycle in a WAIT state after its last transfer, so a
       write applies and a read answers no earlier than the second edge after it, and what is taken in the
       two edges before the synchronous reset is cleared before it acts (``rtl/sce_regs.sv``, commit
       91f488d)
     - ``reset_window`` (in sign-off as ``reset_window+cancel_deadlock``, passed in the release run):
       ``cfg_rst_n`` at 28 instants over a ``FREE_PUSH`` and an ``ID`` read held across the reset, the
       refused write retried and its page taken once, ``core_rst_n`` at 8 instants; it fails on the register
       file before commit 91f488d; ``reset_core``, ``reset_cfg``, ``reset_both``
   * - C6
     - Copy 0 is cancelled by the zero of its destination while its line is outstanding; zero events queue
       in front of the zero-event unit, and source decrements fill count bank 5's internal slot and the
       internal-operation register. The zero-event unit waits in its cancel state for copy 0's source
       decrement, which waits behind a decrement for bank 5; that one may not issue while bank 5's zero
       register is full, and that zero event waits in the merge's hold and output registers, which only the
       waiting unit drains. Copy 0's destination is never released, and the zero path stops.
     - high
     - the check of a zero event that hits an entry marks it cancelled in the copy table (slot bit 121, in
       the same read-modify-write) and in the copier that owns it; a copier that loads a marked entry starts
       cancelled; a cancelled copier releases its destination once its source decrement is taken
       (``COPIER_RELEASE``), and the zero-event unit goes on with the next event at once
       (``rtl/sce_copy_seq.sv``, ``rtl/sce_copy_table.sv``, commit 3976a27)
     - ``cancel_deadlock`` (in sign-off as ``reset_window+cancel_deadlock``, passed in the release run),
       both rounds, the second behind a held response port; it fails on the RTL before commit 3976a27;
       ``model/sce_zero_path.m`` (4,432,552 states, no error) and its variant ``DROP_CANCEL_HANDOVER``,
       which deadlocks (``make model`` on commit 9ff905b)
   * - G1
     - Core M8 straps on the rails' 0.27/0.54 um grid, carried over a memory, land on the other net's M4
       pins, which alternate every 0.384 um: a 0.26 um VDD strap at y 140.67 um sits 0.066 um from the
       centre of a VSS pin over a memory at y 136.08 um, and the memory's stacks then reach M8 of the other
       net.
     - high
     - the core M8 straps form a grid of their own that ends at every memory's halo, since the memory grid
       takes M8 over the memories; M8 over a memory is 0.5 um wide and centred on its own-net pins, 0.134 um
       from the other net's pin centres (``flow/grid.tcl``, commit 22d6e22)
     - the grid builder's short check on the built grid (no short; it found 8,347 with the straps off the
       pins' grid in a trial); sign-off's drc, grid and lvs checks, passed in the routed trial
       (``signoff run --only grid,lvs,drc,routing,ir``, layout of commit 0ce7208) and in the release run
       (commit caaf88b); a review of the grid script against G1 to G5 (``runs/ir_closure.rst``)
   * - G2
     - A north-row count memory flush with the north edge, crossed by one strap of a net that no bump
       feeds, takes its 3.26 mA from the strap's south end only: about 17 mV along 42 um of 1.6 um M9, and
       about 22.6 mV on the whole path against 21 mV (3% of 0.7 V).
     - high
     - M9 straps every 7.2 um a net, so that every count-bank memory (16.72 um, pins 16.62 um long) is
       crossed by two straps of each net wherever it lies, and M8 over each memory joins them
       (``flow/grid.tcl``, commit 22d6e22)
     - the floorplan check (``make check-floorplan``, ``make check-final``) fails a memory flush with the
       north or south edge that has fewer than two full stacks of each net; on the release 1.0 layout (M9
       every 10.8 um) it fails four north-row memories, among them the worst points of both nets;
       sign-off's ir check in the release run: 1.99% on VDD and 2.42% on VSS, no north-row memory the
       worst (``runs/ir_closure.rst``)
   * - G3
     - A 1.6 um M8 strap over 6 rows leaves the other net's rails at +-0.81 um under its edge, and those
       rails lose every stack along the row: rail segments and endcaps are cut off the grid.
     - high
     - M8 straps over the rows are 0.4 um wide and centred on a rail of their own net; the other net's
       nearest rails lie 0.27 um from the centre, at least half the width plus 0.067 um
       (``flow/grid.tcl``, commit 22d6e22)
     - the flow's supply check (``make checks``, and check_power_grid in ``make ir-map``, both nets at
       placement); sign-off's grid check (7 of 7) and LVS (0 of 76,500 nets open) in the release run
       (``runs/ir_closure.rst``)
   * - G4
     - Where a rail lies under its own net's M8 strap, its stack's V8 cuts at 0.114 um pitch meet the
       strap's V8 array at another offset: 3,462 V8 spacing and width markers in the first trial.
     - high
     - VSS straps an odd number of rows (5) from VDD straps; after the grid is built, a stack under its own
       net's M8 strap loses its V8 cuts and ends on the strap, and a stack at a crossing that the M9 strap
       covers only in part (at a memory halo) is removed whole, so that one V8 array serves each crossing
       (``flow/grid.tcl``, commit 22d6e22)
     - the router's DRC check on the grid alone (1,488 markers without this step, none with it); the
       router's 0 violations on the routed layout; sign-off's drc in the release run
       (``runs/ir_closure.rst``)
   * - G5
     - A 256x32 memory, whose pins are 8.264 um long, can sit between two straps of one net that are 10.8
       um apart, and then has no stack of that net at all.
     - high
     - M9 every 7.2 um a net: (8.264 - 0.38) / 7.2 > 1, so a full stack of each net crosses it wherever it
       lies (``flow/grid.tcl``, commit 22d6e22)
     - the floorplan check fails a memory without a full stack of each net (V4 and V8 cuts of the net in one
       column over it); seen failing once on the release placement with the M9 straps at 10.8 um moved to
       an offset of 10.9 um: "memory u_break.u_free_list.u_ram.u_ram is crossed by 0 full VSS stacks,
       needs 1" (``runs/ir_closure.rst``)

Copy interval ECO (release 1.2)
-------------------------------

The rows below review the copy interval of release 1.2 (``CONTROL[7:4]``; specification, Copy interval;
``eco/copy_interval.patch``) in the same form: each a fault of the plan with a concrete failing case, its
severity, the fix and the run that covers it. Rows E1 to E4 are the plan's own findings, answered by the
design as specified. Rows from E5 on come from a separate reading of the amended specification and of
``eco/copy_interval.patch``. A covering run named without a result has no result recorded here.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - Candidates are picked every other cycle (``cand_valid`` is never high two cycles running), and a
       line issued in cycle c transfers in c + 1. An interval counted naively from the transfer opens in
       an even cycle with no candidate, so transfers come 2N + 4 cycles apart: 4 at N = 0 (about 25 lines
       per 100 instead of 49) and 10 at N = 3. Gated where candidates are picked, as copy pause is, they
       come 2N + 3 apart (11.1 lines per 100 at N = 3).
     - medium
     - the interval is counted where the issue happens: with N > 0 an issue needs 2N + 1 cycles since the
       last transfer, and with N = 0 nothing is gated; the bench asserts the spacing both ways
       (``sce_copy_seq``, ``eco/copy_interval.patch``)
     - ``interval``, the spacing assertion on every transfer; the figures of ``workload`` at N = 0 equal to
       release 1.1's (goals of ``signoff/revelry_sce_eco.toml``)
   * - E2
     - A new counter hung on the nearest clock leaf can land on a clock gate: on the candidate registers'
       gate it counts every other cycle (6 to 7 lines per 100 at N = 3); on a copier's bitmap gate it stops
       when that copier goes idle, so no ``copy_req`` leaves again and a host write waiting on a copy
       waits for ever. A ``cfg_clk`` flop stitched into a nearer ``core_clk`` chain does not shift in the
       flush, which pulses only each chain's own clock.
     - medium
     - new flops hang on an ungated net of their own clock, or on a gate whose enable is exactly their load
       condition, reset included; each goes into a chain of its own clock (``cfg_clk`` flops into chain 15)
     - ECO sign-off equivalence (``signoff/revelry_sce_eco.toml``); scan flush of the ECO netlist;
       ``interval``
   * - E3
     - The sustained workload fails a run when more than 1% of cycles have no copy line in flight, and
       drains within 30,000 cycles. At N = 3, with ``copy_done`` 4 to 12 cycles after a transfer, about 8%
       of cycles are idle; at N = 15 about 70%, and some 3,000 lines left at 32 cycles each need about
       100,000 cycles.
     - medium
     - the interval run judges "a line waiting" from the reference model and scales its drain limit by
       N + 1, or writes N = 0 before the drain; the 1.1 runs stay unchanged
     - ``interval`` at N = 1, 3 and 15
   * - E4
     - The bench prints whole numbers, so a goal of 12 to 12.5 lines per 100 cycles holds one printable
       value, and a fractional figure that counts ``copy_done`` over a window can read 12.525 on a correct
       design.
     - low
     - the figure counts ``copy_req`` transfers over 1,000 cycles from a transfer, at least 120 and at
       most 125 (``bench_copy_lines_interval_3_per_1000_cycles``)
     - the ECO sign-off goal on the figure
   * - E5
     - Candidates stood every other cycle, and a candidate that the interval stopped was dropped like any
       other. After one cycle of ``copy_req_ready`` low the transfer fell at the other parity of the picks,
       so the gate opened in a cycle with no candidate and the next gap was 2(N + 1) + 1 cycles, 9 at
       N = 3 and 33 at N = 15, with a line waiting and the port ready through the whole gap; in random
       runs at N = 3 (seed 1), 213 of 433 gaps were 9 cycles. The specification had narrowed the exact
       spacing to a previous request that transferred in the cycle after its issue.
     - medium
     - a candidate picked while the interval is shut is held: ``cand_valid`` stays high and the candidate
       is checked in every cycle, so that it issues in the cycle the interval ends; with N > 0 transfers are
       exactly 2 x (N + 1) cycles apart whenever a line is waiting and the port is ready, after
       back-pressure too; N = 0 is unchanged (``sce_copy_seq``, ``eco/copy_interval.patch``; a first form
       of the hold that also tested the candidate's copier and exclusions was replaced by
       ``cand_valid & ~interval_open``, since the layout holds no single net for the copier test, which
       synthesis spreads over the copiers' own enables; specification, Copy interval)
     - ``interval``, the spacing assertion on every transfer (exact for N > 0); the figures of release
       1.1's runs at N = 0 (goals of ``signoff/revelry_sce_eco.toml``)
   * - E6
     - At N = 15 a host write that waits for a copy is throttled too: a write that would break an active
       destination waits until that copy retires, and its copier issues ahead of the others, but its lines
       are spaced by the interval, so a 64-line copy takes at least 2,016 cycles, and every later host
       request waits behind the write.
     - medium
     - none in the RTL: the bound on ``copy_req`` transfers is stated for all copies, and exempting these
       lines would break it; the interface (section Copy interval, host writes) states the wait, and that
       firmware should keep N small when host writes to cloned pages are frequent, or raise it only while
       host traffic is heavy
     - the interface's text; no bench case measures the wait
   * - E7
     - The ECO's sign-off configuration, ``signoff/revelry_sce_eco.toml``, as read, had no ``[frozen]``
       table and no bound on the size of the change, both of which the specification names: nothing held
       the ECO'd layout's ports, pins, placement or clock tree to those of release 1.1.
     - medium
     - ``[frozen]`` with ``start`` release 1.1's final DEF (``build/flow/final/revelry_sce.def``),
       keeping ports, pins, pin order, outline, placement and clock tree, with the 13 new flops excepted
       as new clock sinks (commit 1610e86); goals on the cells added, removed and resized
     - the ECO sign-off's ``frozen`` check and its goals
   * - E8
     - The new paths from ``cfg_clk`` to ``core_clk``, ``CONTROL[7:4]`` into the bridge's
       ``copy_interval``, could be closed with the ECO's 5 ps hold margin. The integration notes allow
       ``cfg_clk`` up to 20 ps early, which these paths pay from their hold; release 1.1 has 42.1 ps of
       hold at FF on those crossings, and a new path closed at 5 ps takes the allowance below 20 ps.
     - medium
     - the ECO repairs those paths with 20 ps added to the hold uncertainty; the crossing table is derived
       again on the ECO'd layout for the integration notes of release 1.2 (specification, Copy interval)
     - the crossing slacks that ``make eco-views`` prints (the views of release 1.2);
       ``make eco-path-report``
   * - E9
     - The count restarted at the transfer, ``req_transfer = copy_req_valid & copy_req_ready``, which gave
       ``copy_req_ready`` a new load and a new path from the port into the sequencer and so changed the
       hand-off model of that input; and the ECO configuration had no ``[[rebuilt]]`` entries, so nothing
       held committed views of release 1.2 to the ECO'd layout.
     - low
     - the count restarts at 1 in every cycle with ``copy_req_valid`` high: a request stays in the port
       register until it transfers and no line issues while one is there, so once the register is empty
       the count equals the cycles since the transfer, that cycle counting 0 (commit 49573d5);
       ``[[rebuilt]]`` entries for the views of release 1.2, ``views/1.2/`` (commit 1610e86)
     - ECO sign-off equivalence (``equiv`` and ``rtl``); the ``rebuilt`` check
   * - E10
     - The interface of release 1.1 says that unlisted bits of ``CONTROL`` ignore writes. Software written
       for 1.1 that writes ``CONTROL`` with bits 7:4 other than 0, an all-ones mask for instance, sets an
       interval on release 1.2 and slows every copy; and the only way to detect the field is a write and
       a read-back.
     - low
     - the interface and the release notes say that software must write 0 to ``CONTROL[7:4]`` unless it
       means an interval, and that ``ID`` stays 0x5CE0_0100 so that with N = 0 the block is release 1.1
       exactly (a changed ``ID`` or a new feature bit would make reads differ); the field is detected by a
       write and a read-back
     - ``interval``, the register checks: ``CONTROL[7:4]`` read back, written without
       ``s_axi_wstrb[0]``, and returned to 0 by the ``cfg_clk`` reset
   * - E11
     - The release notes have no entry for release 1.2, so nothing there tells an integrator of release 1.1
       what changes.
     - low
     - the release notes gain the section of release 1.2, written with the release
     - —
   * - E12
     - The 13 new flops change the scan chains. Each added scan flop inverts (``QN`` to the next scan
       input), so a chain that gains an odd number of them changes its inversion parity, and a chain that
       gains more than the others breaks the balance of the ``core_clk`` chains, 935 flops each in release
       1.1; a flush or a pattern set that takes release 1.1's lengths and parities fails those chains.
     - low
     - the four ``cfg_clk`` flops go into chain 15 beside copy pause (4 longer, parity kept), and each of
       the nine ``core_clk`` flops into a different ``core_clk`` chain, beside the nearest flop of a chain
       that no other new flop joins, so the 15 ``core_clk`` chains stay within one flop of each other (nine
       go from 935 to 936 and change parity); the specification states it (Copy interval)
     - the scan flush of the ECO netlist (``make eco-scan-flush``), which reads each chain's length and
       parity from the netlist; the floorplan check's balance check on the ECO'd layout
       (``make eco-check-final``)

Release 1.3 base
----------------

The rows below review release 1.3, the next all-layer build with the copy interval in the RTL, spare cells,
and the grid and global-route weaknesses of release 1.1 removed (specification, Spare cells, Power grid,
Floorplan). S1 to S4 are the plan's own review, answered in the plan before the work. R1 to R11 come from a
separate reading of the spare and grid scripts against the plan, by a reader who had no part in them, on the
flow of commit 8fab31f, before the first sign-off run on a routed layout with the new grid and the spares. A
covering run named without a result has no result recorded here; the results are in ``runs/release_1_3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan promised a spare group within about 20 um of every logic cell but kept groups out of the
       copy-table channel (x 230.25 to 246.25 um, y 29.6 to 127.2 um, walled by the two memory columns): a
       compare or bitmap-match cell at y 78 um would be about 49 um from a group, and 59% of the channel beyond
       20 um; a fix there would pay a round trip of about 100 um on the path behind the memory read.
     - high
     - three groups on the channel's centre line between the pin columns, counted in the channel's density
       when congestion is judged
     - ``make spare-report``: the copy table's farthest cell from a group; the spare table and picture
   * - S2
     - Removing only the V8 cuts of the 78 stacks at memory halo crossings leaves the V7 landing on M8 past
       the strap's end: the first routed trial of the grid had 796 V8 spacing markers, 120 V8 shorts and 36
       M8 minimum steps there. The plan named rule G2 for G4.
     - high
     - where an M9 strap covers a memory halo edge, the halo is widened to the strap's far edge and the rows,
       rails and M8 straps end there (G4); the grid stops where a rail would still end inside an M9 strap;
       the router's check on the grid alone before any routed trial
     - ``make check-grid-drc`` (0 markers on VDD and VSS); sign-off ``drc`` and ``routing``
   * - S3
     - Putting the 78 stacks back lands one every 2.7 um at the east copy-table column's pin column, where
       release 1.1 overflowed by 7 tracks, and groups beside the break unit add cells north of the copy table,
       the other crowded site; stack variants gave 13 and 39 tracks and channel changes 43 and 30.
     - medium
     - no stack at that pin column (the channel's rows end west of the VSS strap at x 246.0 um); the overflow
       judged on the release 1.3 grid with the spares placed, each attempt from the crowded gcells; after
       three attempts the pending row stays with its best figure
     - ``runs/routing_closure.rst``, Release 1.3 (7, 8, 4, 1 tracks); ``signoff/pending``
   * - S4
     - The integration notes let ``cfg_clk`` arrive 20 ps early or late at the pins, but the flow repaired
       crossings only to the 10 ps hold uncertainty: the ``core_clk``-to-``cfg_clk`` hold at FF was 23.3 ps in
       release 1.1 and 22.7 ps in 1.2, and a build at 12 ps would still sign off and miss hold by 8 ps at the
       chip.
     - high
     - 30 ps of hold uncertainty between the two clocks both ways in ``constraints/flow.sdc`` (the mode SDCs
       keep 10); ``make check-crossings`` in ``make signoff`` fails a crossing under 20 ps at FF in the views
     - ``make check-crossings``; ``make check-crossings-faults`` (five damaged copies caught,
       ``runs/crossings_1_3.rst``)
   * - R1
     - ``doc/spare_table.csv`` was written from an earlier layout (72 groups, 1,296 cells); after the grid
       change the flow placed 71 groups, and ``check_spares.tcl`` with the committed table failed 1,044 items
       on the new layout; ``runs/spares.rst`` described the earlier layout.
     - high
     - the table is regenerated from the release build's layout and committed with it; ``make check-spares``
       and its fault case are in ``make signoff``'s own checks, so a stale table fails the release
     - ``make check-spares`` in ``make signoff``
   * - R2
     - Every group (4.21 um rows) stood across a column of rail stacks (0.37 um at each M9 strap's centre,
       3.6 um apart); the channel's middle group stood across the VSS column at x 239.6 um where two
       overflowing gcell edges lay (vertical capacity 6).
     - medium
     - groups of four rows of at most 2.7 um, kept 0.1 um clear of every column of rail stacks, found from
       the supply nets' M2 vias
     - global-route attempt 1 (``runs/routing_closure.rst``)
   * - R3
     - The keep-out in front of a memory's pin edge used the nominal 2 um halo where the grid had widened it,
       and covered only the pins' span: four groups stood 1.15 um beyond the widened halo of three
       ``u_sram_low`` memories, two began 0.02 and 0.04 um past an end pin.
     - medium
     - the keep-out starts at the rows' real end beside the pin edge and covers the whole edge and its halo
     - global-route attempt 2; the spare table of the release build
   * - R4
     - A group placed for ``u_copy_seq`` stood in the copy-table channel, off the centre line and 0.21 um
       above a pin of ``g_bank[0].g_macro[0]``: the channel held four groups, not three.
     - medium
     - once its three centre-line groups are placed, the channel takes no other group
     - global-route attempt 2; the spare table of the release build
   * - R5
     - Where a rail ends inside an M9 strap, the grid script printed a line and went on, though its comment and
       the run record said that it stops; a floorplan change could bring back the S2 fault unnoticed.
     - medium
     - the script stops with an error there
     - every flow run (the floorplan stage)
   * - R6
     - ``check-grid-drc``, ``check-spares``, ``check-spares-faults`` and ``check-floorplan-faults`` ran in no
       pipeline.
     - medium
     - all four in ``make signoff``'s own checks; ``check-grid-drc`` also in ``make ci``'s flow part
     - ``make signoff``; ``make ci``
   * - R7
     - The grid step judged a grid point, not the place found for it, against the groups already placed:
       two grid groups stood 1.7 um apart in a bank channel.
     - low
     - the distance is judged at the centre of the place found
     - the spare table of the release build
   * - R8
     - ``check_spares.tcl`` compared each group's mix with group 0 only, accepted either tie on any input,
       and checked neither the LVT masters nor dont_touch; its fault case cut one gate input only.
     - low
     - the check compares every group with the mix that ``flow/spares.tcl`` defines, the tie level per gate
       kind, the LVT masters, and on the final database dont_touch on every gate, tie and tie net and on no
       flop; a second fault moves a spare flop's clock behind a clock gate
     - ``make check-spares``, ``make check-spares-faults``
   * - R9
     - Nothing checked that every memory supply pin has a stack, which the grid's record claimed.
     - low
     - the floorplan check tests each memory supply pin, with a fault case
     - ``make check-final``, ``make check-floorplan-faults``
   * - R10
     - The grid check's fault case was drawn at fixed coordinates that assume 1000 database units and a VSS
       strap at y 1.08 um; the grid script fixes the memory pin step and offset (0.384 and 0.048 um)
       rather than reading them from the masters.
     - low
     - the fault is drawn on the southernmost VSS M8 strap, found by query; the memory pin step and offset
       stay figures of the grid script (not changed), which the floorplan check's per-pin stack test would
       fail if a memory's pins moved
     - ``make check-grid-drc``
   * - R11
     - The specification said "4 x 14" for the V8 arrays on the straps carried over a widened halo (4 x 12 in
       the database), "side by side" for a group's rows, which are stacked, and "2 um halo" where 13 memories
       have a widened one.
     - low
     - wording corrected
     - —

Release 1.4 ECO
---------------

The rows below review release 1.4, urgent exempt (``CONTROL[2]``) as a metal-only ECO on release 1.3's spare
cells (specification, Urgent exempt (release 1.4)). M1 to M5 are the plan's own review, answered in the plan
before the work. V1 to V15 come from a separate reading of the ECO script, the patch's RTL part, the
interface's section and the ECO's checks and configuration against the plan, by a reader who had no part in
the ECO script, on commit 1ab69bd and the ECO layout that ``eco/spares_used.csv`` was then generated from,
before the release build. The reader ran a netlist and DEF comparison of that layout against the start, the
start's digest check and timing sessions at SS and FF; no sign-off run. A covering run named without a result
has no result recorded here; the results are in ``runs/release_1_4.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - ``[frozen]``'s ``layers`` names what stays unchanged, wires, vias and fill on those layers. Set to the
       signal layers and their vias, every new M1 to M7 wire of a correct ECO fails it, and M8, M9 and V8,
       which must stay, are not compared.
     - high
     - ``layers`` names M8, M9 and V8; the supply shapes on the lower layers, where the grid's V1 to V7 stacks
       share the signal layers, are held equal to the start by a check of the project's own
     - sign-off ``frozen``; ``make eco-check-supply`` and its fault cases (a VDD V5 via moved one track, a
       wire added to VSS)
   * - M2
     - At N = 15 with the bit set, breaks come faster than the throttled copies retire: four free-list heads
       fall in full copy-table sets, the free list stops popping until a retirement, and the breaking write
       waits on the break unit's ready with ``urgent_valid`` low. N still paces every copy, and the write
       waits about 2,000 cycles a retirement. The plan's window (``urgent_held`` alone) missed this wait.
     - high
     - the window also covers the free list's spent tries (``tries == 4``, registered)
     - ``+test=exempt``: the set-full wait at N = 15, bit set and clear
   * - M3
     - ``urgent_held`` is ``urgent_valid`` registered: at the retirement the wait ends but the hint stays high
       one more cycle, and another copier's line can issue then and transfer 2 or 3 cycles after the last. A
       spacing assertion "outside waits" fails on correct RTL.
     - medium
     - the window is defined by the registered signals, one cycle after its cause at each end, in the
       interface and in the bench's assertion; no combinational term of the count check is added
     - the spacing checker on every transfer of the interval and exempt runs outside the window's superset
       that the bench judges at the ports (it holds the hint's registered cycle: H falls 2 cycles before the
       write's forward transfer); ``+exempt_window=copying`` gives it a window that ends at the copy's last
       ``copy_done``, before the retirement, which fails on the correct RTL
   * - M4
     - The ECO's start is a rebuild of release 1.3. The route stages default to 6 threads; a rebuild that
       differs from the released masks in hold buffers or routes would let ``[frozen]`` pass a 1.4 that is not
       metal-only against the real masks.
     - high
     - the start is built at the release's thread counts (8 and 8), and the ECO stage fails unless its final
       netlist, DEF and GDS (dates set to zero) equal release 1.3's digests, ``eco/start_1_3.sha256``
     - ``make eco-start-check`` first in the ECO stage and in ``make signoff``; seen to fail on a start
       rebuilt with ``setup_margin`` 110 ps (all three files differ, the stage stops) and on a DEF with one
       cell moved (``make eco-start-check-faults``); rebuilds at 4 and 2 threads equal release 1.3
   * - M5
     - Release 1.3's spare table is generated from its placed layout and its check holds the 1.3 layout to
       it. Marking used spares in that table would fail the base's check (the used flops still tie D low in
       1.3), and a later ``make spare-table`` would drop the marks.
     - medium
     - the 1.3 table and check stay; the used spares and their connections are listed in
       ``eco/spares_used.csv``, and the ECO's spare check reads that list against the ECO's final layout
     - ``make eco-check-spares`` and ``make eco-check-spares-faults``
   * - V1
     - The start digest covers the start's final netlist, DEF and GDS, but the ECO reads ``8_eco.odb``: a stage
       re-run that stopped after writing the database and before ``final/`` would pass the digest with another
       database.
     - medium
     - the ECO script writes a DEF from the database it read and stops unless it equals the digested final DEF
     - seen to fail on a start whose ``8_eco.odb`` is ``7_finish.odb`` (the script stopped in its first step)
   * - V2
     - The ECO spare check held a used spare to its list alone, and the list is written from the same layout:
       a used flop's moved scan enable or clock, or a used gate's lost dont_touch, would pass.
     - medium
     - a used flop keeps the flop rules but for D and QN's other loads (clock ungated from its clock, SE from
       ``scan_en``, SI from a scan link, QN to exactly one next link, in a chain of its clock); every used
       spare keeps its dont_touch flag
     - ``make eco-check-spares-faults``: a used flop with SE moved, listed so, fails on SE alone
   * - V3
     - The patch had no bench part: the release 1.3 bench fails the patched RTL's read-back (CONTROL written
       0xFE reads 0xF6, the bench expected 0xF2), nothing runs the block with the bit set, and every hand
       mutant of the patch survived.
     - medium
     - the patch's bench part (the bit and the window in the reference model, ``+test=exempt``, the spacing
       checker outside the window) and the goal on ``bench_exempt_urgent_wait_cycles``
     - sign-off ``bench``, ``gatesim``, ``mutants`` on the ECO configuration; ``make exempt-mutants``
   * - V4
     - The bridge's reset was taken as the AND2 input that is not copy pause; with pause reaching the AND2
       behind a buffer and an inverter on both pins, the reset would be the pause and every check would pass.
     - low
     - exactly one AND2 pin is copy pause (behind buffers on both sides), and the reset is traced through
       repeaters to the core reset synchronizer's last flop with an odd count of inversions
     - the script's own checks; sign-off ``equiv``
   * - V5
     - QN polarity was taken on trust for ``urgent_held``, the bridge's N and ``tries``.
     - low
     - every register that the change reads must be a scan flop with QN alone (SDFH), which holds the RTL
       register's value (synthesis keeps register polarity)
     - the script's own checks; sign-off ``equiv``
   * - V6
     - The read-back's OAI21 takes over bit 2's whole read term; another load of that net would see
       ``CONTROL & q`` too.
     - low
     - the read term must reach ``s_axi_rdata[2]``'s D alone, through buffers
     - the script's own checks
   * - V7
     - "Near" was not enforced, and the inverter-pair fallback for hold ran only when no buffer was free
       anywhere in the block.
     - low
     - a spare is taken only within 25 um of its logic (the spare plan's reach is about 20 um), or the stage
       stops; an inverter pair where no free buffer is within reach
     - the ECO log (each spare's distance, at most 17.2 um)
   * - V8
     - The plan's slew spares are not used, and the script neither checks nor repairs slew.
     - low
     - none needed: no slew or capacitance limit is broken (worst slew on the new nets 121 ps at SS in the
       reader's session); the specification says so
     - sign-off ``electrical`` on the ECO layout
   * - V9
     - 14 existing nets are rebuilt whole (``urgent_held``'s QN from 31.5 to 71.4 um), but the ECO's path
       report looked only through the used spares' outputs.
     - low
     - the report also takes the drivers of every routed net
     - ``make eco-path-report``
   * - V10
     - The ``nets_rerouted`` bound (48) lets ten unrelated nets be rerouted unseen, though the estimate (38) is
       exact.
     - low
     - the bound keeps its margin for the router's neighbours; a check of the project's own holds every DEF
       section but NETS equal to the start's and the changed nets to exactly the ECO's routed list
     - ``make eco-check-nets`` and ``make eco-check-nets-faults`` (one unrouted net moved by one unit fails)
   * - V11
     - No sign-off or ECO check had run on the layout that the committed list describes: the sign-off runs
       were on earlier ECO layouts.
     - medium
     - the release build runs the whole sign-off and every ECO check on one layout from a clean checkout
     - ``make signoff`` of the release commit
   * - V12
     - The ECO stage ran at the route stages' thread count, which a THREADS given to make overrides; the hold
       loop's buffer count depends on the routed parasitics.
     - low
     - the stage runs at its own ECO_THREADS (8), whatever THREADS make is given
     - the release build's log
   * - V13
     - Wording: the script's header gave ``rn & (en ? wd : q)`` for ``en ? rn & wd : q`` (equal only because
       ``en`` includes the reset); "taken from one group" while the inverter was the nearest anywhere.
     - low
     - the header corrected; a line's inverter is taken from its NOR2's group
     - —
   * - V14
     - The inverter that drove bit 2's read term is left with its output open, not dont_touch and named
       nowhere; a later clean-up could remove it.
     - low
     - it is set dont_touch, and the ECO log and the specification name it
     - the ECO log
   * - V15
     - ``[frozen]``'s start is a build file: a bare ``signoff run`` would compare with whatever start was built.
     - low
     - ``make signoff`` runs ``make eco-start-check`` before the sign-off run
     - ``make signoff``

Release 1.5 base
----------------

The rows below review release 1.5, the next all-layer build with the urgent exempt change folded into the RTL
and the power and area of release 1.3 taken back (specification, Setup aim and recovery (release 1.5); Power
grid). P1 to P6 are the plan's own review, answered in the plan before the work. R1 to R9 come from a
separate reading of the recovery stage, the repair and hold settings, the recovery checks and the aim's
arithmetic against the plan, by a reader who had no part in them, on commits dd91302 and a422520 and the
working build of that day, before the routed trial of the final flow; the reader ran timing sessions on
copies of that build's databases (global-route and extracted slack compared by endpoint, Vt swaps inside and
outside an incremental route, the LEF of every LVT and SLVT pair) and no sign-off run. A covering run named
without a result has its result in ``runs/release_1_5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The 21 memories leak 2.71 mW, so release 1.2's 2.83 mW leaves 0.12 mW for standard cells; a layout at
       5% SLVT leaks about 2.86 mW and misses a 2.83 mW target; release 1.2's 62.92 mW had no spares, whose
       136 flops draw about 0.13 mW of clock power.
     - high
     - targets made consistent: SLVT at most 5%, leakage at TT at most 2.87 mW, power at most 63.0 mW, cell
       area below release 1.3's 11,600.7 um2
     - sign-off goals ``power_mw`` and ``cell_area_um2``; ``make check-slvt`` and ``make check-leakage``, each
       seen to fail on release 1.4's figures (``make check-recovery-faults``)
   * - P2
     - The gated N lines are two spare stages each and the reach bound is 25 um; an aim of one gate and the
       measured routes understates the headroom, and nothing held the final slack to the aim.
     - high
     - aim = two stages plus 25 um of wire into and out of each, at release 1.4's measured delays (86 ps);
       a goal on ``setup_slack_ns`` at the aim
     - the goal; the arithmetic in the specification (``scripts/spare_stage_delays.tcl``)
   * - P3
     - The gcells named for the global-route attempts came from release 1.3's repaired route; the overflow
       moves with every change of pins, placement and repair.
     - high
     - each attempt starts from release 1.5's own repaired congestion report
     - the overflow figure and the record of each attempt (``runs/release_1_5.rst``, Global route)
   * - P4
     - The IR target rested on the narrowed-halo trial's figures from the flow's analysis with 5,387
       instances unmatched; its worst VSS point had rails starting 0.06 um east of the VSS strap.
     - medium
     - the 11 count-bank sides narrowed and the west-end rails fixed with them; judged by sign-off's IR on the
       routed layout
     - sign-off ``ir``; ``make ir-map IR_STAGE=final``
   * - P5
     - 3,200 to 3,500 hold buffers were in after the tree at the 10 ps margin on estimated wires, so the last
       stage's 5 ps could not bring the count to 3,500.
     - medium
     - the margin on estimated wires and the skew between leaf clusters named as the causes; 5 ps stays on
       extracted wires
     - ``make hold-report`` after the tree and final; ``make check-hold-buffers``; ``make hold-skew-report``
   * - P6
     - The ECO's targets re-apply the patch or compare a start with release 1.3; on the folded RTL the patch
       no longer applies.
     - low
     - they leave the head; release 1.4 is rebuilt from its release commit (README, Earlier releases)
     - CI and ``make signoff`` on the head
   * - R1
     - Recovery took paths to exactly the aim on global-route estimates: 374 endpoints at or above 86 ps
       there fell below it on extraction, down to 52.4 ps, each with a changed cell on its worst path
       (extracted minus estimated slack at 86 to 200 ps: -19.6 ps at the 5th percentile, -29.6 ps at the
       1st); the last stage's repair then stopped at 85.3 ps and took 382 cells back to SLVT.
     - high
     - recovery leaves 20 ps over the aim on estimates and 5 ps on extracted wires
       (``recovery_guard_*``); the last stage repairs setup again after its hold repair; the sign-off goal on
       ``setup_slack_ns`` holds the result (no stage of the flow fails on it)
     - the release build's ``8_eco_func.summary`` and sign-off's ``setup_slack_ns``
   * - R2
     - The last stage's Vt recovery ran inside its incremental global route, where a changed cell's nets
       lose their wires: all 111 nets of 50 swapped cells did (GRT-1278), 1,058 nets were rerouted against
       953 picked, on timing of the wires they had lost.
     - high
     - the recovery runs after the incremental route has ended, so a cell whose Vt alone changes keeps its
       wires (the LVT and SLVT LEF of all 212 pairs differ only in the implant layers)
     - the release build's ``8_eco.log``
   * - R3
     - The slew check read only a downsized cell's output, against 256 ps, on estimates: ``rebuffer6779``
       (INVx2 to INVx1) read 262 ps after the reroute and 344 ps, 364 ps at its load, once extracted, over
       the kit's 320 ps.
     - medium
     - the check reads the output and every pin it drives, against 160 ps; a cell that no timed path crosses
       keeps its size (an inverter of an untimed tree, downsized, read 324.7 ps in sign-off's electrical check
       of a working build, over 320 ps)
     - sign-off ``electrical`` 13 of 13 on the release build; maximum capacitance is not checked by the stage
   * - R4
     - The per-um figure (0.0948 ps/um) is the wire's own delay; the stage delay was measured driving at most
       20.1 um, not 25. Priced at 25 um of load by the kit's SS table, an inverter stage is about 49 ps and
       the aim about 105 to 115 ps.
     - medium
     - not changed: the aim follows the plan's formula with release 1.4's measured delays (86 ps); the
       load-priced figure is stated in the specification (Setup aim) and listed as a known limitation
     - —
   * - R5
     - The recovery checks ran in no pipeline, ``check-final`` still passed SLVT at 25%, and nothing checked
       power at TT.
     - medium
     - ``own-checks`` runs ``check-recovery`` and ``check-recovery-faults``, CI runs the faults; SLVT is held at
       5% by ``check-slvt``; power is sign-off's ``power_mw`` goal
     - ``make signoff``; ``make ci``
   * - R6
     - The record left out the SLVT cells below the aim, the ones the plan asks to show.
     - low
     - every SLVT cell kept below the aim is written with its slack (verdict ``kept``)
     - ``build/flow/reports/6_2_recover_cells.csv``; excerpt in ``runs/release_1_5.rst``
   * - R7
     - Hold margin 0 with ``-hold_missed_only`` on estimated wires leaves FF hold at -1.2 to -3.9 ps until
       the last stage, which inserts about 230 hold buffers into the routed layout.
     - medium
     - not changed: the last stage is the one that reads extracted wires, and it keeps 5 ps; hold at every
       corner is sign-off's ``slack`` check, and the crossings' 20 ps is ``make check-crossings``
     - sign-off ``slack``; ``make check-crossings``
   * - R8
     - Flops were size candidates (SDFHx4 to x3 drops the clock pin from 0.604 to 0.451 fF and moves its
       leaf's clock), and the design-wide guard was loose where port paths set the worst slack.
     - low
     - flops keep their size; any change that lowers the design's worst setup or hold is refused
     - ``6_2_recover_cells.csv`` (no flop among the size changes)
   * - R9
     - The last stage's rule did not list ``flow/recovery.tcl``, which it sources.
     - low
     - listed
     - ``mk/route.mk``

Release 1.6 speed grade
-----------------------

The rows below review release 1.6, the 850 MHz speed grade of release 1.5's block: ``core_clk`` at
1.176 ns and ``cfg_clk`` at 2.352 ns (specification, Timing, power, Vt and area at 850 MHz (release 1.6)).
G1 to G5 are the plan's own review, answered in the plan before the work. R1 to R6 come from a separate
reading of the release's RTL and constraint changes against the plan (commits 4a8ec3b to 4668067: the
limits, the periods, the scan budget, the reset bounds, the targets and their fault cases, the remap table's
change and the repair on global routes), by a reader who had no part in them, before the routed trial; the
reader ran timing sessions in laypnr and openroad on copies of the day's global-route database, a Verilator
build of the bench on a mutant of the changed line, a Yosys equivalence proof of the changed module and the
hand-off SDC writer on a written constraint file, and no flow or sign-off run. A covering run named without
a result has its result in ``runs/release_1_6.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.5's worst path, ``cfg_rst_n`` to ``s_axi_wready`` at +89.6 ps, is bound by the reset
       ports' ``set_max_delay`` of one ``core_clk`` period with the 1.0 ns output budget; at 1.176 ns it
       would end at about +15.6 ps, under the 86 ps aim, with every cell on it SLVT.
     - high
     - ``cfg_rst_n``, released on ``cfg_clk`` and gating only the AXI4-Lite readies, is bound by one
       ``cfg_clk`` period (2352 ps); ``core_rst_n`` keeps one ``core_clk`` period (``constraints/resets.sdc``,
       commit 4a8ec3b); integration notes (Resets), release notes and the views follow
     - sign-off ``slack`` and ``sdc`` on the reset paths (the bypass, R1); ``make check-reset-assertion``
   * - G2
     - The case for one bin quoted the period cuts (74 and 139 ps), not what the paths need: 36 and 45 ps
       more at 850 MHz from release 1.3's figures; from release 1.5's, registers fall to +21.3 ps at 850 MHz
       and -43.7 ps at 900 MHz.
     - low
     - the argument restated from both releases' figures
     - the trial's timing by class at placement and global route (``scripts/setup_classes.tcl``)
   * - G3
     - Sign-off's settings bound ``scan_*`` in ``func`` to 0.5 ns while the SDC takes 40% of the period,
       470 ps at 1.176 ns, so ``sdc`` failed in CI's early run.
     - medium
     - both say 470 ps (``constraints/ports.sdc``, ``signoff/revelry_sce.common.toml``); chain 15 on
       ``cfg_clk`` takes the same ps
     - CI's early run; sign-off ``sdc``
   * - G4
     - With leakage at most 3.0 mW, 25% SLVT at 12,000 um2 gives about 3.01 to 3.03 mW, so leakage and not
       the SLVT share bound the Vt mix.
     - low
     - leakage at most 3.05 mW, so that the 25% SLVT share binds first
     - ``make check-leakage``, ``make check-slvt``, each seen to fail on a report just over its bar
       (``make check-recovery-faults``)
   * - G5
     - Release 1.5's IR target of 1.99% and 2.42% stayed, which the plan's own scaling misses (about 2.05%),
       and which of release 1.5's targets the checks hold was unclear.
     - low
     - the plan lists what is replaced (power, leakage, SLVT, area, IR judged at 3% with about 2.05% and
       2.38% expected) and what stays (setup aim, hold, crossings, hold buffers, overflow, bench figures)
     - the record's before-and-after table
   * - R1
     - The flow's and sign-off's timers leave every flop's clear-to-output arc out (the OpenSTA default), so
       from a reset port they time only the synchronizer's test-mode bypass, which synthesis built with a
       consensus term that conducts with ``test_mode`` at 0; the assertion through the gate flop
       (``gate_second``, clear to QN, 110 ps) is about 75 ps longer: on the day's global routes
       ``core_rst_n`` to ``host_req_ready`` read +95.4 ps on the bypass and +20.5 ps through the gate flop.
       The hand-off models' reset arcs come from the same timer.
     - high
     - ``make check-reset-assertion`` (``scripts/reset_assertion_report.tcl``, openroad with the arcs on)
       times every reset port's path through its gate flop to each ready output of its domain on the final
       layout and fails under the aim over the bound; seen to fail at a 400 ps aim
       (``make check-reset-assertion-faults``); both in ``make signoff``; a ``tool:`` row in
       ``signoff/pending`` says what sign-off leaves out; the integration notes say that the models' reset
       arcs are the bypass's
     - ``make check-reset-assertion`` on the release layout
   * - R2
     - The remap table's change is proven equal to release 1.5's module, but no bench run allocates an entry
       in the cycle that an acknowledge of the same map frees one: a mutant that drops the acknowledge from
       the count (``alloc_ahead = same_count``) passes all 12 runs. The old line had the same gap.
     - medium
     - the module's equivalence with release 1.5's as a make target; a hand-made mutant list on the changed
       lines, with this mutant recorded as a survivor; the bench's gap listed in ``signoff/pending``, since
       the bench is locked
     - ``runs/rtl_1_6_mutants.rst``
   * - R3
     - The hand-off SDC wrote every latency-free bound to the outputs of both clocks, so it bound
       ``cfg_rst_n`` to ``host_req_ready`` at 2352 ps less the mean arrival, a pair with no path, which reads
       like a relaxation.
     - low
     - the views' writer records which outputs each input without a port delay reaches
       (``flow/handoff_latency.tcl``) and writes a bound only to those (``flow/handoff_sdc.tcl``)
     - ``make views``; ``make check-views``; the views' SDC
   * - R4
     - The views, ``runs/signoff.csv`` and two make files' comments were release 1.5's; the reset window
       after budget is 1352 ps (no uncertainty on a bound from a port alone), not 1312.
     - low
     - views and record renewed at the grade; comments and figures corrected
     - sign-off ``rebuilt`` and ``record`` in the release run
   * - R5
     - ``remap_ack_valid`` and ``remap_ack_map`` are not registered at the port, as the interface said of
       every input: they meet 16 24-bit compares and the count select in their cycle of arrival.
     - low
     - the interface names them as the one exception (since release 1.0); the port's cycle behaviour does not
       change
     - sign-off ``clocks`` (the port registers' bound)
   * - R6
     - The summaries gave the SLVT share to 0.1%, so 25.04% printed 25.0 and passed ``check-slvt``.
     - low
     - two decimals; the fault case sits at 25.04%
     - ``make check-recovery-faults``
