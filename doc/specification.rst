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

This is the specification of version 1.7 (release notes in ``release_notes.rst``). Version 1.2 added the
copy interval, ``CONTROL[7:4]`` (section Copy interval), and version 1.4 urgent exempt, ``CONTROL[2]``
(section Urgent exempt), both first as changes of a routed layout; version 1.5 is a new all-layer build with
both in the RTL and the power and area of version 1.3 taken back (section Setup aim and recovery). Version
1.6 is the next speed grade of version 1.5: ``core_clk`` at 850 MHz instead of 800 MHz and ``cfg_clk`` at
425 MHz instead of 400 MHz, with the same function and ports (section Timing, power, Vt and area at 850 MHz
(release 1.6)). Version 1.7 is version 1.6 with four faults at the ports mended in the RTL and laid out anew
(release notes, Release 1.7).

The block is one flat level, ``revelry_sce``, on ASAP7 at 850 MHz (release 1.5: 800 MHz), with 21 SRAM
macros. The planned size, corrected after the first synthesis, is what the design is with ``NUM_COPIERS`` at
8, the low end of its range: about 61,000 cells after synthesis and 69,000 placed, the eight count banks
taking about 3,200 cells each (see Sizing of ``NUM_COPIERS``). Nothing is padded or cut to reach a size. The
outline is fixed at 281.50 x 187.65 um, die and core alike (52,823.5 um2, 1.5:1). Its ports and registers are
specified in the interface document and the duties of its neighbours in the integration notes.

RTL freeze
----------

The RTL is frozen at commit 8577caa: the files under ``rtl/`` as they stand there, with the outline fixed
at 281.50 x 187.65 um. From then on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message. The last changes before the freeze came from tests and sign-off reports: the
register file's reset window and the cancelled-copy deadlock (bench runs ``+test=reset_window`` and
``+test=cancel_deadlock``), and the host-stall event taken from the core's own ready (sign-off's crossing
check).

Release 1.2 leaves ``rtl/`` as frozen. Its one functional change, the copy interval, is the patch
``eco/copy_interval.patch``, applied to a copy of the RTL (section Copy interval).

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
     - break decision, free-page list with the prefetched and pre-checked head (``sce_free_list``),
       16-entry pending-remap table (``sce_remap_table``), remap port
     - 1 x ``fakeram7_256x32``
   * - ``sce_copy_seq``
     - ``NUM_COPIERS`` copiers with their bitmaps, 512-bit pending vector, copy port, retirement and the
       deferred source decrement, cancellation; the copy interval's count and issue gate (release 1.2)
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
     - ``sce_sram_256x64``, ``sce_sram_64x256``, ``sce_sram_256x32``, ``sce_reset_sync``, ``sce_skid``
     -

The RTL instantiates no clock gate. Synthesis infers them (``tools/synth.tcl``, ``set_clock_gating``
with ``ICGx2_ASAP7_75t_L``): 912 gates, one on every group of registers with a common load condition
(commit 32415aa). The ``sce_clk_gate`` wrapper was removed in commit 00574c9.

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
     - power estimate (mW, 800 / 850 MHz)
   * - ``fakeram_256x64``
     - 16
     - 16.72 x 42.0
     - count lines; low half counts 0-3 and tag[7:0], high half counts 4-7, tag[13:8], valid, dirty
     - 1.8 / 1.91 each
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - copy entries, two 128-bit ways per word
     - 2.5 / 2.66 each
   * - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - free-page FIFO, one 28-bit page per word
     - 1.0 / 1.06

The macros cover 17,811 um2. The estimates were made at 800 MHz, where they sum to 39.8 mW; release 1.6
scales them with the clock to 850 MHz (1.9125, 2.656 and 1.0625 mW, 42.3 mW in all). The IR analysis counts
each memory at what its own timing model draws at 850 MHz, 2.415 mW (2.69 pJ of clock-pin energy a cycle and
0.129 mW of leakage), plus the limits file's ``macro_mw`` (0.25 mW for each copy-table memory), at or above
each estimate: 2.415, 2.665 and 2.415 mW, 51.7 mW for the 21 macros (21 x 2.415 + 4 x 0.25). Release 1.5
counted them at 800 MHz: 2.28 mW a model and 0.22 mW of ``macro_mw``, 48.8 mW. All are single-port without a
write mask. The kit's behavioural models are not usable (one shape has none, the others OR a write into the
old word and read X when not enabled), so the project has its own model of each shape that overwrites on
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

``fwd_valid`` rises at E5 and the request transfers at E6, 6 cycles after acceptance, the bound. The E3
path is the SRAM's 218 ps clock to output, 240 ps with the 10% derate of a typical-only model, then the
4-way compare of 28 bits and a 64:1 bit select, inside 1176 - 40 = 1136 ps less 5% OCV (release 1.5:
1250 - 40 = 1210 ps).

Count bank, cycle by cycle (the count-bank model checks this, with a missed check retried in the bank as an
update is):

- Issue (cycle t). The head operation (a retried miss first but for a check that goes first as under
  Miss, internal operations ahead of checks and updates) needs no SRAM read if its line is in the read
  stage or the modify register. If its line is in the write buffer it takes the buffer's copy into the
  read-stage register in this cycle, because the buffer may be written and freed in the same cycle.
  Otherwise it reads the SRAM, and only if the port is free.
- Modify (cycle t+1). The newest copy is the modify register's if it holds the line, else the write
  buffer's, else the copy taken at issue. The 14-bit count is selected, changed and merged back, and the
  line goes to the modify register.
- Every cycle the modify register moves into the write buffer. If the buffer holds another line it is
  written to the SRAM in that cycle, and a read that wants the port waits one cycle.
- With no new line arriving, the buffer writes its line in an idle slot and is freed.
- Miss. Issue stops. A dirty victim is written back, from the buffer if it holds the victim line, else
  from the SRAM; the fill is requested; the fill response, which has no ready, is held until the port is
  free and written clean; a missed update or internal operation then issues first. A missed host check is
  answered as a miss and retried from E3. If an operation's miss replaces a check's fill before any check
  hits, the next check that misses goes first after its own fill: until a check is granted, checks go
  ahead of replayed operations on that line index.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - budget
     - derivation
   * - port paths
     - 1176 - 440 = 736 ps inside at the north ports, 1176 - 625 = 551 ps at the east ports,
       1176 - 500 = 676 ps at the host port, 2352 - 1000 = 1352 ps of ``cfg_clk`` at the AXI4-Lite port;
       every port is registered at the first stage inside. The budgets outside are the neighbours' delays
       and stay in ps from release 1.5, whose periods left 810, 625, 750 and 1500 ps inside
   * - scan ports
     - 40% of the ``core_clk`` period in whole ps: 470 ps at 1176 ps (release 1.5: 500 ps), on chain 15
       (``cfg_clk``) too; 1176 - 470 = 706 ps inside
   * - reset ports
     - assertion to the ready outputs within one period of the clock that releases the reset:
       ``core_rst_n`` 1176 ps, ``cfg_rst_n`` 2352 ps (release 1.5: both one ``core_clk`` period, 1250 ps)
   * - bank load
     - an update on a new line uses 2 slots of its bank, on the buffered line none; each host write's
       check uses 1; on spread pages 3 slots per cycle over 8 banks = 37.5%
   * - copy-table load
     - 1.0 lookup per cycle over 2 banks = 50% each, plus 3 accesses per page copy of 64 lines, plus
       read-modify-writes of host marks on unowned entries: about 55% per bank
   * - copy bandwidth
     - one line every 2 cycles over all copiers = 32 bytes per cycle, 27.2 GB/s at 850 MHz (release 1.5:
       25.6 GB/s at 800 MHz); with the copy interval N of release 1.2, one line every 2 x (N + 1) cycles at
       most, 27.2 / (N + 1) GB/s
   * - throughput targets
     - at least 75 host requests and 75 updates per 100 cycles on spread pages
   * - clock tree
     - insertion delay at most 350 ps (420 ps on ``cfg_clk``), skew at most 80 ps; target 60 ps

Sizing of ``NUM_COPIERS``
~~~~~~~~~~~~~~~~~~~~~~~~~

Each copier has one line outstanding, so with a copy round trip of R cycles at the DRAM cache the copiers
reach the issue limit of one line per 2 cycles when ``NUM_COPIERS`` >= R / 2. The allowed range 8 to 24
covers round trips of 16 to 48 cycles. We started at 16 and set the value from synthesis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - planned
     - first synthesis
     - as built
   * - ``NUM_COPIERS``
     - 16
     - 16
     - 8 (commit ef3ede9)
   * - clock gates
     - at the leaves
     - none
     - 912, inferred (commit 32415aa)
   * - cells after synthesis
     - not estimated
     - 84,541 (commit 79cc03c)
     - 60,824 (commit 32415aa)
   * - cells after placement
     - about 50,000 at first; about 69,000 since the first synthesis
     - 94,578 (commit 79cc03c)
     - 68,545 (commit 32415aa; runs table row ``clock_gates``, commit 96afc36)
   * - copy lines per 100 cycles, bench ``workload``
     - 50 at most
     - 49 (commit ef3ede9)
     - 49 (commit ef3ede9)

``NUM_COPIERS`` is 8, the low end of its range and the size nearest the first estimate of 50,000 cells. In the bench's workload 8 copiers still
keep 49 copy lines per 100 cycles against the port's limit of one line per 2 cycles, so the copy round
trip there is short enough for 8. Clock gates took the place of the hold multiplexers of every enabled
register. The first estimate of 50,000 placed cells was then corrected to what the design is at 8
copiers, about 61,000 after synthesis and 69,000 placed, mainly from the eight count banks of
about 3,200 cells each (3,227 with 857 registers when one bank is synthesized alone by
``tools/synth.tcl``).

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
   behind it. A retirement or a ``FREE_PUSH`` starts the four tries again (commit 8169aa6).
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
#. An acknowledged pending-remap entry is freed at the end of a cycle after the acknowledge's in which
   neither input register holds a request with that map; a request accepted in the acknowledge's cycle is
   in an input register from the next cycle.
#. A breaking write's entry becomes eligible for a copier only after the write has transferred on the
   forward port.
#. A cancelled entry that no copier owns retires once eligible, then the source's decrement is issued and
   the destination released.

Rule 11 is wider than a compare of translated pages, which lets a delete pass a write of its own map
(design review, row M1).

Copy interval
-------------

Release 1.2 lets firmware slow the background copies under heavy host traffic without stopping them, which
copy pause (``CONTROL[1]``) does. ``CONTROL[7:4]`` holds the copy interval N, 0 to 15, reset 0. Two
``copy_req`` transfers are then at least 2 x (N + 1) ``core_clk`` cycles apart, at most 50 / (N + 1) lines
per 100 cycles. With N above 0 they are exactly 2 x (N + 1) cycles apart whenever a line is waiting and
``copy_req_ready`` is high, after back-pressure too, but where a host write, a cancel or copy pause takes the
waiting line (see The hold, below). With N = 0 the block is release 1.1 exactly. The interface document
gives the outcome wherever the field meets another event (its section Copy interval). The design review's
rows E1 onward are the review of this change.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - unit
     - what it adds
     - flops
   * - ``sce_regs``
     - ``cfg_copy_interval``, ``CONTROL[7:4]``: written with byte 0 of ``CONTROL`` under
       ``s_axi_wstrb[0]`` at the write's apply edge, the load condition of copy pause; reset by the
       ``cfg_clk`` reset; read back
     - 4, ``cfg_clk``
   * - ``sce_cfg_bridge``
     - ``copy_interval``: takes ``cfg_copy_interval`` at every ``core_clk`` edge, as ``copy_pause`` takes
       ``cfg_copy_pause``; reset to 0 by the core reset
     - 4, ``core_clk``
   * - ``sce_copy_seq``
     - ``since_transfer``, the count; the compare; the issue gate; the hold of a candidate picked while the
       interval is shut
     - 5, ``core_clk``

The count and the compare. ``since_transfer`` is set to 1 at the end of every cycle in which
``copy_req_valid`` is high, counts up by one in each other cycle and saturates at 31; the core reset sets
it to 31, so that no interval is pending. A request stays in the copy port's register until it transfers,
and no line issues while one is there. So in every cycle in which the register is empty, the only cycles
in which a line can issue, the count is the number of ``core_clk`` cycles since the last ``copy_req``
transfer (``copy_req_valid`` and ``copy_req_ready`` high), that transfer's cycle counting as 0, or 31 if
that is more. The count restarts on ``copy_req_valid`` alone, not on the transfer, so that
``copy_req_ready`` gains no load and no path into the sequencer (design review, E9). The gate is open when
N = 0 or ``since_transfer`` >= 2N + 1, a 5-bit compare with ``{N, 1}``. A line issues, that is enters the
copy port's register, only while the gate is open, in addition to release 1.1's conditions: a valid
candidate, its copier able to issue it, no copy pause, no host write in E3 or E4 on the line, the port
register empty. Since 2N + 1 is at most 31, the saturated count opens the gate for every N: after a core
reset, or 31 cycles after the last transfer, a line issues without waiting. The pick of candidates is not
gated; copy pause still stops it, as in release 1.1.

Why the count gates the issue. The sequencer picks a candidate and checks it in the next cycle, and in
release 1.1 ``cand_valid`` is never high two cycles running, so candidates stand every other cycle. A line
issued in cycle c transfers in c + 1 at the earliest. In steady state a transfer in cycle t comes from an
issue in t - 1, so candidates stand at t + 1, t + 3 and on, at odd distances from the transfer. With the
issue gated at 2N + 1, the candidate at t + 2N + 1 issues and transfers at t + 2(N + 1), the interval
exactly. The other places for the gate lose rate (design review, E1):

- An interval counted from the transfer to the next transfer, the gate opening 2(N + 1) cycles after the
  transfer, opens at an even distance with no candidate; the first candidate at t + 2N + 3 transfers at
  t + 2N + 4: 4 cycles at N = 0 (about 25 lines per 100 instead of 49), 10 at N = 3.
- The same compare at the pick, where copy pause acts, puts the first pick at t + 2N + 1; its candidate
  issues at t + 2N + 2 and transfers at t + 2N + 3 (11.1 lines per 100 at N = 3).
- With N = 0 the gate is open in every cycle, so release 1.1's spacing of 2 cycles, or 3 after
  back-pressure, stands.

The hold. After back-pressure the transfer can fall at either parity of the picks. With candidates standing
only every other cycle, the gate could then open in a cycle with no candidate, and the next transfer came
2(N + 1) + 1 cycles after the last one with a line waiting and ``copy_req_ready`` high through the whole gap
(design review, E5). So with N above 0 a candidate picked while the gate is shut is held: ``cand_valid``
stays high, and the candidate is checked in every cycle, as every candidate is, so that it issues in the
cycle in which the gate opens. A held candidate is also checked against the copy it was picked from:
``cand_left`` is set at the end of a cycle of the hold in which its copier no longer copies (it retires,
decrements, releases, is free or loads) or is cancelled, and a candidate with it set does not issue, even if
its copier has loaded another copy by then:

.. code-block:: text

   interval_hold  = cand_valid & ~interval_open
   cand_valid    <= (~cand_valid | interval_hold) & pick_any & ~copy_pause
   cand_copy_live = (state[cand_id] == COPY) & ~cancel[cand_id]
   cand_left     <= interval_hold & (cand_left | ~cand_copy_live)

After a transfer in cycle t the port register is empty, a candidate stands at t + 1 or t + 2 and is held,
and it issues at t + 2N + 1 and transfers at t + 2(N + 1), whether or not the request before waited on
``copy_req_ready``. With N above 0, transfers are therefore exactly 2 x (N + 1) cycles apart whenever a line
is waiting and the port is ready. The exception is a held candidate that can no longer issue when the gate
opens: its line excluded by a host write in E3 or E4 in that cycle, written by a host write while it was
held, or its copy cancelled or ended while it was held. It is dropped in that cycle, and the next
candidate stands two cycles later, which adds two cycles to the gap. Copy pause drops a held candidate at
once, as it drops any candidate. A candidate excluded in the cycle in which it would issue lengthens the gap
as in release 1.1. With N = 0 the gate is always open, nothing is held, and release 1.1's spacing stands: 2
cycles in steady state, 2 or 3 after back-pressure. At N = 3 a line waiting gives one transfer every 8
cycles, 125 in the 1,000 cycles from a transfer (that one counted). The bench's interval run asserts the
spacing on every transfer, both ways: never closer than 2(N + 1), and, with N above 0, exactly 2(N + 1)
when a line is waiting and ``copy_req_ready`` is high through the gap, after back-pressure too.

The hardware. 13 flops, 4 on ``cfg_clk`` and 9 on ``core_clk``, plus the compare with the N = 0 term, the
count's incrementer, restart and saturation, and the hold term in the candidate's valid: about 60 gates.
Every new flop hangs on an ungated net of its own clock, or on a clock gate whose enable is exactly its
load condition, the synchronous reset included (for ``CONTROL[7:4]`` the condition under which copy pause
loads). Each is a scan flop in a chain of its own clock, since the flush pulses only each chain's own clock
(design review, E2):

- the four ``cfg_clk`` flops go into chain 15 beside copy pause, which grows by 4;
- each of the nine ``core_clk`` flops goes into a different one of the ``core_clk`` chains 0 to 14, beside
  the nearest flop of a chain that no other new flop joins, so the 15 ``core_clk`` chains stay within one
  flop of each other: nine of them go from 935 flops to 936, and six stay at 935.

Each scan flop inverts (``QN`` to the next scan input), so the nine ``core_clk`` chains that gain a flop
change their inversion parity; chain 15, which gains four, keeps its own. The scan flush of the ECO
netlist reads each chain's length and parity from the netlist, and the floorplan check's balance check
(``scripts/check_floorplan.tcl``) runs on the ECO'd layout (design review, E12).

The ECO. Release 1.2 is built as an ECO on the routed database of release 1.1, whose RTL, bench, scripts
and constraints stay frozen. The change is ``eco/copy_interval.patch`` (``revelry_sce.sv``, ``sce_regs.sv``,
``sce_cfg_bridge.sv``, ``sce_copy_seq.sv``). ``make eco-src`` applies it to a copy of ``rtl/`` and ``tb/``
under ``build/eco/src``, and ``make eco-synth`` synthesizes that copy with the release's synthesis script;
that netlist is what the ECO'd layout is proved equal to. The ECO'd layout stands under ``build/eco``,
laid out as a flow directory, so release 1.1's report, view and check scripts read it unchanged.

The crossings. The new paths from ``cfg_clk`` to ``core_clk``, ``CONTROL[7:4]`` into the bridge's
``copy_interval``, are repaired for hold with 20 ps added to the hold uncertainty, not with the ECO's own
5 ps hold margin alone. The integration notes allow ``cfg_clk`` up to 20 ps early against ``core_clk``,
which those paths pay from their hold; release 1.1 has 42.1 ps of hold at FF on its ``cfg_clk`` to
``core_clk`` crossings, and a new path closed at 5 ps would take the allowance below 20 ps (design review,
E8). The crossing table of the integration notes is derived again on the ECO'd layout for release 1.2.

The sign-off configuration of the ECO, ``signoff/revelry_sce_eco.toml`` (design ``eco/design.json``: the
patched copy of the RTL and bench), includes the same locked limits and shared settings as release 1.1.
Its ``[frozen]`` table starts from release 1.1's final DEF and keeps the ports, pins, pin order, outline,
placement and clock tree, with the 13 new flops excepted as new sinks of the clock tree (design review,
E7). Its ``[[rebuilt]]`` entries hold the committed views of release 1.2 (``views/1.2/``) equal to those
built from the ECO'd layout. Its own goals:

- ``bench_copy_lines_interval_3_per_1000_cycles``, 120 to 125: ``copy_req`` transfers in the 1,000 cycles
  from a transfer, N = 3, in the interval run. 125 is the bound of one transfer every 8 cycles; the lower
  bound leaves room for host writes that exclude a candidate line. The figure counts whole transfers, not
  ``copy_done`` over a window (design review, E4).
- the figures of release 1.1's workload run unchanged at N = 0: 80 host requests, 99 updates, 49 copy
  lines and 60 same-line updates per 100 cycles, forward latency 6 cycles;
- a bound on the size of the change, on the ``[frozen]`` check's figures of cells added, removed and
  resized (the kept placement already moves no start cell).

The flow of the ECO and its figures are not part of this specification.

The models. No Murphi model's rules change, and ``model/`` and ``mk/model.mk`` are as in release 1.1. The
models have no time. In the protocol model a line's copy issue is a rule whose guard (copier loaded, not
cancelled, no line outstanding, line not marked, port register empty) may hold for any number of steps
while other rules fire, so an issue delayed by any number of cycles is already one of its orders. The
interval only delays an issue that stays enabled: while the gate is closed nothing but events the model
already has (a host mark, a cancel, a transfer) changes that guard, and the gate opens at most 31 cycles
after the last transfer for every N, so it holds no issue back for ever and adds no deadlock. The hold
keeps a candidate only while it could issue but for the gate. The count-bank model has no copy sequencer,
and the zero-path model lets copies retire in any order at any time. ``make model`` was not run again for
release 1.2; the results below are those of release 1.1's models, which the ECO does not change. Like copy
pause, the interval is left out of the models and the bench covers it (the interval run).

Urgent exempt (release 1.4)
---------------------------

Releases 1.2 and 1.3 list a limitation of the copy interval: at a large N a host write that waits for a copy
to retire waits 2 x (N + 1) cycles for each line still to issue (2,016 cycles for 64 lines at N = 15), and
every later host request waits with it. A host write waits for a retirement in two ways: it would break an
active destination (the copy sequencer's registered urgent hint, ``urgent_held``), or it breaks a shared page
while the free list has spent its four tries on heads whose copy-table sets are full, and waits for a
retirement to free a way. ``CONTROL[2]``, urgent exempt, takes N as 0 while either wait lasts. The bit is
read and written as the interface document gives it (its section Urgent exempt, with every case where the
bit meets another event and the bound of both waits). With the bit clear the block is release 1.3 exactly,
but for bit 2's read-back.

The RTL. The register file holds the bit (``cfg_urgent_exempt``: reset 0, cleared by ``cfg_rst_n`` alone,
written with byte 0, read back). The bridge copies it into ``core_clk`` every cycle, beside copy pause and N,
and ``core_rst_n`` clears that copy. The free list gives ``tries_spent`` (``tries == 4``) through the break
unit. The copy sequencer's exempt window is ``urgent_exempt & (urgent_held | tries_spent)``; both terms are
registers, so the window opens and closes one cycle after its cause. In the window the interval compare takes
N as 0. In release 1.4 the change was a patch, ``eco/urgent_exempt.patch``, on the release 1.3 RTL and bench,
which stayed as they were; ``make eco-src`` applied it to a copy, release 1.4's RTL for equivalence and the
bench (``eco/design.json``; commit 4122d08). Release 1.5 has it in ``rtl/`` and ``tb/`` (commit 0dea86d).

The layout (release 1.4; the ECO's files are at commit 4122d08). Release 1.4 changes release 1.3's layout in the metal and via layers alone, as a block is changed
after its base masks are made: no cell is added, removed, moved or resized, and the change uses spare cells
alone (section Spare cells). ``eco/urgent_exempt.tcl`` runs on release 1.3's routed database, rebuilt by
make from the release 1.3 files at the release's thread counts, and only after that start is seen to equal
release 1.3's final netlist, DEF and GDS (``eco/start_1_3.sha256``). It finds the logic that the patch joins
by query, takes for each new gate the free spare of its kind nearest to the cells that the gate joins, cuts
that spare's ties and wires its pins. A used spare keeps its place, size, name, clock and scan link. The
router then builds the nets whose pins changed, on M2 to M7; the supply nets and the M8 and M9 mesh are not
touched. The spares used and their connections are listed in ``eco/spares_used.csv``, which the ECO stage
writes (``make eco-spare-list``).

.. list-table:: Spares that release 1.4 uses
   :header-rows: 1
   :widths: 24 20 56

   * - function
     - spares
     - why these
   * - ``cfg_urgent_exempt``, the register: ``AOI22(en, load_n, en_n, q_n)`` with
       ``load_n = NAND2(rn, write_data[2])``, which is ``en ? rn & write_data[2] : q``
     - ``spare_0_sdfh_0``, ``spare_0_nand2_0``, ``spare_0_aoi22_0``
     - Group 0, beside the register file, is the one group whose flops are on ``cfg_clk``. ``en`` (CONTROL's
       write enable or the reset), its inverse and ``rn`` are the terms that copy pause's flop takes; the
       gates are 5 to 6 um from them.
   * - read-back in ``s_axi_rdata[2]``: ``OAI21(control_n, q_n, read_2_n)``, which is
       ``(CONTROL & q) | read_2``
     - ``spare_0_oai21_0``
     - ``control_n`` is CONTROL's read select of bits 1 and 4 to 7. The OAI21 takes the place of the
       inverter that drove bit 2's read term (``read_2_n`` is that inverter's input); that inverter
       (``_077825_``) stays in the base layers with its output open, set dont_touch so that no later repair
       removes it.
   * - ``urgent_exempt``, the core copy: ``NOR2(q_n, rst)``, behind two buffers
     - ``spare_6_sdfh_1``, ``spare_5_nor2_1``, ``spare_6_buf_0``, ``spare_6_buf_1``
     - Groups 5 and 6 lie beside the bridge, west of its copy pause flop, on ungated ``core_clk`` leaves.
       ``rst`` is the bridge's own reset term. The buffers give the new ``cfg_clk`` to ``core_clk`` crossing
       its hold at FF with the 20 ps allowance (the ECO adds them one at a time until that hold meets 5 ps in
       the flow's constraints).
   * - the window, ``AOI21(urgent_held_n, spent_n, urgent_exempt_n)`` with ``spent_n = INV(spent)``
     - ``spare_7_aoi21_0``, ``spare_7_inv_0``
     - Group 7 lies between the interval compare, the free list's decode and the copy sequencer's
       ``urgent_held``. ``spent`` is the free list's existing decode of ``tries == 4`` (the term that
       stops the pops), so no new decode is needed.
   * - the four N lines into the interval compare: ``INV(NOR2(n_n, window))``, which is N forced to 0 in
       the window
     - ``spare_0_nor2_0`` with ``spare_0_inv_1``, ``spare_7_nor2_0`` with ``spare_7_inv_1``,
       ``spare_0_nor2_1`` with ``spare_0_inv_0``, ``spare_6_nor2_1`` with ``spare_6_inv_1``
     - The lines reach the compare as the bridge flops' QN, so each needs two stages, taken from one group.
       Groups 0 and 7 are the nearest to the compare (12 to 14 um from it); the fourth line takes group 6,
       the nearest with a NOR2 and an inverter left. The scan links of the bridge flops are not moved.

That is 18 of the 1,224 spares, in four groups: 2 flops and 16 gates, each within 17.2 um of the cells it
joins (the script stops on a spare farther than 25 um). No spare was needed for slew: no new or rerouted
net breaks a slew or capacitance limit (sign-off ``electrical`` on the ECO layout). ``make eco-check-spares`` holds the
used spares to the list and every other spare to the release 1.3 rules, ``make eco-check-supply`` holds the
supply nets' shapes on every layer to the start's, and sign-off's ``[frozen]`` table holds the cells, fill,
pins, outline and clock tree to release 1.3's and M8, M9 and V8 unchanged (``signoff/revelry_sce_eco.toml``).

The bench. The patch's bench part runs ``+test=exempt`` inside the entry ``+test=full_set+interval+exempt``
of ``eco/design.json``: directed cases at N = 15 with the bit set and clear (the active-destination wait,
the set-full wait, the bit written during the window with the edge at which it acts checked at
``copy_req``, copy pause, each reset alone and both with an access in the first cycle after, N = 0), the
figure ``exempt_urgent_wait_cycles`` (a goal of at most 941 cycles), and the spacing bound on every transfer
outside the window, which the bench judges from the ports as a superset of the interface's window. The
bench reaches nothing inside the block. ``make exempt-mutants`` runs 22 hand-made mutants of the patch
(``runs/rtl_1_4_mutants.rst``).

The models. No Murphi model's rules change. The window only takes away the interval's delay, and an issue
with no delay is already one of the models' orders (section Copy interval, The models). ``make model`` was
not run again for release 1.4.

Clocks
------

``core_clk`` (1176 ps, 850 MHz, the 1:4 clock of the DDR5-6800 controller) and ``cfg_clk`` (2352 ps, 425 MHz)
come from the controller's clock generator beside the DDR PHY and enter at the southwest corner; release 1.5
ran them at 1250 and 2500 ps. Scan shift runs at 100 MHz (10 ns) on both. The SDC defines ``cfg_clk`` on its
port as ``core_clk`` divided by two, so every crossing is timed as a synchronous path and no data crosses
through a synchronizer. Uncertainty is 40 ps for setup and 10 ps for hold, with 5% OCV and a 10% derate on
the memories, which have a typical view only. The flow's constraints (``constraints/flow.sdc``) raise the
hold uncertainty between ``core_clk`` and ``cfg_clk``, both ways, to 30 ps: the 20 ps by which the
integration notes let ``cfg_clk`` lead or lag ``core_clk`` at the pins, on top of the 10 ps. Sign-off and the
hand-off views keep 10 ps, and ``make check-crossings`` fails a crossing with under 20 ps of hold at FF
there.

The ``core_clk`` tree runs from the corner on a trunk of BUFx16f at 160 um steps to the centre of the
count banks. Every inferred clock gate whose registers lie within 60 um (half perimeter) moves to their
centre, takes ICGx4, ICGx5 or ICGx8DC by the load of their clock pins and wire, and drives them itself as a
leaf of the tree; the few others keep an ICGx2 with a tree below it. The tree uses BUFx24, BUFx16f and
BUFx12f only, with leaf clusters of 64 sinks, gates counted as sinks. Each SRAM clock pin has a BUFx12f
tapped from the ungated net near it whose arrival comes nearest the registers' mean less 20 ps at SS: the
memories' inputs ask 50 ps of hold at every corner, and the early clock spares hold buffers there. The
``cfg_clk`` tree serves only the register file and is delayed at its root so that its insertion matches
``core_clk``'s. The two clocks must reach the pins aligned as the integration notes state.

Insertion, routed and extracted, late arrival with the 5% derate (``make route-clock-report``, one
session a corner; run record ``runs/clock_closure.rst``, flow of commit fa0004c): ``core_clk`` 267.0 to
335.5 ps at SS (skew 68.5 ps, the memories' 20 ps lead included), 207.5 to 256.6 ps at TT, 173.0 to
212.7 ps at FF; ``cfg_clk`` 294.0 to 299.6 ps at SS (at 800 MHz). The limits are 350 ps (420 ps on
``cfg_clk``) and 80 ps of skew at every corner, in release 1.6 as before; release 1.6's figures:
runs/release_1_6.rst.

Resets
------

Each clock has a ``sce_reset_sync``. Its first two flops are cleared asynchronously by the reset port and
give ``rst_gate_n``, which falls at once and rises on the second clock edge after release. Two ordinary
flops follow and give ``rst``, active high, asserted and released on clock edges. ``rst_gate_n`` only
gates the ready outputs of its domain, so no port accepts a transfer from the moment the reset port
falls; the logic still runs the two edges before ``rst`` reaches it (see Known limitations). ``rst``
resets every other flop through D. The load condition of every inferred clock gate includes the
synchronous reset, so gated registers reset too (R9). In ``test_mode`` both outputs follow the port.

The eight synchronizer flops, two cleared and two plain in each synchronizer (S6), stay out of the scan
chains (``flow/scan_swap.tcl``, which stops unless it finds exactly four of each). Their D inputs come
from the synchronizer chain itself, which ``test_mode`` bypasses, so they have nothing to test.

Minimum reset length is 8 cycles of the domain's clock. ``rst`` asserts at the second edge, the clock
gates open on the next, and every flop then needs one edge with ``rst`` high, so 4 edges are enough.
The other 4 are margin.

After every release of ``core_rst_n`` the count banks sweep their 256 lines and the copy table its 64
sets, in parallel, with ``host_req_ready`` and ``upd_req_ready`` low. Ready rises 260 to 264 cycles after
release. From ``rst`` until the sweeps end, ``copy_done`` and ``meta_rsp`` are dropped at their input
registers in the copy sequencer and the metadata arbiter, and ``remap_ack_valid`` is gated before the
pending-remap table (which is empty then); what the three bring in the two edges before ``rst`` is cleared
by it. So all three are ignored.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset alone
     - what it does
     - what it loses
   * - ``core_rst_n``
     - stops the core, sweeps the count cache and the copy table; the register file keeps answering,
       reads ``STATUS[2]`` = 1 and keeps ``CONTROL`` (copy pause and copy interval), which the bridge
       passes again from the first ``core_clk`` edge after the reset
     - dirty counts not written back, copy entries and copies in flight, the free-page list, pending
       remaps, queued responses, counters, the copy interval's count (set to 31: no interval pending);
       the metadata store then holds stale counts for dirty lines, so firmware must restore it before
       traffic resumes
   * - ``cfg_rst_n``
     - resets the register file; the core goes on with its traffic and its copies, with N = 0 and copy
       pause off one ``core_clk`` cycle after the register file's reset takes ``CONTROL``
     - ``CONTROL`` (copy pause off, copy interval 0), the captured error, a ``FREE_PUSH`` not yet taken by
       the core

Scan, power and Vt
------------------

Every flop except the eight reset-synchronizer flops becomes an ASAP7 ``SDFH*`` scan flop. We use 16
chains, 0 to 14 on ``core_clk`` and 15 on ``cfg_clk``, stitched by location after the first global
placement and balanced. Shift runs at 100 MHz with ``scan_en`` high and ``test_mode`` high. Synthesis
ties each gate's test enable low, and the scan step ties every gate's ``SE`` to ``scan_en``
(``flow/scan_swap.tcl``, commit 94a4f46), so every gate passes the clock in shift.

Power comes in on M9 straps that the bumps feed, over an M8 mesh, joined by via stacks to the M1/M2
rails and to the memories' M4 supply pins (``flow/grid.tcl``); the section Power grid derives it. Static
IR drop must stay at or under 3% of each rail with feed points at the bump positions of the integration
notes (``power.sources`` in ``signoff/revelry_sce.toml``, written by ``scripts/feed_points.py``). The block
is one level, so it takes the whole 3%.

Cells are LVT first. SLVT is used only by timing repair, and the recovery stage takes back every SLVT cell
whose paths keep the setup aim (section Setup aim and recovery): at most 25% of the cells in release 1.6
(release 1.5 allowed 5%, release 1.3 25%), checked by ``make check-slvt``.

Setup aim and recovery (release 1.5)
------------------------------------

The setup aim is the slack at SS, with the constraints' on-chip variation, that setup repair leaves on every
register-to-register and port path, so that a later metal-only change through the spare cells fits on an
existing path. Release 1.3 set it to 100 ps without a measurement. Release 1.4 measured such a change: each
of its four gated N lines is two spare stages, ``INV(NOR2(N_n, window))`` (the bridge flops give QN only and
the spare mix has no AND2 or OR2), and the reach bound of its script was 25 um, while its spares sat within
17.2 um. ``scripts/spare_stage_delays.tcl`` times those chains on release 1.4's ECO'd layout (the build of
commit 4122d08), at SS on the layout's own extraction, along the worst setup path through each chain:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - measured (release 1.4, 4 chains)
     - mean
     - largest
   * - spare stage delay (8 stages: NOR2x1 22.3 to 28.5 ps, driving 1.6 to 2.1 um; INVx1 33.6 to 38.1 ps,
       driving 14.6 to 20.1 um and 3 or 4 loads)
     - 30.1 ps
     - 38.1 ps
   * - wire delay per um (12 nets, 164.9 um, 10.36 ps in all; nets over 1 um for the largest)
     - 0.0628 ps/um
     - 0.0948 ps/um

The aim takes two stages at the largest stage delay and 25 um of wire into and out of each stage (4 x 25 um)
at the largest wire delay per um: 2 x 38.1 + 100 x 0.0948 = 76.2 + 9.5 = 85.7 ps, rounded up to **86 ps**,
``setup_margin`` in ``flow/settings.tcl``. Sign-off's ``setup_slack_ns`` is held to at least 0.086 by a goal of
the main configuration. What the figure leaves out: the stage delays carry the loads that release 1.4's
stages drove (up to 20.1 um), not a full 25 um; priced at 25 um of load by the kit's SS table, an inverter
stage comes to about 49 ps and the aim to about 108 ps (Known limitations).

Repair and recovery. In release 1.5, setup repair at placement, after the clock tree, on global routes and on
the extracted layout changed only the cells of failing paths, each change timed (``-few_cells``); the stock
repair sized every cell together for slack and area and took 25,000, 19,000 and 7,600 cells to another size
or Vt at the first three stages, most to SLVT (release 1.3's 14.6%). Release 1.6 keeps the few-cells repair
at placement, after the clock tree and on the extracted layout, and repairs on global routes with the stock
repair (section Timing, power, Vt and area at 850 MHz (release 1.6)). After the repair on global routes, the
stage ``6_2_recover`` (``flow/recover.tcl`` with the procedures of ``flow/recovery.tcl``) takes every
standard cell that drives a signal net, is not dont_touch, is not a spare and is not on a clock net, most
slack first, and changes it: an SLVT cell to its LVT twin (same footprint and pins, about a ninth of the
leakage), then a combinational cell one drive size down. A change stands only if the cell's worst setup slack
at SS stays at or above the aim plus 20 ps (the guard for the wires still to come: extracted slack came out
up to 29.6 ps under the global-route estimate), the cells driving its inputs keep theirs, hold at the cell
and its drivers stays at or above 0 or does not fall, the design's worst setup and hold do not fall below
where they were, and, for a smaller cell, the slew at its output and at every pin it drives stays within
160 ps; otherwise it is undone at once. Flops keep their size (a smaller clock pin moves the clock of its
whole leaf). Every cell tried is written to ``6_2_recover_cells.csv`` with its verdict and the slack or slew
that decided it, and every SLVT cell kept below the aim with its slack. The last stage repairs setup to the
aim on the extracted layout and hold to 5 ps, then changes SLVT cells back to LVT where the aim plus 5 ps
holds, after its incremental route has ended, so that those cells keep their wires.

Hold buffers. Release 1.3 ended with 4,698 hold buffers, 3,200 to 3,500 of them placed after the clock tree
by a repair that kept 10 ps over hold at FF on estimated wires and also padded every end that met hold
within a few ps. Hold repair on estimated wires (clock tree, global route) now aims at 0 ps and pads only
the ends under it (``-hold_missed_only``); the last stage keeps 5 ps over hold on the extracted layout, and
the 30 ps of hold uncertainty between the two clocks (the integration notes' 20 ps ``cfg_clk`` allowance
over the flow's 10 ps) stays in the constraints. Targets: at most 3,500 hold buffers in the final layout
(``make check-hold-buffers``), hold at least 0 at every corner and mode, and every crossing at least 20 ps at
FF (``make check-crossings``).

Leakage and area. The 21 memories leak 2.71 mW at TT in their views (128.9 uW each), so release 1.5's
standard cells had about 0.16 mW of its 2.87 mW target (``make check-leakage``,
``scripts/leakage_report.tcl``); power in the workload at most 63.0 mW and cell area below release 1.3's
11,600.7 um2 were goals of the main configuration (``power_mw``, ``cell_area_um2``). Release 1.6's targets
replace these (section Timing, power, Vt and area at 850 MHz (release 1.6)).

Timing, power, Vt and area at 850 MHz (release 1.6)
---------------------------------------------------

Release 1.6 is the next speed grade of release 1.5's block: ``core_clk`` at 850 MHz (1.176 ns), the 1:4
clock of a DDR5-6800 controller, and ``cfg_clk`` at 425 MHz (2.352 ns), ``core_clk`` divided by two; scan
shift stays at 100 MHz (10 ns). Function, ports and the cycle behaviour of every port, memories, modes, the
outline and the grid rules are release 1.5's, and the bench's figures are held exactly. The targets below
are release 1.6's. Release 1.5's, at 800 MHz, stand above as history (Scan, power and Vt; Setup aim and
recovery) where these replace them. Release 1.6's figures: runs/release_1_6.rst.

.. list-table::
   :header-rows: 1
   :widths: 20 40 22 18

   * - target
     - release 1.6, 850 MHz
     - release 1.5, 800 MHz
     - held by
   * - clocks
     - ``core_clk`` 1.176 ns, ``cfg_clk`` 2.352 ns in ``func``; 10 ns in ``shift``
     - 1.25 ns, 2.5 ns; 10 ns
     - limits file, ``constraints/func.sdc``, ``constraints/flow.sdc``, ``design.json``
   * - port budgets outside
     - unchanged in ps: 500 at ``host_req_*``, 625 at ``fwd_*`` and ``copy_*``, 440 at ``meta_*``,
       ``upd_*`` and ``remap_*``, 1000 of ``cfg_clk`` at ``s_axi_*``
     - the same
     - ``constraints/ports.sdc``, limits file
   * - scan ports
     - 470 ps, 40% of the ``core_clk`` period in whole ps, chain 15 too (0.47 ns in sign-off's settings)
     - 500 ps
     - ``constraints/ports.sdc``, ``signoff/revelry_sce.common.toml``
   * - reset assertion bound
     - ``core_rst_n`` 1176 ps (one ``core_clk`` period), ``cfg_rst_n`` 2352 ps (one ``cfg_clk`` period)
     - both 1250 ps
     - ``constraints/resets.sdc``
   * - setup at SS
     - at least the aim, 86 ps (goal ``setup_slack_ns`` >= 0.086)
     - the same
     - sign-off
   * - hold
     - at least 0 at every corner and mode; every crossing at least 20 ps at FF
     - the same
     - sign-off, ``make check-crossings``
   * - hold buffers
     - at most 3,500 in the final layout
     - the same
     - ``make check-hold-buffers``
   * - SLVT share
     - at most 25% of the cells
     - at most 5%
     - ``make check-slvt``
   * - leakage at TT
     - at most 3.05 mW, memories included (2.71 mW)
     - at most 2.87 mW
     - ``make check-leakage``
   * - power at TT, workload
     - at most 67.5 mW (goal ``power_mw``)
     - at most 63.0 mW
     - sign-off
   * - cell area
     - at most 12,000 um2 (goal ``cell_area_um2``)
     - below 11,600.7 um2
     - sign-off
   * - clock tree
     - insertion at most 350 ps (420 ps on ``cfg_clk``), skew at most 80 ps, at SS, TT and FF; the clock
       at registers on port paths within 5% of the period of the mean (sign-off's bound): 58.8 ps
     - the same; 62.5 ps
     - ``make route-clock-report``, sign-off
   * - global route
     - no overflow over the adjusted capacity
     - the same
     - ``make global-route``
   * - static IR drop
     - at most 3% per rail; about 2.05% on VDD and 2.38% on VSS expected
     - at most 3%, and no worse than release 1.2's 1.99% and 2.42%
     - sign-off ``ir``
   * - bench
     - release 1.5's figures, held exactly: 80 host requests, 99 updates, forward latency 6 cycles, 49 copy
       lines and 60 same-line updates per 100 cycles, 125 ``copy_req`` transfers in 1,000 cycles at N = 3;
       exempt wait at most 941 cycles
     - the same
     - sign-off goals

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The port budgets are the neighbours' delays, so they stay in ps when the clock is faster, and the block takes
the whole of the 74 ps that each ``core_clk`` period loses (148 ps of ``cfg_clk``) inside: 736 ps at the
north ports, 551 ps at the east ports, 676 ps at the host port and 1352 ps at the AXI4-Lite port (section
Budgets). The scan ports take 40% of the ``core_clk`` period, rounded down to whole picoseconds: 470.4 ps
gives 470 ps in ``constraints/ports.sdc`` and 0.47 ns in ``signoff/revelry_sce.common.toml``; chain 15, on
``cfg_clk``, takes the same 470 ps, not 40% of its own period.

The reset ports' assertion reaches the ready outputs through the synchronizers' asynchronous gate at any
time, and release is retimed on each reset's own clock, so one period of that clock bounds the path
(``constraints/resets.sdc``): ``core_rst_n``, released on ``core_clk`` and gating the ``core_clk`` outputs,
keeps one ``core_clk`` period, 1176 ps; ``cfg_rst_n``, released on ``cfg_clk`` and gating only the AXI4-Lite
ready outputs, which the neighbour samples on ``cfg_clk``, is bound by one ``cfg_clk`` period, 2352 ps.
Release 1.5 bound both by one ``core_clk`` period, 1250 ps.

Timing
~~~~~~

The setup aim stays 86 ps at SS (section Setup aim and recovery): it prices two spare stages and their wire,
whose delays do not change with the clock, so it takes a larger share of the shorter period. Hold at least 0
at every corner and mode, the crossings' 20 ps at FF (the integration notes' ``cfg_clk`` allowance) and the
clock tree's limits are release 1.5's. Sign-off's clock check holds the clock arrival at every register on a
port path to within 5% of the period from the clock's mean arrival (its bound at ASAP7): 58.8 ps at 1.176 ns
(62.5 ps at 1.25 ns).

Power, Vt and area
~~~~~~~~~~~~~~~~~~

Power at TT in the workload is at most 67.5 mW. The memories draw 51.7 mW at 850 MHz in the analysis
(21 x 2.415 + 4 x 0.25, section Memories); release 1.5's standard cells and wires drew 13.96 mW at 800 MHz,
which is 14.83 mW scaled with the clock; 5% of that, 0.74 mW, is allowed for the grade's sizing and
leakage: 51.7 + 14.83 + 0.74 = 67.3 mW, set at 67.5 mW. Leakage at TT is at most 3.05 mW, of which the
memories take 2.71 mW, so the standard cells have about 0.34 mW. SLVT is at most 25% of the cells (release
1.5: 5%), and cell area at most 12,000 um2 (release 1.5's layout: 11,277 um2). Static IR drop is judged by
sign-off at 3% per rail; release 1.5's 1.91% on VDD and 2.21% on VSS, scaled by the power target over
release 1.5's power (67.5 / 62.74), give about 2.05% and 2.38%, an expectation and not a result.

Hold buffers
~~~~~~~~~~~~

At most 3,500 hold buffers in the final layout (``make check-hold-buffers``), as in release 1.5, with the
same repair margins on estimated wires (section Setup aim and recovery, Hold buffers); the last stage's hold
margin follows below.

Last stage margins
~~~~~~~~~~~~~~~~~~

The last stage (``flow/eco.tcl``) repairs on the flow's extraction of the routed layout, and sign-off times
the same layout on its own extraction, so an end that the flow holds at its margin may read less in sign-off.
The gap was measured end by end (``make signoff-gap``: ``scripts/endpoint_slacks.tcl`` writes every end's
slack from the flow's extraction, one session a corner, and ``scripts/signoff_gap.py`` subtracts sign-off's
slack of the same end) on the first routed layout at 1.176 ns (commit 4668067, whose last stage kept release
1.5's 86 ps and 5 ps), over the ends that the flow's margin binds:

- setup at SS, the 1,336 ends within 30 ps of the flow's worst (+86.8 ps): the flow read at most 3.2 ps more
  than sign-off (99th percentile +2.9 ps, median -12.4 ps: at most ends the flow is the more pessimistic);
  sign-off's worst setup was +92.6 ps;
- hold at FF, the 5,280 ends within 10 ps of the flow's worst (+5.1 ps): at most 7.0 ps more (99th percentile
  +4.0 ps); sign-off's worst hold was +2.2 ps, where the flow read +5.1 ps.

The last stage therefore repairs setup to the aim plus the setup gap, rounded up to whole picoseconds,
86 + 4 = 90 ps, and keeps the recovery's guard of 5 ps above that (95 ps) for the reroute of the changed nets;
and it repairs hold at FF to the hold gap, 7 ps (release 1.5: 5 ps), so that an end which the flow holds at
its margin reads at least 0 in sign-off (``signoff_setup_gap`` and ``signoff_hold_gap`` in
``flow/settings.tcl``). The gap on the release layout is measured again by ``make signoff`` (release 1.6's
figures: runs/release_1_6.rst).

Flow and RTL
~~~~~~~~~~~~

Setup repair on global routes is the stock repair, which sizes and buffers the design together
(``global_route_setup_repair_options`` in ``flow/settings.tcl``, where the reason is given); the recovery
stage that follows gives back what the paths do not need, and the placement, clock-tree and last stages keep
the few-cells repair (``setup_repair_options``).

One RTL change serves the clock, with a reason from the timing of the first 1.6 builds (commit 73d9a10): in
``rtl/sce_remap_table.sv`` the new entry's count of same-map entries ahead, ``alloc_ahead``, is selected by
the acknowledge after the sum (``ack_same ? same_count - 1 : same_count``) instead of subtracting
``ack_same`` inside the sum. The value is the same in every cycle; the structure changes because
``remap_ack_map`` arrives late from its port (440 ps budget), and the sum no longer waits for it. No port's
cycle behaviour changed.

Power grid
----------

Budget. 3% of 0.7 V is 21 mV a net, from the bump to the farthest cell or memory pin. The analysis counts the
cells at the power of the bench's workload and each memory at what its own timing model draws at 850 MHz
(2.415 mW, clock-pin energy and leakage) plus the limits file's ``macro_mw`` (0.25 mW for each copy-table
memory): every memory at or above the estimate of section Memories at 850 MHz (1.91, 2.66 and 1.06 mW). At
the grade's power target of 67.5 mW that is about 96 mA a net, 4.8 mA a bump on average (20 bumps a net), and
3.45 mA for a count-bank memory. Release 1.5, at 800 MHz (2.28 mW a memory model, 0.22 mW of ``macro_mw``),
drew about 63 mW: 90 mA a net, 4.5 mA a bump and 3.26 mA for a count-bank memory.

What the drop was made of. With M9 straps alone (release 1.0), the current between two bump columns 50 um
apart had to cross the 0.018 um M1/M2 rails, and a memory crossed by a strap that no bump feeds hung on
that strap; the split of the release layout's worst drops is in ``runs/ir_split.rst``. The grid below
gives the current a horizontal layer and gives every memory two straps of each net.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - part
     - as built
     - why
   * - rails
     - M1 and M2, 0.018 um, on every row
     - the cells' pins; a stack every 3.6 um along a row (7.2 um a net) leaves each rail under 0.1 mV,
       since a row draws about 0.46 uA a um and M1 and M2 together have 28 ohm a um
   * - M9 straps
     - 1.6 um wide, every 7.2 um a net, VSS centred at 2.0 um and VDD 3.6 um east of each; pins of the
       block
     - the bump pads' layer; each 16 um pad covers two or three straps of its net; at 7.2 um two straps of
       each net cross every count-bank memory (pins 16.62 um long: (16.62 - 0.38) / 7.2 > 2) and one of
       each net the free-list memory ((8.264 - 0.38) / 7.2 > 1) wherever they lie (rules G2 and G5 of the
       design review)
   * - M8 mesh over the rows
     - 0.4 um straps centred on a rail of their own net; VSS every 10 rows (2.7 um) from y 1.08 um, VDD 5
       rows above each; they end at the memories' halos, on the last M9 strap they cross in full
     - carries the current between bump columns: per net 0.401 x 2.7 / 0.4 = 2.7 ohm a square across,
       against 0.401 x 7.2 / 1.6 = 1.8 along the M9 straps; 0.4 um is the widest that leaves the other
       net's rails 0.27 um from the centre at half the width plus 0.067 um, the stack pad's half height
       and spacing (G3); 5 rows apart is an odd number, so each strap lies on its own net's rail (G4); over a
       memory the rails' grid would land the straps on the other net's pins (G1)
   * - M8 over each memory
     - 0.5 um straps centred on the memory's own-net M4 pins: VSS on the second VSS pin, VDD three pin steps
       (1.152 um) above, every 3.072 um; on a widened halo side, those of the halo strap's net reach that
       strap, to 0.2 um inside its far edge
     - joins the M9 straps that cross the memory; 0.5 um keeps 0.134 um to the other net's pin centres (at
       most 0.59 um, G1)
   * - memory halos
     - 2 um round each memory. Count-bank memories (release 1.5): on a side where an M9 strap covers the
       2 um edge or lies inside the halo, narrowed to the first site edge past that strap on the memory's
       side (16 sides, 0.35 to 1.86 um; at least 0.25 um); the free list and the copy table: on a side whose
       2 um edge falls inside an M9 strap, widened to the first site edge beyond that strap, away from the
       memory (5 memories, 2.28 to 3.49 um); the rows and the mesh end there
     - a rail and a mesh strap that end inside an M9 strap's width meet it with V8 vias of two different
       widths, which break the deck's V8 spacing (G4); ended outside the strap, the rail keeps its stacks
       at the straps it crosses in full and the mesh strap ends on one. Widened, the halo took that
       crossing from the rails of the bank channels, whose pipelines, memory clock buffers and leaf
       buffers then drew through the next strap alone (release 1.3 read 2.02% and 2.46%, above release
       1.2's 1.99% and 2.42%; ``runs/ir_closure.rst``, At sign-off); narrowed, the rails cross the strap
       and keep it. The same holds at the west end of the middle bank channels, whose rails started
       0.06 um east of the VSS strap at x 109.2 to 110.8 um: that halo (the pin side of
       ``g_bank[1]``, ``[4]`` and ``[7]``'s ``u_sram_high``) is narrowed to 0.35 um, and the memories'
       M4 pins are reached on M4 over it. The free list and the copy table keep the widened halos: narrowed,
       14 to 25 of the free list's supply pins lost their stacks; found from the M9 figures and
       the memories' outlines by query (``flow/grid.tcl``, MEMORY HALOS); the strap left inside the halo
       is joined to the memory's own M8 straps of its net, carried over the halo to it and ending on it in
       a V8 array of 4 x 12 cuts, so that the memory hangs on one more strap (the free-list memory's VSS
       on two)
   * - stacks
     - rails to M9 at each crossing of a rail and a strap of its net, four columns at a 0.114 um cut pitch;
       memory pins to M9 likewise, only where the strap overlaps the pins by a four-column stack; a memory
       pin under its own net's M8 strap gets a stack to that strap at each such crossing of its net
       except the one nearest the memory's pin side (kept where it is the net's only one), so that every
       memory supply pin has at least one stack of its net; one V8 array (3 x 14 cuts over the rows,
       4 x 14 over memories, 4 x 12 where a memory's strap is carried over a widened halo) at each
       crossing of M8 and M9 of one net
     - rails join the mesh only at crossings, never along the overlap with an M8 strap, which would wall
       off the vertical signal tracks; a stack under its own net's M8 strap ends on it (its V8 cuts go, or
       it has none), so that each crossing has one V8 array (G4); four columns keep the M5 and M7 pads
       under the deck's maximum widths, and a strap that overlaps the pins by less (0.156 um at the west
       copy-table memories' pin side) gets no stack; the pin-side strap is left to the wires that reach
       the memory's pins; no stack ends without joining a shape of its net at both ends, which the
       floorplan check counts (``scripts/check_floorplan.tcl``); the same check fails on a memory pin that
       lacks one of its stacks or has none

Floorplan
---------

The outline is fixed at 281.50 x 187.65 um, die and core alike (52,823.5 um2, 1.5:1): the rectangle
that 53% starting utilization gave at RTL freeze, 5,213 sites by 695 rows (``flow/settings.tcl``); the
floorplan check fails on any other outline. The script computes every position from the LEF sizes, 2 um
halos and the channel widths, and stops if anything overlaps or leaves the core.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - region
     - planned
     - as built (commit fa0004c)
   * - core
     - 267 x 178 um
     - 281.50 x 187.65 um, fixed
   * - count banks
     - x 30 to 172, y 40 to 178; rows of 3, 3 and 2 from the north edge; each bank two macros mirrored
       with pins facing a 10 um channel that holds its pipeline and write buffer
     - x 40.7 to 191.0, y 29.6 to the north edge; channels of 14 um; a 12 um row channel between bank
       rows, at most 60% filled by cells during placement, carries wires east to west beside M6
   * - copy table
     - x 176 to 267, y 40 to 138; two columns of two macros, mirrored, pins facing a 20 um channel with
       the compare and the copiers' bitmap match
     - x 195.0 to 281.5, y 29.6 to 127.2, flush with the east edge; channel 20 um
   * - forward and copy port registers
     - east edge, below and above the copy-table columns
     - as planned
   * - host port and intake
     - west strip, x 0 to 30, beside the host port
     - host port on the west edge no higher than the lowest bank row (y under 71.6 um), so that
       requests run east through the south band to the copy table and the forward port; west strip
       38.7 um
   * - free list
     - south band
     - upright in the bank place that no bank takes, east of the lowest row, at x 163.1 um
   * - south band
     - y 0 to 40: break unit with the free-list macro, copy sequencer toward the east, register file;
       clock entry and root buffers at the southwest corner
     - 29.6 um
   * - north ports
     - above the bank channels, reaching them on M5 to M7
     - as planned

Bank pitch is 2 x 16.72 + 14 + 2 x 2 = 51.44 um, so three banks take 154.3 um. Row pitch is 42 + 4 + 12 =
58 um. The copy-table columns take 2 x 33.25 + 20 = 86.5 um. The row channels and the host port's place
came from the global routes of the first layouts, which overflowed over the first column of memories
(run record ``runs/routing_closure.rst``); holding each bank's cells in regions beside its memories made
the layout unroutable and was dropped.

Three rules come from the first detailed route, which left every marker at a pin row that the floorplan
sets (run record First routing, commit f46b658):

- The free-list macro stands upright. Turned on its side, its pin row fell between two M4 tracks and
  the router found no access to it.
- The power grid is built before the pins, so the pin step can see the straps. No pin stands over an M9
  strap (0.3 um either side) on the north and south edges, where the straps' via stacks reach the edge
  rows' rails.
- No pin stands within 0.5 um of a die corner (``flow/pins.tcl``).

With these the routed layout closes with no marker.

Release 1.3 keeps the outline, the macro places, the pins and the channels. The pins stand where release 1.1
placed them: ``flow/pins.tcl`` places each from the pin table ``flow/pins.csv``, which ``scripts/pin_table.py``
wrote from release 1.2's hand-off LEF, and checks it against its group's edge and region; ``make check-pins``
holds the built LEF to the table. What moved, and why:

- Halos. Where a memory's 2 um halo edge falls inside an M9 strap, the halo on that side is widened to the
  strap's far edge (13 memories), and the rows, their rails and the M8 mesh straps end there, so that no rail
  ends inside an M9 strap (Power grid, rule G4). The bank channels facing such an edge lose up to 0.97 um of
  row; the east copy-table column's channel side loses 0.28 um.
- Spare groups (Spare cells) take 1,224 sites in 68 groups, FIRM from the first global placement on; they
  keep clear of the columns of rail stacks and, but for the three on its centre line, of the copy-table
  channel.
- Global route: the stage routes the design again whole after its repair (``runs/routing_closure.rst``,
  Release 1.3).

Spare cells
-----------

Every other cell serves the function. The spare cells serve none: they are in the base layers so that a
later fix of the logic can be made in the metal layers alone. ``flow/spares.tcl`` places them after the
first global placement and before the scan chains are stitched, and finds rows, sites, macros, pin edges
and blockages in the database.

- Mix. Each group has the same 18 LVT cells: 2 ``SDFHx1`` (the scan flop of the design), 2 ``INVx1``,
  2 ``BUFx2``, 2 ``NAND2x1``, 2 ``NOR2x1``, and one each of ``AOI21x1``, ``OAI21x1``, ``AOI22x1``,
  ``OAI22x1``, ``XOR2x1`` and ``XNOR2x1``, with a ``TIEHIx1`` and a ``TIELOx1``. The size is x1 because the
  project sets the xp sizes dont_use; BUFx2 is the kit's smallest buffer. A group is 8.42 um of row,
  placed as four rows of at most 2.7 um stacked one above the other (2.70 x 1.08 um; the two flops fill
  one row), which fit between two columns of rail stacks.
- Places. There is a regular grid at a 28 um pitch. No point is then farther than 19.8 um from a grid
  point. A grid point is kept where a group fits within 14 um of it, outside the copy-table channel, and no
  group placed before lies within 14 um of that place. The copy-table channel, found as the gap between the
  two columns of ``fakeram7_64x256``, has three groups on its centre line and no other group. There are extra
  groups beside the units where changes are expected: ``u_regs`` (1), ``u_cfg_bridge`` (1), ``u_copy_seq``
  (2), ``u_break`` (2), the host intake ``u_intake`` (1) and the update intake ``u_count_side.u_intake``
  (1). Each is placed at the register nearest the centre of the unit's registers, or of an equal share of
  them when the unit has two groups. Where macros took grid points, groups are added until every row site
  lies within 20 um of a group's centre. No group stands within a macro's halo, which is 2 um except where
  the grid widens it (13 memories, section Power grid), nor within 2 um beyond the halo in front of the
  macro's pin edge (the halo there measured to where the rows beside that edge end), nor within 0.1 um of a
  column of rail stacks, nor in a hard placement blockage.
- Naming. The cells are ``spare_<g>_<cell>_<i>`` (``spare_12_nand2_0``), ``spare_<g>_tiehi`` and
  ``spare_<g>_tielo``. The tie nets are ``spare_<g>_hi`` and ``spare_<g>_lo``. Groups are numbered from 0 in
  10 um bands from the south edge, west to east within a band.
- Ties. Each gate input goes to its group's TIEHI or TIELO, chosen so that the gate's series transistors are
  off. NAND2 and OAI inputs are tied low and NOR2 and AOI inputs high; INV, BUF, XOR2 and XNOR2 are tied
  low. Gate outputs are unconnected. Gates, ties and tie nets are dont_touch, so repair neither resizes,
  removes nor buffers them. Every spare cell is FIRM, so later placement and legalization do not move it.
- Flops. A flop's D is on its group's TIELO and SE is on ``scan_en``. CLK is on the port net of the
  group's clock, which carries only ungated sinks before the clock tree. ``flow/cts.tcl`` therefore hangs
  the spare flops below ungated leaf buffers, with no clock gate on the way. A group beside a unit takes the
  clock of that unit's registers: ``cfg_clk`` beside ``u_regs``. The bridge's registers are on
  ``core_clk``, and so are all other groups. The flops are not dont_touch, since the tree builder stops on
  a dont_touch sink (ODB-0370). ``flow/scan_stitch.tcl`` puts them into the chains of their clock (0 to 14
  ``core_clk``, 15 ``cfg_clk``) with the other scan flops, so the chains stay balanced.

The spare table ``doc/spare_table.csv`` lists every spare cell with its group, master, place, orientation
and, for a flop, its clock. It is generated by ``make spare-table`` (``scripts/spare_table.tcl``) from the
placed layout. ``make check-spares`` (``scripts/check_spares.tcl``) holds the final layout, or the DEF that
``CHECK_SPARES_DEF`` names, to the table, and then the final database (``CHECK_SPARES_DB``,
``build/flow/8_eco.odb``) likewise. Each group of the table must have the mix that ``flow/spares.tcl``
defines (``spare_mix``, which the check reads from that file), by name and master. Each spare must be
present, with the same master, place and orientation, and its master must be LVT. Each gate input must be
on its group's tie of the level that the gate's kind asks (as above), each tie must drive only its own
group's spare inputs, and gate outputs must be unloaded. Each flop must have D on the group's TIELO, SE
from ``scan_en``, QN driving only the next scan link, and CLK from its clock with no clock gate on the way.
Each flop must also be in a chain of its clock. The chains of each clock must be balanced within one flop.
On the database, which alone carries the flags, every gate, tie and tie net must be dont_touch and no flop
may be. The check prints one line for each failure and fails on any file that it cannot read.
``make check-spares-faults`` makes two copies of the DEF, one with a spare input cut and one with a spare
flop's CLK moved onto a net driven by a clock gate's GCLK, and passes only if the check then fails on that
input alone and on that flop alone. ``make spare-report`` gives each unit's farthest cell from a group and a
picture of the groups. The run record ``runs/spares.rst`` has the figures.

Model checking
--------------

Three Murphi models, run by ``make model`` with rumur (2 threads, C built with -O2 -mcx16), check the
protocol before and beside the RTL. A message that a state does not expect is an error in both. Each
model also runs with one rule removed, and ``make model`` requires those variants to fail. The results
below are from ``make model`` on commit 9ff905b, whose ``model/``, ``mk/model.mk``, RTL and bench are those
of release 1.1 (commit caaf88b) unchanged (rumur v2025.02.02; 4 min 2 s for the three models and
the five variants, the generation and compilation of each verifier included); every model passed and
every variant failed. The times are the verifiers' own; a failing variant's state count depends on the
order of its two threads.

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
     - 12,357,292 states, 100 s, no error
   * - ``model/sce_count_bank.m``
     - one bank, 2 indices, lines L and M resident and N conflicting with L, 2 counts per line, 2-entry
       queue, any 4 operations (increment, decrement, check) in any cycles, metadata port timing free
     - 938,418 states, 42 s, no error, liveness proved
   * - ``model/sce_zero_path.m``
     - zero-event unit, zero merge (hold and two-entry output register, alternation with the update
       port), 2 count banks with internal slot and zero register, internal-operation register, 5 copies
       that retire in any order, each destination reaching zero once at any time, 1 other zero event
       from the update port, any bank and any zero outcome for each source decrement
     - 4,432,552 states, 69 s, no error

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
     - fails at once: second break of a map whose remap is pending (7,472 states, under 1 s)
   * - ``DROP_ACK_HOLD``
     - ack hold (rule 12)
     - fails: a remap names a page that the map does not have (113,413 states, 1 s)
   * - ``DROP_BUFFER_COMPARE``
     - write-buffer compare of the newest copy
     - fails at once: an operation served from the pipeline finds no copy of its line (3,720 states,
       under 1 s)
   * - ``DROP_BUFFER_CAPTURE``
     - taking the buffer's copy at issue
     - fails at once: an operation served from the pipeline finds no copy of its line (4,341 states,
       under 1 s)
   * - ``DROP_CANCEL_HANDOVER``
     - the cancel hand-over (the zero-event unit waits for the cancelled copy's decrement, as before
       commit 3976a27)
     - deadlock: the chain of ``+test=cancel_deadlock`` (394,463 states, 6 s)

What the models had to decide and what they found is listed in the design review (rows M1 to M8). The
first protocol model forgot a page's content when the page was released and so failed a read still
queued at the DRAM cache. That was a fault of the model, which now forgets the content only at reuse. The
models leave out the following, which the bench covers:

- copy-table sets and the four-head rotation, and the capacity of the pending-remap table (with two maps
  it never fills);
- saturation and underflow in the protocol model, copy pause, the copy interval (release 1.2), the AXI
  side, resets and sweeps;
- the cycle timing of the host path (the lookup, the copier's bitmap take-over and the host mark are one
  step; the E2 to E5 issue block and the per-word forwarding provide that);
- in the count-bank model, the other seven banks, SET1 and the deferred decrement (same datapath, and the
  model draws every order), and the two-macro split (both macros share address and enables);
- more than 3 host requests per run in the protocol model, because 4 did not finish in five minutes;
- in the zero-path model, page identities and counts (each decrement's outcome is drawn), SET1 in the
  internal-operation register, and the response order: a bank event in the hold register waits for the
  update responses queued before it, and a response at zero for room in the update port's zero-event
  queue. These waits depend only on the update response port once the zero-event unit no longer waits
  for a source decrement; the model takes every release eventually, as that port does.

Test plan
---------

The self-checking testbench (``tb/revelry_sce_tb.sv``) is written from the interface document. Its runs
are listed in ``design.json`` and run through the sign-off bench, except ``xcheck``, which runs in the
four-state simulator (``mk/sim.mk``). Every run checks every port against the bench's model and scoreboard,
the reset rules of the request ports and that no fill names a count line still resident (one not replaced by
a fill of another tag at its bank and index since its own fill), and ends with a read-back and the counters. The cases of each run
are the ``case`` lines it prints; figures are its ``FIGURE`` lines.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - run
     - cases and figures
     - covers
   * - ``+test=workload``
     - both request ports offered every cycle on spread pages with copies running;
       ``FIGURE host_ops_per_100_cycles``, ``update_ops_per_100_cycles``, ``forward_latency_cycles``,
       ``copy_lines_per_100_cycles``; activity for power
     - R4, throughput, latency, copy bandwidth
   * - ``+test=random +seed=1``, ``+seed=2``
     - random traffic on every port, random ready and one port held low per phase, random delays of
       copies, fills and acks, copy pause for 200 cycles mid-run
     - R10, rules 1 to 14 at random; a release after the responses of earlier updates (seed 1)
   * - ``+test=break``
     - free list empty (a break waits while a clone of page P^8 goes on), R6, R1 and S3 (reads and writes
       of the map in each of the next cycles, ``remap_ready`` held low in alternate offsets), R3, R5 twice,
       S1, S5, S5 with an older request, R17
     - R1, R3, R5, R6, R17, S1, S3, S5; rules 2, 4, 5, 10, 13, 14
   * - ``+test=full_set``
     - R12: four copies fill one copy-table set with copies paused; heads in that set go to the tail, a
       good page behind them is used, and a push re-arms the four tries
     - R12, rule 5
   * - ``+test=count``
     - R2 and R11 (updates L, M, L with a host write at every offset), checks during evictions, R14
       (``FIGURE same_line_update_ops_per_100_cycles``), S2 (a delete and a clone across a held remap),
       S3 (a delete right behind its map's breaking write), S4 (16 remaps unacknowledged, the 17th break
       waits)
     - R2, R11, R14, S2, S3, S4, M1, M4, M7; rules 7, 11
   * - ``+test=reset_core``, ``reset_cfg``, ``reset_both``
     - each reset at its minimum length from a random start state, at offsets -1 to 7 cycles around a
       ``FREE_PUSH``, with both request ports offered every cycle; readies 260 to 264 edges after
       release; the push is kept or lost, never doubled
     - R7, R8, S6
   * - ``+test=registers``
     - register map, SLVERR, ``CONTROL``, overlapped AXI writes, saturation and underflow with the first
       error kept, counters against the ports, free-list overflow, ``STATUS`` in a core reset, a popped
       page with a copy entry
     - rule 6, error codes 1 to 4
   * - ``+test=corners``
     - a write behind its line's copy on every copier at once; a breaking write held on the forward port
       behind 0 to 3 reads, then alone at the port's head; an update that meets an earlier host write of its
       page, waiting in the second entry of the host input register, only through the pending-remap match;
       host checks at offsets 0 to 12 beside write-buffer writes and a miss, in every count bank; the
       write-backs and fills of all eight banks at the metadata port at once
     - rules 2, 11, 13; the count bank cycle by cycle; see Mutants
   * - ``+test=reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss``, second part
       (alone: ``+test=reset_window``)
     - ``cfg_rst_n`` falling in the middle of each interval between clock edges (28 instants half a
       ``core_clk`` period apart) over the 7 ``cfg_clk`` cycles of a ``FREE_PUSH`` and an ``ID`` read
       held across it, the refused write retried and its page taken by a break; ``core_rst_n`` falling
       at 8 such instants with both request ports holding a request
     - R8, S6
   * - the same run, first part (alone: ``+test=cancel_deadlock``)
     - a copy cancelled while zero events queue in front of the zero-event unit and source decrements
       of one count bank fill its internal slot and the internal-operation register; once with two of
       the events from the update port, once with four bank events behind a held response port
     - R6, rule 14
   * - ``+test=reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss``, third part
       (alone: ``+test=ack_cycle``)
     - a read of the written line, a write of another line and a clone increment of a map, each
       transferring on its port in the cycle of that map's ``remap_ack``, with the request translated
       with the old page: each is redirected to the new page, with no second break
     - interface, Where requests meet, ``remap_ack`` and a request of that map
   * - the same run, fourth part (alone: ``+test=held_line``)
     - a line picked and held for the copy interval while its copy ends, by a delete of the destination
       (cancel) or by host writes of every line left, and its copier loads a waiting copy within the
       interval; at N = 8, 1 and 15, with ``CONTROL[2]`` set and clear: no ``copy_req`` of the ended copy
       after its end, every copy's lines copied or written before it retires, ``COPIES_DONE``
     - interface, Where requests meet, delete of a destination during its copy; Normal operation
   * - the same run, fifth part (alone: ``+test=sweep_inputs``)
     - ``copy_done``, ``meta_rsp`` and ``remap_ack`` for requests of before a core reset, arriving during
       the reset and the sweep; after the sweep each fill is answered with its own line, ``COPY_LINES``
       counts only what was taken after the sweep
     - interface, Resets, ``core_rst_n``
   * - the same run, sixth part (alone: ``+test=check_miss``)
     - in each count bank, a host write whose count check misses while clones and deletes of a page on
       the same count line index and another tag go on, then a random phase on four pages of one index:
       every host request forwarded within 2,000 cycles
     - interface, Forward port
   * - ``+test=xcheck``
     - four-state simulator: control outputs free of X from the fourth ``cfg_clk`` cycle of the power-on
       reset, through the sweep and traffic
     - R7
   * - ``+test=interval`` (release 1.2, bench of ``eco/design.json``)
     - the sustained copy workload with ``CONTROL[7:4]`` = 0, 1, 3 and 15 in turn; every ``copy_req`` transfer
       checked against the one before: never closer than 2 x (N + 1) cycles, and exactly 2 x (N + 1)
       when the reference model has a line waiting and ``copy_req_ready`` is high through the gap, after
       back-pressure too, unless a host write excludes the held line or its copy is cancelled in the gap;
       the workload run's idle-cycle check (a copy line in flight in 99% of cycles) is not applied, the
       spacing checks above judging the rate instead, and N = 0 is written before the drain, whose
       30,000-cycle limit stands;
       ``FIGURE copy_lines_interval_3_per_1000_cycles`` (transfers in the 1,000 cycles from a transfer at
       N = 3); the outcomes of the interface's section Copy interval: N written during an interval, N with copy
       pause, ``copy_req_ready`` held low across an interval, each reset alone and both with the first
       ``copy_req`` after each, ``CONTROL[7:4]`` read back, written without ``s_axi_wstrb[0]`` and
       returned to 0 by the ``cfg_clk`` reset
     - ``CONTROL[7:4]``, E1, E3, E4, E5, E10

Release 1.2's bench (``eco/design.json``, the copy under ``build/eco/src``) runs the runs above at N = 0,
with their workload checks and drain limits unchanged, and adds ``+test=interval``. Since the bench has
twelve runs at most, the interval run follows the full-set run in one sign-off run,
``+test=full_set+interval`` (the full-set cases, a power-on reset, then the interval cases).

The reset-window and cancelled-copy cases and the four runs of release 1.7 run as one sign-off run,
``+test=reset_window+cancel_deadlock+ack_cycle+held_line+sweep_inputs+check_miss``, since the bench has
twelve runs at most: the cancelled-copy cases, then the reset-window cases, then ``ack_cycle``,
``held_line``, ``sweep_inputs`` and ``check_miss``, each after a power-on reset. Each part also runs alone
(``+test=cancel_deadlock`` and so on); ``+test=reset_window+cancel_deadlock`` runs the first two.

Outside the bench: ``tests/unit/run_sram_models.sh`` tests each memory model's read, write and
read-during-write (R11). R9 needs the netlist, since the clock gates exist only there; the equivalence
check (``make equivalence``) proves the placed netlist equal to the RTL from a reset. The model rows M2,
M3, M5, M6 and M8 have no directed case; the protocol and count-bank models cover them, and the random
runs meet them by chance only.

Mutants
~~~~~~~

Sign-off draws 30 mutants over all modules and 20 more in control logic, and the bench must catch 26 and
14 of them (``signoff help function``). At commit 73f6729 it caught 24 and 15. The run ``+test=corners``
was written for the six survivors of the general draw, each case from the rule that the survivor's place
serves:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - mutant (at commit 73f6729)
     - what it changes
     - case in ``+test=corners``
   * - ``sce_copy_seq.sv:137``: bit 2 of copier 7's outstanding line stuck at 1 in the owner's busy
       compare
     - a host write to the line that copier 7 has in flight does not wait for ``copy_done``
     - write behind its line's copy on every copier
   * - ``sce_intake.sv:217``: bit 3 of the update's page after the remap match inverted in its compare
       with the host input register's second entry
     - an update that reaches a page through the remap match passes an earlier host write of that page
     - update behind a write in the host input register
   * - ``sce_fwd.sv:60``: E4's break flag set in every cycle that E4 waits
     - a read held in E4 transfers with the break flag, so the waiting break's copy starts before its
       write has transferred
     - breaking write held behind three reads
   * - ``sce_count_bank.sv:416`` (bank 7): the check grant ignores a buffer write
     - a check granted in a buffer-write cycle is answered from the SRAM's previous output
     - checks beside the write buffer
   * - ``sce_count_bank.sv:375`` (bank 0): the eviction term reduced to a dirty buffer
     - see below
     - checks beside the write buffer
   * - ``sce_meta_arb.sv:58``: bit 0 of the pointer's next value inverted
     - see below
     - every bank at the metadata port (checks the argument's assumptions)

``sce_count_bank.sv:375`` was first taken as equivalent at the ports: it writes a dirty buffered line in the
first cycle it can, ahead of checks and reads, which only delays them. It is not. In the squash cycle of a
miss the port serves the squash read, yet the mutant still counts the buffer as written, so a line that the
modify stage moved into the buffer in the cycle of the miss is marked clean without being written, and its
last update is lost once the buffer takes another line. Updates of resident lines with a check that misses
right behind them reach that state, and the lost count shows in a later response. The case catches it.

``sce_meta_arb.sv:58`` is equivalent at the interface. After a grant to bank g the pointer becomes
(g + 1) xor 1 instead of g + 1, so it stays on an even bank and skips one bank after an odd one:

- The pointer only selects which requesting bank is taken first. A request carries its own bank's write
  flag, line number and counts, and only that bank sees ready.
- Fills are routed by the read-order queue, which records the granted bank when each fill is taken, not
  the pointer. Fills return in request order (integration notes), so each fill reaches the bank that asked
  for it, whatever the order of grants.
- A bank has at most one miss outstanding: it presents its write-back, then its fill, and nothing more
  until that fill returns. Its own order is set by the bank, not by the arbiter.
- The arbiter still takes a request in every cycle in which one is presented and its port register has
  room, and the pointer always names a bank, so no request is dropped or doubled.

What changes is the order in which requests of different banks that wait at the same time leave the port,
and so how long one bank waits behind the others. Requests of different banks name different count lines,
so that order changes no count and no data. The interface leaves it free and gives no bound on that wait, so
no port sequence tells the mutant apart through a property that the interface states. Round robin, as built,
takes a waiting bank within seven grants to other banks; with the mutant a bank can wait longer while the
others keep missing. If a bound is specified, this mutant becomes testable. The case 'every bank at the
metadata port' checks the assumptions above with eight banks waiting at once: each bank's write-back goes
before its fill, all sixteen requests transfer, each fill's counts reach its own bank (the responses), and
each later fill returns the data of the write-back before it. With the fill requested before the write-back
(an RTL change made for this test only, not committed) the case fails on every bank.

At commit d2c591d, the first with ``+test=corners``, the bench catches 29 of the 30 general mutants (bar 26)
and 15 of the 20 in control logic (bar 14) of the same draw (run record ``runs/mutants.rst``). The general
survivor is ``sce_meta_arb.sv:58``, above. The control survivors, which no case here was written for, are at
``sce_upd_rsp.sv:61``, ``sce_copy_table.sv:693``, ``sce_remap_table.sv:114`` and ``:95`` and
``sce_cfg_bridge.sv:82``.

Known limitations
-----------------

- Release 1.7's global route ends 1 track over the adjusted capacity after the recovery stage (7 after the
  repair on global routes), at one gcell edge of the copy-table channel (x 242.8 um, y 38.8 um); detailed
  routing is clean (``signoff/pending``; ``runs/release_1_7.rst``, Global route; release 1.6's three
  attempts: ``runs/release_1_6.rst``).
- Sign-off's timer and the flow's leave a flop's clear-to-output arc out, so they time the reset ports'
  bound (``constraints/resets.sdc``) on the synchronizers' test-mode bypass only; ``make
  check-reset-assertion`` times the assertion through the gate flops with the arcs on and stands in
  (``signoff/pending``, the tool row). The hand-off models' reset arcs are the bypass's, about 80 ps short.
- The bench never fills the pending-remap table after an acknowledge of another map lands in an
  allocation's cycle, so two hand-made mutants of the remap table's count survive (``signoff/pending``;
  ``runs/rtl_1_6_mutants.rst``).
- The Murphi models (``make model``) were not updated for release 1.7's four mends and were not run for it:
  the count bank's model retries a missed check in the bank as it does an update, and the protocol model
  interleaves single events, so it has no request in the cycle of its map's acknowledge.
- A missed host check can lose its first fill once to an operation's miss on its count line index; it is
  then served by its own second fill, ahead of replays on that index (count bank, Miss).
- The last stage's hold margin of 7 ps covers the gap to sign-off measured on the first routed layout at
  1.176 ns; on release 1.7's layout the flow read FF hold at most 5.0 ps over sign-off over the ends within
  10 ps of sign-off's worst (Last stage margins; ``runs/release_1_7.rst``).
- The setup aim of releases 1.5 and 1.6 (Setup aim and recovery) prices each spare stage at the load its
  release 1.4 counterpart drove (up to 20.1 um) and each um of wire at its own RC delay: 86 ps. Priced at a
  full 25 um of load on each stage by the kit's SS table, an inverter stage comes to about 49 ps and the aim
  to about 105 to 115 ps; a metal-only change whose spares sit at the full reach bound may need more slack
  than the aim leaves on its path (``doc/design_review.rst``, R4).
- Hold repair on estimated wires (clock tree, global route) aims at 0 ps, so hold at FF reads a few ps
  negative on some ends until the last stage, which repairs them on the extracted layout with 5 ps and added
  about 240 hold buffers to release 1.5's routed layout at 800 MHz (R7). More than half of the final hold
  buffers pad input ports, where the port budgets and the derates, not the clock tree, set the hold
  (``runs/hold_1_5.rst``).
- Release 1.4's urgent exempt, now in the RTL: the bench judges the exempt window from the ports, as a
  superset of the interface's window; the window also opens when the free list has spent its tries with no
  break waiting (``runs/release_1_4.rst``). No run of the bench judges ``window_urgent_valid`` by a port
  check yet.
- Static IR drop fed at the planned bumps is figured from the memories' typical views and the limits file's
  ``macro_mw``; a bump left out, or a pad that feeds fewer straps, moves the figure (release 1.5's at
  800 MHz: ``runs/release_1_5.rst``; release 1.7's figures: runs/release_1_7.rst).
- Release 1.5's global route at 800 MHz fits (0 tracks over the adjusted capacity) because the recovery stage
  routes only the nets of the cells it changed; routed again whole after recovery, the design came out 2 to 5
  tracks over at single gcells (``runs/release_1_5.rst``, Global route).
- A memory pin under the strap nearest the memory's pin side gets no stack to that strap where its net has
  another strap over the memory (Power grid).

- Cancelled-copy deadlock, first found by reasoning. ``+test=cancel_deadlock`` holds every copy
  completion and lets them go one copy at a time: the zero of copy 0's destination cancels it while its
  line is outstanding, two deletes give zero events from the update port, copies 1 and 2 take their
  sources to zero, and copies 3 and 4 decrement sources in count bank 5 to one; then copy 0's line
  completes. On the RTL of commit 91f488d the run failed: copy 0's destination was not released in the
  3,000 cycles the bench waits, and nothing moved on the zero path. The zero-event unit waited in its cancel state for copy 0's source decrement; that waited in the
  internal-operation register behind a decrement for bank 5; bank 5's internal slot held another
  decrement, which may not issue while the bank's zero register is full; and that zero event waited
  behind the merge's hold register and its two-entry output register, which only the waiting unit
  drains (four zero events queued; the state was read once with a probe outside the bench). Since
  commit 3976a27 the check of a zero event that hits an entry marks the entry cancelled in the copy
  table (slot bit 121) and in the copier that owns it, a copier that loads a marked entry starts
  cancelled, and the cancelled copier releases its destination once its source decrement is taken. The
  unit goes on with the next event at once, so zero events wait only for the update response port. The
  run's second round builds the same chain behind a held response port and checks that it drains once
  the port opens; both rounds pass (commit 3976a27). ``model/sce_zero_path.m`` (commit 6e44168) checks
  that no such chain can stop the zero path, and its variant ``DROP_CANCEL_HANDOVER``, the earlier
  unit, finds it.
- A paused-copy case of R12 (deletes of the copies that fill a set while copies are paused) first looked
  like a hang. The trace showed the break going ahead while still paused, as specified, once a
  retirement re-armed the four tries; the bench case now checks exactly that (commit fcbc0f1), and no
  RTL change was needed.
- Transfers taken in the two edges after a reset falls. The asynchronous reset gates only the ready
  outputs (commit 2a98a9f), so in the two edges before the synchronous reset reaches the logic a unit can
  take a request that its port refused. ``+test=reset_window`` asserts ``cfg_rst_n`` at 28 instants half a
  ``core_clk`` period apart, one in the middle of each interval between edges of the two clocks in each of
  the seven ``cfg_clk`` cycles of a ``FREE_PUSH`` write and an ``ID`` read whose valids and response
  readies are held across the reset (an assertion exactly on an edge is a simulator race and is not made),
  and ``core_rst_n`` at 8 such instants over two ``cfg_clk`` cycles with both request ports holding a
  request. On the register file of commit 73f6729 it failed: with ``cfg_rst_n`` falling in the cycle
  before the write's data phase, the file took the data while the port showed ``wready`` low, raised the
  push request at the next edge, and the core took the page before the synchronous reset arrived: the page
  reached the free list though its data phase was refused, so a retry of the write would put it there
  twice, and the bench saw a write response before the data phase. A read taken so was answered before its
  address phase. Since commit 91f488d a write applies and a read answers no earlier than the second edge
  after its last transfer, so what is taken in those two edges is cleared before it acts. In the run every
  write whose data phase was seen taken before the reset was kept (the core was idle; a push the core has
  not taken when the register file's reset arrives is lost, as the interface states). On the core side no
  output transfer appeared that the bench could not match to a request the ports accepted. The run passes
  (commits 91f488d and 3976a27).
