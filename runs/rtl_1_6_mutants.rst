Release 1.6: the remap table's count ahead, proved equal and mutated
=====================================================================

Commit 73d9a10 changed one RTL file, ``rtl/sce_remap_table.sv``, for the 1.176 ns clock: the 4-bit count that a
new pending-remap entry stores as ``ahead`` was ``alloc_ahead = sum(same_map) - ack_same``; it is now
``same_count = sum(same_map)``, ``same_count_less = same_count - 4'd1`` and
``alloc_ahead = ack_same ? same_count_less : same_count``, so that ``ack_same``, which comes from the port
``remap_ack_map``, enters after the adder instead of at its input. The module's behaviour is meant to be the
same in every cycle. This record gives the proof of that, the bench's verdicts on the changed RTL, sign-off's
source checks with its mutants, and ten hand-made mutants of the changed lines.

``rtl/``, ``tb/``, ``models/`` and ``design.json`` are the same in every run below: those of commit 4668067 (the
commits after it add only ``tests/``, ``mk/`` and ``runs/`` files). Release 1.5's ``rtl/sce_remap_table.sv``
(commit 19c990a) is the file at 73d9a10's parent (``git diff 19c990a 73d9a10^ -- rtl/sce_remap_table.sv`` is
empty), and no other file of ``rtl/`` or ``tb/`` changed since release 1.5; ``design.json`` changed in commit
48221c1 (the clocks at 1.176 and 2.352 ns).

Equivalence with release 1.5
----------------------------

Command: ``make remap-equivalence`` (``mk/equivalence.mk``), which runs ``tests/equiv/remap_equivalence.sh``,
on commit bafdb3a and again on commit 439bbdb; Yosys 0.69+post with its built-in ``read_slang``.

The script takes release 1.5's file from the repository at run time (``git show
19c990a:rtl/sce_remap_table.sv`` into ``build/equiv/``) and runs ``tests/equiv/remap_table_1_5.tcl`` on it and
on ``rtl/sce_remap_table.sv``: both are read with ``read_slang``, renamed ``gold`` and ``gate``, ``proc``,
``memory`` and ``opt_clean`` run, ``equiv_make gold gate equiv`` joins the 14 inputs and pairs every other
signal of the same name (the 5 outputs, the six registers ``valid``, ``acked``, ``map``, ``old_page``,
``new_page`` and ``ahead`` of all 16 entries, and the named nets ``ack_match``, ``ack_free``, ``same_map``, ``held``, ``chain``, ``free_slot``,
``alloc_slot``, ``ack_same`` and ``alloc_ahead``), ``equiv_simple`` proves each pair, the registers' next
values over one clock cycle from any state in which the paired registers hold the same values, with every
input free, ``equiv_induct`` would take any pair left, and ``equiv_status -assert`` stops Yosys with an error
unless every pair is proven. From equal register contents the two modules therefore give the same outputs and
the same next register contents for any inputs, in every cycle. The new nets ``same_count`` and
``same_count_less`` have no partner and are not compared themselves; ``alloc_ahead``, which they drive, is.

Then, as a control, the same proof runs on a scratch copy of ``rtl/sce_remap_table.sv`` under
``build/equiv/control/`` with one line changed, ``same_count_less = same_count - 4'd2``, and must fail on
unproven pairs. The target fails when the proof fails, does not end within ``REMAP_EQUIV_SECONDS`` (300 s),
or the control does not fail.

Result (17 s in all, about 5 s for each proof):

.. code-block:: text

   remap-equivalence: rtl/sce_remap_table.sv equals 19c990a's: 1540 of 1540 pairs proven, 0 unproven
   remap-equivalence: the control (same_count - 4'd2) fails as it must: 1536 of 1540 pairs proven, 4 unproven: alloc_ahead[0] alloc_ahead[1] alloc_ahead[2] alloc_ahead[3]
   remap-equivalence: PASS

``equiv_simple`` proved all 1540 pairs; ``equiv_induct`` found none left. The target's own failures were
seen once each: with ``REMAP_EQUIV_SECONDS=1`` it prints ``FAIL: the proof did not end within 1 s``, and with
``REMAP_BASE=deadbeef`` ``FAIL: release 1.5's file could not be taken``; both exit non-zero.

The same proof on each of the ten hand-made mutants below (their scratch copies under
``build/mutants/remap/``) fails on every one: 4 unproven pairs, ``alloc_ahead[3:0]``, for nine, and 1,
``alloc_ahead[3]``, for ``count_3_bits``. Every mutant therefore changes the module's function in some state;
whether that state is reached at the block's ports is the question the bench and the arguments below answer.

The bench
---------

Command: ``make sim SIM_THREADS=2`` on commit 4668067 (Verilator 5.046, built as ``mk/sim.mk`` builds it,
``-Os``; 14 min 28 s, the build almost all of it), the twelve runs of ``design.json``'s bench with
``+period_ns=1.176``. Every run's log ends in ``BENCH PASS`` with no ``BENCH FAIL`` or ``BENCH ERROR``:

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - core cycles, errors (the run's last report line)
   * - ``+test=workload``
     - PASS
     - 15453, 0
   * - ``+test=random +seed=1``
     - PASS
     - 11473, 0
   * - ``+test=random +seed=2``
     - PASS
     - 11393, 0
   * - ``+test=break``
     - PASS
     - 17801, 0
   * - ``+test=full_set+interval+exempt``
     - PASS
     - 84665, 0
   * - ``+test=count``
     - PASS
     - 13465, 0
   * - ``+test=reset_core +seed=3 +verilator+rand+reset+2``
     - PASS
     - 27403, 0
   * - ``+test=reset_cfg +seed=4 +verilator+rand+reset+2``
     - PASS
     - 15905, 0
   * - ``+test=reset_both +seed=5 +verilator+rand+reset+2``
     - PASS
     - 28937, 0
   * - ``+test=registers``
     - PASS
     - 7985, 0
   * - ``+test=corners``
     - PASS
     - 16949, 0
   * - ``+test=reset_window+cancel_deadlock``
     - PASS
     - 32939, 0

Workload figures: ``host_ops_per_100_cycles`` 80, ``update_ops_per_100_cycles`` 99, ``forward_latency_cycles``
6, ``copy_lines_per_100_cycles`` 49, as in release 1.5.

Sign-off's source checks
------------------------

Command: ``signoff run signoff/revelry_sce.toml --only lock,design,bench,coverage,mutants -j 4 --out
/var/cache/rtlv/so_src`` (signoff 1.6d), on commit bafdb3a with two files of ``mk/`` and ``tests/`` not yet
committed (commit 439bbdb), none of them an input of these checks (``report.json`` names the inputs: the RTL,
``tb/``, the memory models and ``design.json``; ``rtl/sce_remap_table.sv`` sha256 44c785a0...). 40 min 36 s.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 1428 s
   PASS  coverage     3 of 3 items passed, 1430 s
   PASS  mutants      2 of 2 items passed, 2436 s
   SIGNOFF PARTIAL revelry_sce (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, ... record

PARTIAL: the 29 other checks were not run (``--only``). From ``report.json``:

- bench: the 12 runs ``BENCH PASS``, ``core_clk`` period 1.176 ns and ``cfg_clk`` 2.352 ns applied,
  ``core_rst_n`` low for 0.125 to 0.786% of a run; figures host 80, update 99, forward 6, copy 49, interval
  125, exempt wait 744, same-line 60 (the values of release 1.5's record).
- coverage: lines 99.141% (1500 of 1513), branches 98.657% (661 of 670), 0 coverage pragmas. Release 1.5's
  record has 99.128% (1478 of 1491) and 98.626% (646 of 655): as many lines (13) and branches (9) uncovered,
  of totals 22 lines and 15 branches larger; where the larger totals come from was not examined. Two of the
  uncovered branches are in the remap table and concern this change: line 127 (``alloc_valid & chain[i]``,
  an older entry of the allocated map follows the new page) and line 130 (``ack_match[i] & (ahead[i] !=
  4'd0)``, an acknowledge counts down an entry with entries ahead). Both need two valid entries of one map,
  which no run makes (below). Both arms of the new select (line 96) count as covered: the less-one arm is
  taken in 18 evaluations, all in cycles without an allocation, whose result is not stored.
- mutants: all 30 of 30 caught (100%, at least 85; "0 others proved equivalent, 1 set aside"; 17 set aside
  by rule without proof and drawn again), control 15 of 20 caught (75%, at least 70; 2 others proved
  equivalent), the figures of release 1.5's record. No
  mutant of either draw lies on a line that commit 73d9a10 changed (lines 85 to 96 of the file); the remap
  table's draws are at lines 60, 102 and 121. The five control survivors: ``sce_upd_rsp.sv:61``,
  ``sce_copy_table.sv:704``, ``sce_remap_table.sv:121``, ``sce_remap_table.sv:102`` and
  ``sce_cfg_bridge.sv:86`` (``build/so_src/mutants/mutants.csv``).

Hand-made mutants of the changed lines
--------------------------------------

The run
~~~~~~~

Command: ``make remap-mutants REMAP_MUTANT_JOBS=4`` (``mk/mutants.mk``), which runs
``tests/mutants/interval_mutants.sh`` with ``MUTANT_JOBS=4``, ``MUTANT_LIST=tests/cases/remap_ahead_mutants.txt``,
``MUTANT_DIR=build/mutants/remap``, ``MUTANT_RTL=rtl``, ``MUTANT_DESIGN=design.json`` and
``MUTANT_FIRST_RUN=+test=break``, the run of the remap cases (R1 and S3 with the acknowledge held back, S1's
second break of a map after its acknowledge, S5).

Commit: 439bbdb, with no uncommitted change in ``rtl/``, ``tb/`` or ``design.json`` (the table's first line
says so). Each copy built as sign-off builds the bench (Verilator 5.046, ``--binary --timing``, ``-O0``, the
macro models, the design and bench files of ``design.json``), run with ``+verilator+seed+1`` and
``+period_ns=1.176``, a mutant's runs in turn until one fails, the unmutated copy through all of them, 300 s
per run. The runs are 12: ``+test=break`` first, then the other eleven entries of ``design.json``'s bench in
their order.

Result: ``remap-mutants: PASS`` in 286 s. The unmutated ``rtl/`` passes all 12 runs. 3 mutants are killed and
7 survive all 12 runs; every verdict is the one the list records. No run reached its time limit. (A first run
with two jobs, before the list held the verdicts, gave the same verdict for each of the ten.)

The table
~~~~~~~~~

``build/mutants/remap/table.txt`` of the run (mutant, verdict, description, then the killing run and its
first error, or "passes all 12 runs"):

.. code-block:: text

   commit 439bbdb
   unmutated RTL: passes all 12 runs
    1  select_inverted            killed    select inverted (the sum less one without an acknowledge of the map, the sum with one)
        +test=break: cycle 11845: no remap of map 16 from page 0x004007f within 3000 cycles
    2  select_always_less         killed    the sum less one in every cycle
        +test=break: cycle 11845: no remap of map 16 from page 0x004007f within 3000 cycles
    3  select_ack_valid           survives  select from ack_valid alone (an acknowledge of any map)
        passes all 12 runs
    4  select_ack_free            survives  select from (|ack_free) alone (an entry of any map freed)
        passes all 12 runs
    5  select_map_no_free         survives  select without its (|ack_free) term (an acknowledge of the map that frees no entry)
        passes all 12 runs
    6  decrement_dropped          survives  decrement dropped (same_count_less = same_count: the acknowledge ignored)
        passes all 12 runs
    7  decrement_two              survives  the sum less two
        passes all 12 runs
    8  count_start_1              killed    the sum starts at 1
        +test=break: cycle 11845: no remap of map 16 from page 0x004007f within 3000 cycles
    9  count_or                   survives  the sum's adder replaced by OR (a count of 0 or 1)
        passes all 12 runs
   10  count_3_bits               survives  the sum 3 bits wide (8 entries ahead read as 0)
        passes all 12 runs

.. list-table:: Summary
   :header-rows: 1

   * - mutants
     - the difference, at an allocation
     - verdict (this run)
     - can it reach a port in the protocol
   * - 1, 2, 8 (``select_inverted``, ``select_always_less``, ``count_start_1``)
     - every allocation with no entry of its map ahead stores 15 (1, 2) or 1 (8) instead of 0
     - killed, ``+test=break`` case S1
     - yes (killed)
   * - 3, 4 (``select_ack_valid``, ``select_ack_free``)
     - an allocation in the cycle of an acknowledge of another map stores 15 instead of 0
     - survives
     - yes: a weakness of the bench
   * - 5 (``select_map_no_free``)
     - an acknowledge of the allocated map that frees no entry
     - survives
     - no
   * - 6, 7 (``decrement_dropped``, ``decrement_two``)
     - ``ack_same`` = 1
     - survives
     - no
   * - 9, 10 (``count_or``, ``count_3_bits``)
     - 2 or more (9), 8 or more (10) entries of the map ahead
     - survives
     - no

The three kills are one failure: each stores a count above 0 in every new entry that has none of its map
ahead, so its own acknowledge counts it down without freeing it, the table keeps the entries, and a break
waits for a free entry that never comes (``+test=break``, case S1 from cycle 8818, no remap within 3000
cycles). For ``select_inverted`` a probe in a scratch copy (``build/probe3_inv/``) saw the table full after
the 16th allocation, just before case S1.

What the bench's allocations meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see which conditions the runs produce, a scratch copy of ``rtl/`` under ``build/probe/`` had counters
added at the end of ``sce_remap_table.sv`` (nothing else changed; the counters are printed from a ``final``
block in a line the bench's verdict ignores), built as the mutant script builds and run with the twelve runs,
all of which passed. In each cycle with ``alloc_valid`` out of reset it counts ``ack_same``, ``ack_valid``,
``ack_valid & (ack_map != alloc_map)``, ``(|ack_free) & ~ack_same``,
``ack_valid & (ack_map == alloc_map) & ~(|ack_free)`` and ``same_count`` at least 1, 2 and 8:

.. code-block:: text

   run                           alloc  ack_same  ack_valid  other map  freed, other map  map, none freed  count >= 1  >= 2  >= 8
   +test=workload                   90         0          0          0                 0                0           0     0     0
   +test=random +seed=1             50         0          1          1                 1                0           0     0     0
   +test=random +seed=2             57         0          1          1                 1                0           0     0     0
   +test=break                      22         0          0          0                 0                0           0     0     0
   +test=full_set+interval+exempt  241         0          0          0                 0                0           0     0     0
   +test=count                      34         0          0          0                 0                0           0     0     0
   +test=reset_core +seed=3        149         0          5          5                 5                0           0     0     0
   +test=reset_cfg +seed=4          93         0          2          2                 2                0           0     0     0
   +test=reset_both +seed=5        142         0          4          4                 4                0           0     0     0
   +test=registers                  25         0          1          1                 1                0           0     0     0
   +test=corners                    15         0          0          0                 0                0           0     0     0
   +test=reset_window+...           92         0          3          3                 3                0           0     0     0
   all runs                       1010         0         17         17                17                0           0     0     0

No allocation of the bench finds a valid, not yet acknowledged entry of its map: ``same_count`` is 0 at all
1,010, and ``ack_same`` (which needs an ``ack_free`` entry of the allocated map, so ``same_count`` at least 1)
is never 1 at one. The less-one branch of the new select, and the sum above 0, are exercised by the proof
alone, not by the bench. 17 allocations coincide with an acknowledge of another map, each of which frees an
entry.

The survivors
~~~~~~~~~~~~~

The rule behind mutants 5, 6, 7, 9 and 10: with a mapping unit that keeps the rules of
``doc/integration.rst`` (Mapping unit), no break of a map M is decided while M has a valid entry that is not
yet acknowledged. The argument, from those rules and the RTL, not a proof:

#. An entry of M is allocated at a break of M from page S to page N. N comes from the free list, so no other
   map names it, and its count is set to 1 before the remap is sent (specification, rule 7).
#. A later write of M (translated with N, or with S and redirected to N by the entry) breaks again only if
   N's count is above 1, which needs a clone increment of N, sent through a map that names N: M alone.
#. A clone increment through M is sent only when every host request of M has been accepted, and it waits at
   E1 while a host request of M is undecided in the input register or E1 to E4 (``um_same_map`` in
   ``rtl/sce_intake.sv``), so every write of M accepted before it is decided on a count of 1 and does not
   break.
#. After the increment's response, M sends no host request until every remap of M received so far has been
   acknowledged. A write of M that can break again therefore enters the input register no earlier than the
   acknowledge's cycle and is decided cycles later, when the entry is freed or held as acknowledged
   (``acked``), which ``same_map`` leaves out; and since the mapping unit sends exactly one acknowledge per
   remap, none for M is due at that allocation.

The protocol model (``model/sce_protocol.m``, specification, Model checking) checks the same rule as its error
"second break of a map whose remap is pending", counting acknowledged entries still held, and reaches no such
state within its bounds (2 maps, 3 pages, 3 host requests); it reaches one at once when the host interlock is
removed (``DROP_INTERLOCK``). An acknowledge for a map with no remap waiting is outside the protocol and its
effect is not specified (``doc/interface.rst``).

- ``select_map_no_free`` (5) differs when an acknowledge of the allocated map frees no entry. In the protocol
  an acknowledge of M arrives only while M has a transferred remap not yet acknowledged, that is, a valid
  entry not yet acknowledged, which the rule excludes at an allocation of M. Outside the protocol (an
  acknowledge of a map with no remap waiting, in the cycle of that map's break) the entry stores 15 ahead, as
  mutants 3 and 4 do. It cannot reach a port in the protocol.
- ``decrement_dropped`` (6) and ``decrement_two`` (7) differ only when ``ack_same`` is 1 at an allocation,
  which needs a valid, not yet acknowledged entry of the allocated map. They cannot reach a port in the
  protocol.
- ``count_or`` (9) and ``count_3_bits`` (10) differ only with 2 or more, and 8 or more, valid entries of the
  allocated map not yet acknowledged. They cannot reach a port in the protocol.
- ``select_ack_valid`` (3) and ``select_ack_free`` (4) can reach a port. An allocation in the cycle of an
  acknowledge of another map (one that frees an entry, for mutant 4) is within the protocol and happens 17
  times in the bench's runs. The mutant stores ``0 - 1`` = 15 ahead in the new entry, whose own acknowledge
  then counts it down to 14 without freeing it; only acknowledges of later remaps of the same map count it
  further, so an entry of a map that does not break again stays valid until a core reset. Sixteen such
  entries fill the table for good: ``full`` stays high and every later break waits, its breaking write never
  forwarded, a hang at the ports of a sequence that keeps every rule. A probe in a scratch copy of mutant 3
  (``build/probe2_ackvalid/``) counted the allocations stored with 15 ahead and the entries still valid at
  the end of each run: ``+test=random +seed=1`` ends with 2 valid entries where the unmutated copy ends with
  0, ``+test=random +seed=2`` with 1 against 0, ``+test=reset_cfg +seed=4`` with 2 against 0; in the other
  runs a core reset cleared them, or there were none. The bench makes at most 5 such allocations in one run
  and never fills the table after them, so no port value differs in any run. This is a weakness of the
  locked bench: no run is long enough without a core reset, or fills the table after such an allocation.
  Outside the locked runs, 40 more seeds of ``+test=random`` (``+seed=3`` to ``+seed=42``) with the run's
  binaries of the unmutated copy and of mutants 3 and 4: all 120 runs end in ``BENCH PASS``.

So of the 7 survivors, 5 cannot reach a port in the protocol and 2 can, and the locked bench does not detect
them. The change itself is covered for every state by the equivalence proof, which does not depend on the
bench.

Not run
-------

- The rule of the survivors' argument was not checked against a mapping unit that breaks it; the interface
  document's statement that the block makes a second break's write wait until the acknowledge was not
  checked against the RTL.
- No run at gate level, and no sign-off check beyond lock, design, bench, coverage and mutants.
- The probe copies are scratch copies under ``build/``; their counters are not part of the project.
