Revelry-SCE specification
=========================

Revelry-SCE is the snapshot clone engine of a CXL memory-semantic SSD controller. Cloned virtual
machines share 4 KB physical pages through reference counts. The block sits between the CXL.mem
transaction layer (west) and the DRAM cache (east), receives requests already translated to a 28-bit
page and a line within it, and does four things:

- keeps a 14-bit reference count per page in a count cache of eight banks, backed by a metadata store;
- breaks a shared page on its first write, taking a new page from a prefetched free-page list and
  sending a remap to the mapping unit;
- copies the old page into the new one in the background, one 64-byte line at a time;
- redirects reads of lines that are not yet copied to the old page.

The block is one flat level, ``revelry_sce``, on ASAP7 at 800 MHz, with about 50,000 placed cells and
21 SRAM macros. Its ports and registers are specified in the interface document and the duties of its
neighbours in the integration notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - unit
     - function
     - memories
   * - ``sce_intake``
     - host input register, pending-remap match at E1 with the interlock, bank and set select
     - flops
   * - ``sce_copy_table``
     - 512 copy entries keyed by destination, 2 banks x 64 sets x 4 ways; lookup and redirect of every
       host request; installs, retirements and host marks as whole-word read-modify-writes
     - 4 x ``fakeram7_64x256``
   * - ``sce_break``
     - break decision, free-page list with the prefetched and pre-checked head, 16-entry pending-remap
       table, remap port
     - 1 x ``fakeram7_256x32``
   * - ``sce_copy_seq``
     - ``NUM_COPIERS`` copiers with their bitmaps, 512-bit pending vector, copy port, retirement and the
       deferred source decrement, cancellation
     - flops
   * - ``sce_fwd``
     - in-order completion, redirect multiplexer, forward port
     - flops
   * - ``sce_upd_intake``
     - update input register, remap match and interlock, steering by ``page[5:3]``, bank queues,
       sequence numbers
     - flops
   * - ``sce_count_bank`` x 8
     - 256 direct-mapped count lines, atomic read-modify-write with the modify register and the write
       buffer, blocking miss
     - 2 x ``fakeram_256x64`` each
   * - ``sce_meta_arb``
     - metadata port arbitration of fills and write-backs, response routing in request order
     - flops
   * - ``sce_upd_rsp``, ``sce_zero_merge``
     - update responses in order, zero events to the copy side, release messages merged into
       ``upd_rsp``
     - flops
   * - ``sce_regs``, ``sce_cfg_bridge``
     - AXI4-Lite register file on ``cfg_clk``, bridge to the core domain
     - flops
   * - wrappers
     - ``sce_sram_256x64``, ``sce_sram_64x256``, ``sce_sram_256x32``, ``sce_clk_gate``,
       ``sce_reset_sync``, ``sce_skid``
     -

Memories
--------

The memory release withdraws ``fakeram_256x128``, on which the count lines were first planned. The
build removes that macro from its run-time copy of the kit and keeps every other shape, and no netlist
may instantiate it. Each count bank is now two 256x64 macros with the same address and enables in the
same cycle, so the 128-bit line is read and written at unchanged latency.

.. list-table::
   :header-rows: 1
   :widths: 20 8 14 38 20

   * - macro
     - count
     - size (um)
     - contents
     - power for IR (mW, estimate)
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - count lines; low half counts 0-3 and tag[7:0], high half counts 4-7, tag[13:8], valid, dirty
     - 1.8 each
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - copy entries, two 128-bit ways per word
     - 2.5 each
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - free-page FIFO, one 28-bit page per word
     - 1.0

The macros cover 17,811 um2 and draw 39.8 mW in the IR estimate. All are single-port without a write
mask. The kit's behavioural models are not usable (one shape has none, the others OR a write into the old
word and read X when not enabled), so the project has its own model of each shape that overwrites on
write and returns the old word on a read in the cycle it is written.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - derivation
   * - count line, 128 bits
     - 8 counts x 14 bits + 14-bit tag (``page[27:14]``) + valid + dirty = 128; index ``page[13:6]``,
       bank ``page[5:3]``, count ``page[2:0]``
   * - count range
     - 14 bits, saturating at 16383 clones of one page
   * - copy entry, 121 of 128 bits
     - valid + destination (28) + source (28) + bitmap (64); two ways fill one 256-bit word
   * - copy table, 512 entries
     - 2 banks x 64 sets x 4 ways; bank ``page[0]^page[6]^page[12]^page[18]^page[24]``, set the XOR of
       the four 6-bit fields above bit 0, so consecutive pages spread over both banks and all sets
   * - free list, 256 entries
     - covers 256 breaks at full rate before firmware must refill; 28 of 32 bits used
   * - pending remaps, 16 entries
     - twice the mapping unit's bound of 8 translated requests not yet accepted, so at least 8 pending
       maps always have no request upstream and their acks arrive
   * - bank queues 4, completion queue 16
     - absorb the 37.5% bank load below with 1-cycle-in-4 bursts of conflicts

Pipeline
--------

The host path is in order, one request per cycle, and stalls as a whole. Edges are counted after the
accepting edge E0.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - work
   * - E0
     - request captured in the input register
   * - E1
     - pending-remap match (map and old page equal: take the new page), interlock, copy-table bank and
       set, count bank; registered
   * - E2
     - the copy-table bank's two macros capture the address; for a write the count bank too
   * - E3
     - SRAM data through the 4-way compare and the bitmap bit select, registered; a copier that owns the
       entry supplies its bitmap; the count check result is registered
   * - E4
     - decision: redirect, write mark, break or wait
   * - E5
     - forward skid buffer: ``fwd_valid``

The forward latency is 5 cycles, one inside the 6-cycle bound. The E3 path is the SRAM's 218 ps clock to
output, 240 ps with the 10% derate of a typical-only model, then the 4-way compare of 28 bits and a 64:1
bit select, inside 1250 - 40 = 1210 ps less 5% OCV.

Count bank, cycle by cycle (the count-bank model checks exactly this):

- Issue (cycle t). The head operation (a retried miss first, internal operations ahead of checks and
  updates) needs no SRAM read if its line is in the read stage or the modify register. If its line is in
  the write buffer it takes the buffer's copy into the read-stage register in this cycle, because the
  buffer may be written and freed in the same cycle. Otherwise it reads the SRAM, and only if the port is
  free.
- Modify (cycle t+1). The newest copy is the modify register's if it holds the line, else the write
  buffer's, else the copy taken at issue. The 14-bit count is selected, changed and merged back, and the
  line goes to the modify register.
- Every cycle the modify register moves into the write buffer. If the buffer holds another line it is
  written to the SRAM in that cycle, and a read that wants the port waits one cycle.
- With no new line arriving, the buffer writes its line in an idle slot and is freed.
- Miss. Issue stops. A dirty victim is written back, from the buffer if it holds the victim line, else
  from the SRAM; the fill is requested; the fill response, which has no ready, is held until the port is
  free and written clean; the missed operation then issues first.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - budget
     - derivation
   * - port paths
     - 1250 - 440 = 810 ps inside at the north ports, 1250 - 625 = 625 ps at the east ports, 750 ps at
       the host port; every port is registered at the first stage inside
   * - bank load
     - an update on a new line uses 2 slots of its bank, on the buffered line none; each host write's
       check uses 1; on spread pages 3 slots per cycle over 8 banks = 37.5%
   * - copy-table load
     - 1.0 lookup per cycle over 2 banks = 50% each, plus 3 accesses per page copy of 64 lines, plus
       read-modify-writes of host marks on unowned entries: about 55% per bank
   * - copy bandwidth
     - one line every 2 cycles over all copiers = 32 bytes per cycle, 25.6 GB/s at 800 MHz
   * - throughput targets
     - at least 75 host requests and 75 updates per 100 cycles on spread pages
   * - clock tree
     - insertion delay at most 350 ps (420 ps on ``cfg_clk``), skew at most 80 ps; target 60 ps

Sizing of ``NUM_COPIERS``
~~~~~~~~~~~~~~~~~~~~~~~~~

Each copier has one line outstanding, so with a copy round trip of R cycles at the DRAM cache the copiers
reach the issue limit of one line per 2 cycles when ``NUM_COPIERS`` >= R / 2. The allowed range 8 to 24
covers round trips of 16 to 48 cycles. We start at 16 and set the value from the first synthesis, taking
the largest value whose copy sequencer meets timing and area in the floorplan's south band.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - planned
     - from the first synthesis
   * - ``NUM_COPIERS``
     - 16
     - recorded in the runs table
   * - copy sequencer cells
     - not estimated
     - recorded in the runs table

Ordering rules
--------------

These rules are what the models check. The RTL implements each one.

#. Source hold. A copy keeps its source count raised until it retires. The break's decrement of the
   source is issued at retirement, and a zero that it reaches is reported as a release.
#. A host write to an uncopied destination line marks it (in the copier's bitmap when a copier owns the
   entry) and goes to the destination. If that line's copy is issued and not done, the write waits for
   ``copy_done``. A copier never issues a line that a host write in E2 to E5 is marking.
#. A host read of an uncopied destination line goes to the source, a copied one to the destination.
#. A write that would break an active destination waits until that copy retires, and the sequencer
   takes that entry next.
#. Free list empty, or four unusable heads in a row: the breaking write waits, and later requests wait
   behind it.
#. Counts saturate at 16383 and stop at 0. Either error is reported and captured.
#. Requests with a map and the old page of a pending remap take the new page at E1, reads and writes
   alike, and then follow rules 2 and 3.
#. Internal operations (the deferred decrement, retirement write-back, installs, SET1) take bank slots
   ahead of host checks and updates.
#. The new page's count is set to 1 before its remap is sent.
#. Host interlock. A request whose map and page equal those of an older write still in E2 to E4 whose
   break is not decided, or of a break in progress, waits at E1.
#. Update interlock. An update waits at E1 while an undecided host request of its map (read or write,
   any page) is in the input register or E1 to E4, while an undecided host write of its page (any map)
   is there, comparing pages before and after both matches, and while its map has a break in progress
   or a matched remap not yet transferred.
#. An acknowledged pending-remap entry is freed only in a cycle in which neither input register holds a
   request with that map.
#. A breaking write's entry becomes eligible for a copier only after the write has transferred on the
   forward port.
#. A cancelled entry that no copier owns retires once eligible, then the source is decremented and the
   destination released.

Rule 11 is wider than a compare of translated pages, which lets a delete pass a write of its own map
(design review, row M1).

Clocks
------

``core_clk`` (1250 ps) and ``cfg_clk`` (2500 ps) come from the controller's clock generator beside the
DDR PHY and enter at the southwest corner. The SDC defines ``cfg_clk`` on its port as ``core_clk``
divided by two, so every crossing is timed as a synchronous path and no data crosses through a
synchronizer. Uncertainty is 40 ps for setup and 10 ps for hold, with 5% OCV and a 10% derate on the
memories, which have a typical view only.

The ``core_clk`` tree runs from the corner on an M6/M7 trunk of strong LVT buffers toward the banks,
with clock gates at the leaves and the SRAM clock pins on the register tree. The kit's tables give about
335 ps to sinks 440 um from the corner, against the 350 ps limit. The trial tree measures it, and the
floorplan moves the farthest sinks closer if it exceeds 330 ps. The ``cfg_clk`` tree serves only the
register file in the south band and is delayed at its root so that its insertion matches ``core_clk``'s
within 60 ps, under 420 ps. The two clocks must reach the pins aligned as the integration notes state.

Resets
------

Each clock has a ``sce_reset_sync``. Its first two flops are cleared asynchronously by the reset port and
give ``rst_gate_n``, which falls at once and rises on the second clock edge after release. Two ordinary
flops follow and give ``rst``, active high, asserted and released on clock edges. ``rst_gate_n`` only
gates the ready outputs of its domain (and the push handshake into the core), so no port accepts a
transfer from the moment the reset port falls. ``rst`` resets every other flop through D and is ORed into
every clock-gate enable, so gated registers reset too. In ``test_mode`` both outputs follow the port and
the four synchronizer flops are not scan flops.

Minimum reset length is 8 cycles of the domain's clock. ``rst`` asserts at the second edge, the clock
gates open on the next, and every flop then needs one edge with ``rst`` high, so 4 edges are enough.
The other 4 are margin.

After every release of ``core_rst_n`` the count banks sweep their 256 lines and the copy table its 64
sets, in parallel, with ``host_req_ready`` and ``upd_req_ready`` low. Ready rises 260 to 264 cycles after
release.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - what it does
     - what it loses
   * - ``core_rst_n``
     - stops the core, sweeps the count cache and the copy table; the register file keeps answering and
       reads ``STATUS[2]`` = 1
     - dirty counts not written back, copy entries and copies in flight, the free-page list, pending
       remaps, queued responses, counters; the metadata store then holds stale counts for dirty lines,
       so firmware must restore it before traffic resumes
   * - ``cfg_rst_n``
     - resets the register file; the core goes on with its traffic
     - ``CONTROL`` (copy pause off), the captured error, a ``FREE_PUSH`` not yet taken by the core

Scan, power and Vt
------------------

Every flop except the four reset-synchronizer flops becomes an ASAP7 ``SDFH*`` scan flop. We use 16
chains, 0 to 14 on ``core_clk`` and 15 on ``cfg_clk``, stitched by location after the first global
placement and balanced. Shift runs at 100 MHz with ``scan_en`` high and ``test_mode`` high. Clock gates
are ``ICGx2_ASAP7_75t_L`` with ``scan_en`` on their test enable.

Power comes in on M9 straps, joined by via stacks to the M1/M2 rails and to the macros' M4 supply pins.
The free-list macro lies on its side, so M8 straps join its upright pins to M9. There are no power straps
on M2 to M7. Static IR drop must stay at or under 3% of each rail with feed points at the bump positions
of the integration notes. The block is one level, so it takes the whole 3%.

Cells are LVT first. SLVT is used only by timing repair, at most 25% of the cells.

First floorplan
---------------

The core is sized from about 7,500 um2 of standard cells after scan and 17,811 um2 of macros at 53%
starting utilization, so about 47,700 um2, a 1.5:1 rectangle of about 267 x 178 um, wider east-west. The
floorplan script computes every position from the LEF sizes, 2 um halos and the channel widths, and stops
if anything overlaps or leaves the core.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - region
     - planned
     - final
   * - core
     - 267 x 178 um
     - flow records
   * - count banks
     - x 30 to 172, y 40 to 178; rows of 3, 3 and 2 from the north edge; each bank two macros mirrored
       with pins facing a 10 um channel that holds its pipeline and write buffer
     - flow records
   * - copy table
     - x 176 to 267, y 40 to 138; two columns of two macros, mirrored, pins facing a 20 um channel with
       the compare and the copiers' bitmap match
     - flow records
   * - forward and copy port registers
     - east edge, below and above the copy-table columns
     - flow records
   * - intake
     - west strip, x 0 to 30, beside the host port
     - flow records
   * - south band
     - y 0 to 40: break unit with the free-list macro, copy sequencer toward the east, register file;
       clock entry and root buffers at the southwest corner
     - flow records
   * - north ports
     - above the bank channels, reaching them on M5 to M7
     - flow records

Bank pitch is 2 x 16.72 + 10 + 2 x 2 = 47.44 um, so three banks take 142 um. Row pitch is 42 + 4 = 46 um,
so three rows take 138 um and end at y 40. The copy-table columns take 2 x 33.25 + 20 = 86.5 um plus halos.

Model checking
--------------

Two Murphi models, run by ``make model`` with rumur (2 threads, C built with -O2 -mcx16), check the
protocol before and beside the RTL. A message that a state does not expect is an error in both. Each
model also runs with one rule removed, and ``make model`` requires those variants to fail.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - model
     - size
     - result
   * - ``model/sce_protocol.m``
     - 3 pages (one shared by 2 maps, 2 free), 2 lines, 2 maps, 1 copier, host input register, 2
       undecided slots, output register, 1-entry DRAM forward queue, 2-entry response queue; 3 host
       requests and 2 clone or delete updates per run
     - 12.36 M states, about 105 s, no error
   * - ``model/sce_count_bank.m``
     - one bank, 2 indices, lines L and M resident and N conflicting with L, 2 counts per line, 2-entry
       queue, any 4 operations (increment, decrement, check) in any cycles, metadata port timing free
     - 938 k states, about 42 s, no error, liveness proved

The protocol model checks data (a read returns the last write of its map's line), ownership (no free page
is in use, no page is reused before its release, one copier per destination, no second entry for a
destination), no lost page (at the end of every run each page's count equals its references and every
page at zero was released exactly once), order between ports (copy reads after earlier forward writes,
remap before a redirected update's response, ack after remap) and deadlock (with the budgets spent every
run must end idle). The count-bank model checks that every operation reads the newest copy of its line
and the reference count, that no update is lost after any cycle, and that every operation completes.

To show that the protocol model's checks are not vacuous, we also ran it with added invariants that
claim a state is never reached, and each was reached: a copy waiting behind an earlier forward write
(9 steps), two copies of one source at once (15), a cancelled copy owned by the copier (14) and one not
owned (12), an acknowledged entry held for an unmatched request (14), a cloned map held for its ack
(19), the shared source released and pushed again (25) and reused as a destination (41).

.. list-table:: Self-test variants
   :header-rows: 1
   :widths: 30 40 30

   * - variant
     - rule removed
     - result
   * - ``DROP_INTERLOCK``
     - host interlock (rule 10)
     - fails at once: second break of one map
   * - ``DROP_ACK_HOLD``
     - ack hold (rule 12)
     - fails at once: a remap or response names a page the map no longer has
   * - ``DROP_BUFFER_COMPARE``
     - write-buffer compare of the newest copy
     - fails at once: no copy of the line
   * - ``DROP_BUFFER_CAPTURE``
     - taking the buffer's copy at issue
     - fails at once: no copy of the line

What the models had to decide and what they found is listed in the design review (rows M1 to M8). The
first protocol model forgot a page's content when the page was released and so failed a read still
queued at the DRAM cache. That was a fault of the model, which now forgets the content only at reuse. The
models leave out the following, which the bench covers:

- copy-table sets and the four-head rotation, and the capacity of the pending-remap table (with two maps
  it never fills);
- saturation and underflow in the protocol model, copy pause, the AXI side, resets and sweeps;
- the cycle timing of the host path (the lookup, the copier's bitmap take-over and the host mark are one
  step; the E2 to E5 issue block and the per-word forwarding provide that);
- in the count-bank model, the other seven banks, SET1 and the deferred decrement (same datapath, and the
  model draws every order), and the two-macro split (both macros share address and enables);
- more than 3 host requests per run in the protocol model, because 4 did not finish in five minutes.

Test plan
---------

The self-checking testbench is written from the interface document. Each case below is a bench run;
``make`` runs them through the sign-off bench. Cases that come from a model counterexample are marked.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - case
     - stimulus and check
     - covers
   * - ``break_window``
     - write that breaks, then a read and a write with the same map in each of the next 6 cycles and
       before ``remap_ack``; data and no second break
     - R1, S3, rule 10
   * - ``count_lml``
     - updates L, M, L of one bank at one per cycle, and with a host write to L at every offset; counts
       equal the reference model after every update
     - R2
   * - ``buffer_idle_capture``
     - two updates of L, 0 to 4 idle cycles, another update of L (model counterexample)
     - M4
   * - ``copier_race``
     - host writes to every line of an active copy at every phase of its copier
     - R3
   * - ``workload``
     - both request ports offered every cycle on spread pages with copies at full rate; prints
       ``host_ops_per_100_cycles``, ``update_ops_per_100_cycles``, ``forward_latency_cycles`` and copy
       bandwidth; activity for power
     - R4, throughput, latency
   * - ``two_breaks_one_source``
     - two maps write one shared page; exactly one release of the source after both copies
     - R5
   * - ``delete_during_copy``
     - delete of a destination during its copy, reuse of the page only after its release
     - R6, rule 14
   * - ``reset_core``, ``reset_cfg``, ``reset_both``
     - each reset at its minimum length, alone and together, in mid-traffic and from a random start
       state, with clock gates closed and in each cycle of a push between the clocks; an access in the
       first cycle that ready rises
     - R7, R8, R9, S6
   * - ``reset_edges``
     - a transfer offered in every cycle around each reset edge is refused or completed, never lost
     - R8
   * - ``backpressure``
     - random ready on every output port with a scoreboard
     - R10
   * - ``sram_models``
     - unit test of each memory model's read, write and read-during-write
     - R11
   * - ``free_list_set_full``
     - free list crafted to fill one copy-table set; stall cycles reported
     - R12
   * - ``clone_run``
     - runs of 8 consecutive pages at full rate; throughput reported
     - R14
   * - ``new_page_clone``
     - break, clone of the new page, write: must break again
     - S1
   * - ``delete_across_remap``
     - delete translated with the old page before ``remap_ack``; applied to the new page
     - S2, rule 11
   * - ``pending_table_full``
     - fill the 16-entry pending-remap table with 8 requests upstream
     - S4
   * - ``copy_after_forward``
     - write in place, clone, breaking write, copy of the first line while the forward write is held in
       the DRAM cache model
     - S5, rule 13
   * - ``delete_new_translation``
     - delete sent with the new page while a write of the same map, translated with the old page, waits
       at E4 (model counterexample)
     - M1, rule 11
   * - ``delete_shared_write``
     - delete of map B while map A's earlier write to the shared page is undecided and B's read follows
       it; B's read returns the old data (model counterexample)
     - M2, rule 11
   * - ``delete_redirected_read``
     - delete of map A while A's read, redirected to the new page, is undecided (model counterexample)
     - M3, rule 11
   * - ``ack_same_cycle``
     - ``remap_ack`` in the same cycle as a request of that map is accepted, and one cycle before and
       after
     - M6, rule 12
   * - ``clone_response_order``
     - clone increment matched to a pending remap with ``remap_ready`` held low; response only after the
       remap
     - M7
   * - ``fill_port_conflict``
     - fill response arriving in the cycle of a buffer write
     - M5
   * - ``release_with_read_queued``
     - delete of the last map of a page while its read is held in the DRAM cache model, then release,
       push and reuse of the page by a break; the read returns the old content (model counterexample)
     - rule 11
   * - ``count_limits``
     - increment at 16383 and decrement at 0; status and ``ERROR``
     - rule 6
