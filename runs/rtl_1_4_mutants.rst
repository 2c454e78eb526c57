Release 1.4: hand-made mutants of the urgent exempt patch
=========================================================

Release 1.4 adds ``CONTROL[2]``, urgent exempt, as ``eco/urgent_exempt.patch`` on release 1.3's frozen RTL
and bench; ``make eco-src`` applies it to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, and
``eco/design.json`` describes that copy. The patch adds the bit in ``sce_regs`` (RW, reset 0, cleared by
``cfg_rst_n`` alone, written with byte 0 under ``s_axi_wstrb[0]``, read back at bit 2), its ``core_clk`` copy in
``sce_cfg_bridge`` (cleared by ``core_rst_n``), ``tries_spent = (tries == MAX_TRIES)`` in ``sce_free_list``
(through ``sce_break``), and in ``sce_copy_seq`` the window ``exempt_window = urgent_exempt & (urgent_held |
tries_spent)``, in every cycle of which N is taken as 0.

The 22 mutants of ``tests/cases/exempt_mutants.txt`` are edits of that patched copy; none applies to release
1.3's ``rtl/`` (the script stops on all 22 there, "no edit ... the copy equals rtl/").

The runner
----------

``make exempt-mutants`` (``mk/mutants.mk``) runs release 1.3's mutant script, ``tests/mutants/interval_mutants.sh``,
with settings, after ``make eco-src``:

- ``MUTANT_RTL=build/eco/src/rtl``: the folder each scratch copy is taken from; every design file of the
  description must lie in it.
- ``MUTANT_DESIGN=eco/design.json``: the design files, the bench files (``build/eco/src/tb``, the patched bench),
  the bench's top and runs, and the first clock's period.
- ``MUTANT_FIRST_RUN``: the run made first, ahead of the description's twelve entries. It is
  ``+test=interval`` for ``make interval-mutants``; for ``make exempt-mutants`` it is
  ``EXEMPT_MUTANT_FIRST_RUN``, ``+test=exempt`` (the bench's run aimed at the bit) since that run exists; it was
  empty before.
- ``MUTANT_TRACKED``: the table names the last commit of ``eco/urgent_exempt.patch`` and ``eco/design.json``.
- ``MUTANT_RUNS`` (environment, unset by default): the runs themselves, separated by ``;``; the table names
  them.

Everything else is release 1.3's script: a build as sign-off builds the bench (Verilator 5.046, ``--binary
--timing``, ``-O0``), ``+verilator+seed+1`` and ``+period_ns=1.25``, a mutant's runs in turn until one fails,
the unmutated copy through all of them, a run passing on its last line ``BENCH PASS`` with no ``BENCH FAIL``,
``%Error`` or ``%Fatal``, 300 s per run, and a run failing when a verdict differs from the list's.

``make interval-mutants`` is unchanged: on commit 9c9b009 with the new script (not yet committed, the same as
commit 03e708b but for the wording of one error message) it made the same 13 runs and ended
``interval-mutants: PASS``, 29 killed and 4 surviving as in ``runs/rtl_1_3_mutants.rst``, in 663 s.

Checks of the new settings, seen to fail on bad inputs (exit status 2, nothing built):

- ``eco/design.json`` with the RTL folder ``rtl``: "design file outside rtl/: build/eco/src/rtl/sce_break.sv";
- the exempt list on release 1.3's ``rtl/``: every mutant "no edit, or its edits cancel";
- ``build/eco/src/tb/revelry_sce_tb.sv`` moved away: "no bench file build/eco/src/tb/revelry_sce_tb.sv";
- ``MUTANT_RUNS=" ; "``: "no run";
- ``MUTANT_DESIGN=eco/none.json``: "no design description eco/none.json".

Runs on the patch of commit 4953f6b (the RTL part alone)
--------------------------------------------------------

The patch of commit 4953f6b has no bench part, so ``build/eco/src/tb`` is release 1.3's bench, which has no
test of the bit. These runs only show that the runner works on the patched copy; they are not the mutants'
verdicts. Both were made on commit 9c9b009 with the script, list and target of commit 03e708b, not yet
committed (the list then lacked its header's last three lines, the script the same message wording).

Run A, ``make exempt-mutants`` (the twelve entries of ``eco/design.json``), 467 s: **the unmutated patched RTL
fails** ``+test=full_set+interval``. Release 1.3's interval run writes ``CONTROL`` = 0xFE and expects to read
0xF2 under the mask 0xFFFFFFFF (cycle 7443, "CONTROL after a write of 0x000000fe: register 0x010 reads
0x000000f6, expected 0x000000f2"): the bench expects bit 2 to read 0, and with the patch it reads back the 1
written. The other eleven entries pass. 20 mutants fail the same check (``readback_bit3`` reading 0xFA),
``bit_reset_1`` an earlier one ("CONTROL after power-on reset", 0x4 read, 0x0 expected), and one passes all
twelve runs: ``readback_missing``, whose ``CONTROL`` reads as release 1.3's. The bench part of the patch must change this
expectation, or every run of the mutants on it is void.

Run B, ``MUTANT_RUNS`` set to the twelve entries with ``+test=full_set`` for ``+test=full_set+interval``
(its first half, without the interval run), 545 s: the unmutated copy passes all 12 runs and all 22 mutants
survive. No run of release 1.3's bench outside the interval run sets ``CONTROL[2]`` (its ``CONTROL`` writes are
0x0, 0x1 and 0x2), or sets N above 0, or reads ``CONTROL`` but under the mask 0x3; with the bit clear and N = 0
no mutant here changes a port.

Both runs end ``exempt-mutants: FAIL``, as they must: their verdicts differ from the list's. The tables are
not kept; the kills and survivals above are all they showed.

The four-state run (``poppy sim``, ``+test=xcheck``, seed 1, the files of ``eco/design.json`` with the macro
models, as ``make four-state`` runs it) passes on the unmutated patched copy and on the copies of
``core_copy_reset_1``, ``core_copy_reset_lost`` and ``tries_bit2`` (565 core cycles, 0 errors each), with
release 1.3's bench.

The list's verdicts and the three arguments (before the final bench)
--------------------------------------------------------------------

This section is as written before the bench part arrived; the final bench's run below replaces the verdicts of
``core_copy_not_registered`` and ``core_copy_twice`` and gives the arguments again. The list expected a mutant to survive only where its difference reaches no port; the other 19 change what a
port shows in some run and are listed as killed. Two of those change only the ``core_clk`` edge at which the
bit acts: ``core_copy_not_registered`` one edge earlier, ``core_copy_twice`` one edge later. ``cfg_clk`` is
``core_clk`` divided by two and every crossing is timed as a synchronous path (specification, Clocks), so
the unmutated design acts at one set edge, and the copy port can show the difference. Release 1.3's interval
checker treats N as unsure from the start of a ``CONTROL`` write until one cycle after the first edge that
sees its ``bvalid``; a checker of the bit built the same way may let both pass. That would be a limit of the
bench, not an argument that they cannot be seen.

The arguments of the three, read on the patched RTL of commit 4953f6b, to be checked again on the final
bench's run:

- ``core_copy_reset_1`` (core copy reset value 1) and ``core_copy_reset_lost`` (core copy held in core reset).
  The bridge's ``urgent_exempt`` reaches only ``exempt_window`` in ``sce_copy_seq``, and through
  ``interval_taken`` only ``interval_open``, which reaches ``issue_ok`` and ``interval_hold``, both ANDed with
  ``cand_valid``. In core reset ``cand_valid`` is 0. At the first edge after the release the bridge takes
  ``cfg_urgent_exempt``, so the mutants differ from the RTL only in the cycle after the last reset edge, when
  ``cand_valid`` is still 0 (so ``issue_ok`` reaches neither the port register nor ``cand_valid``'s next value)
  and ``since_transfer`` is 31, which opens the gate for every N. Nothing can issue in the 260 edges or more of
  the clearing sweeps after the release anyway (``runs/rtl_1_3_mutants.rst``, count reset value).
- ``tries_bit2`` (``tries_spent`` as ``tries[2]``). ``tries`` is 0 to 4 in every reachable state, and
  ``tries[2]`` is 1 only at 4. ``tries`` resets to 0 and gains one only at a failed head check
  (``precheck_done & ~precheck_present & ~precheck_free``). A check is made only on a prefetched head in
  ``HEAD_CHECK``, one at a time (the copy table starts one operation when ``op_phase`` is 0 and answers it
  two cycles later), and a head is prefetched only by ``pop_now``, which needs ``tries != MAX_TRIES`` and no
  head already prefetched or being read. The failed check that takes ``tries`` to 4 moves its head to
  ``HEAD_MOVE``, which gives no further answer; so while ``tries`` is 4 no head is checked, until a
  retirement, a head taken or a push clears it. The values 5 to 7 are never reached, so the decode equals
  ``tries == 4``; only a scan load could set them, and in the RTL ``scan_in`` reaches no flop.

The final bench
---------------

The bench part of ``eco/urgent_exempt.patch`` arrived on ``main`` with commit d8f01c3 (its last commit of the
patch is 668571d; ``eco/design.json``'s is 233d23f, whose interval entry is ``+test=full_set+interval+exempt``).
The RTL part of the patch is the same as in commit 4953f6b, so the arguments above were read on the same RTL.
``EXEMPT_MUTANT_FIRST_RUN`` now defaults to ``+test=exempt``; the runs are that run and the twelve entries of
``eco/design.json``, 13 in all.

Two runs of ``make exempt-mutants`` (4 jobs), each from ``make eco-src``:

- on commit 5bc8f2b (the list as before, two verdicts ``killed`` that the run found surviving): 891 s, the
  unmutated patched copy passing all 13 runs, ``exempt-mutants: FAIL`` on ``core_copy_not_registered`` and
  ``core_copy_twice`` ("the list expects: killed");
- on commit e2653dd (those two listed as surviving, nothing else changed): 959 s (16 minutes 2 seconds with
  ``make eco-src``), the same verdicts and messages, ``exempt-mutants: PASS``.

The table of the second run (``build/mutants/exempt/table.txt``; its first lines: commit e2653dd, patch last commit
668571d, ``eco/design.json`` last commit 233d23f, "unmutated RTL: passes all 13 runs"):

.. code-block:: text

    1  bit_address_ignored        killed    CONTROL[2] write enable: address ignored (a write to any register sets it)
        +test=exempt: cycle 351: core side holds urgent exempt 1, CONTROL[2] is 0 and has crossed
    2  bit_apply_ignored          killed    CONTROL[2] write enable: WRITE_APPLY ignored
        +test=exempt: cycle 39445: core side holds urgent exempt 1, CONTROL[2] is 0 and has crossed
    3  bit_strobe_ignored         killed    CONTROL[2] written without s_axi_wstrb[0]
        +test=exempt: cycle 548: core side holds urgent exempt 0, CONTROL[2] is 1 and has crossed
    4  bit_from_data_3            killed    CONTROL[2] written from wdata[3]
        +test=exempt: cycle 526: core side holds urgent exempt 0, CONTROL[2] is 1 and has crossed
    5  bit_reset_1                killed    CONTROL[2] reset value 1
        +test=exempt: cycle 283: core side holds urgent exempt 1, CONTROL[2] is 0 and has crossed
    6  bit_reset_lost             killed    CONTROL[2] not cleared by cfg_rst_n (held in reset)
        +test=exempt: cycle 39430: core side holds urgent exempt 1, CONTROL[2] is 0 and has crossed
    7  bit_core_reset_clears      killed    CONTROL[2] cleared by core reset too (core_in_reset)
        +test=exempt: cycle 43702: core side holds urgent exempt 0, CONTROL[2] is 1 and has crossed
    8  readback_bit3              killed    CONTROL[2] read back at bit 3
        +test=exempt: cycle 535: CONTROL after a write of 0x4: register 0x010 reads 0x00000008, expected 0x00000004 under mask 0xffffffff
    9  readback_missing           killed    CONTROL[2] not read back (reads 0, as release 1.3)
        +test=exempt: cycle 535: CONTROL after a write of 0x4: register 0x010 reads 0x00000000, expected 0x00000004 under mask 0xffffffff
   10  core_copy_reset_1          survives  core copy reset value 1
        passes all 13 runs
   11  core_copy_reset_lost       survives  core copy not cleared by core_rst_n (held in core reset)
        passes all 13 runs
   12  core_copy_not_registered   survives  core copy not registered (cfg_urgent_exempt wired through)
        passes all 13 runs
   13  core_copy_twice            survives  core copy registered twice
        passes all 13 runs
   14  tries_ge_3                 killed    tries_spent decoded as tries >= 3
        +test=exempt: cycle 11564: copy request issued 25 cycles after the last copy_req transfer (cycle 11538) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
   15  tries_bit2                 survives  tries_spent decoded as tries[2] alone
        passes all 13 runs
   16  window_urgent_dropped      killed    window without its urgent_held term
        +test=exempt: cycle 5037: exempt active destination: no line issued in the window closer than 2N + 1 to the last transfer
   17  window_tries_dropped       killed    window without its tries_spent term
        +test=exempt: cycle 19033: exempt set full: the breaking write waited 7447 cycles, bound 1245
   18  window_urgent_valid        killed    window from urgent_valid instead of urgent_held
        +test=exempt: cycle 31450: copy request issued 29 cycles after the last copy_req transfer (cycle 31420) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
   19  window_always              killed    N taken as 0 in every cycle while the bit is set
        +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
   20  window_and_or_swapped      killed    window's AND with the bit swapped for OR
        +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
   21  gate_low_bits              killed    window gates N[1:0] alone
        +test=exempt: cycle 4286: exempt active destination: the write waited 3264 cycles from the hint, bound 936
   22  gate_inverted              killed    gate inverted (N taken as 0 outside the window)
        +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles

17 killed, all by ``+test=exempt``, the first run; 5 survive all 13 runs. Seven of the kills (1 to 7) come from
the bench's check of the bridge's register ``u_cfg_bridge.urgent_exempt`` (an internal signal) against the
model's ``CONTROL[2]`` once a write has crossed; whether each of these also shows at a port was not checked
separately. Kills 8 and 9 come from the ``CONTROL`` read-back, the rest from the interval checker's spacing
bound, the window's issue count and the wait bounds, all at the ports.

The survivors
~~~~~~~~~~~~~

A port comparison was made for all five, in the build folder only (nothing of it is committed): a module bound
into ``revelry_sce`` writes the value of every output port after every ``core_clk`` rising edge in which one
changes, and each copy was built as the script builds it with that module added and run with the same 13 runs
and settings. For ``core_copy_reset_1``, ``core_copy_reset_lost`` and ``tries_bit2`` the port sequences equal the
unmutated copy's in all 13 runs (7,571 to 57,369 changes a run). For ``core_copy_not_registered`` and
``core_copy_twice`` they differ in ``+test=exempt``, at ``copy_req``.

Unobservable at every port, read on the patched RTL:

- ``core_copy_reset_1`` and ``core_copy_reset_lost``. The bridge's ``urgent_exempt`` reaches nothing but
  ``exempt_window = urgent_exempt & (urgent_held | tries_spent)`` in ``sce_copy_seq``. ``urgent_held`` and the free
  list's ``tries`` are reset by the same ``core_rst`` as the bridge, so both are 0 in every cycle of the core reset
  and in the first cycle after its last edge; the window is then 0 whatever the bridge's copy holds (in
  four-state logic too, since X AND 0 is 0). From the first edge after the release the bridge holds
  ``cfg_urgent_exempt`` in the mutants as in the RTL. So ``exempt_window`` is the same in every cycle, and with it
  every port. (This is shorter than the argument above through ``cand_valid`` and reaches the same end.)
- ``tries_bit2``. As argued above: ``tries`` is 0 to 4 in every reachable state (one head prefetched and checked
  at a time, no pop while ``tries`` is 4, the head of the fourth failed check moved to the tail with no further
  answer), and ``tries[2]`` equals ``tries == 4`` on 0 to 4. ``tries_spent`` reaches only the window.

Observable, and a weakness of the bench:

- ``core_copy_not_registered`` (the bit acts one ``core_clk`` edge early) and ``core_copy_twice`` (one edge
  late). The interface (Urgent exempt, The bit) fixes the edge: the core side holds the new value from the
  ``core_clk`` edge after the ``cfg_clk`` edge at which ``s_axi_bvalid`` rises, and the issue decided in the cycle
  that starts there is the first to use it. Both differ from that at ``copy_req`` in ``+test=exempt``'s case
  "bit written in the wait", which the bench already drives. With the bit written 1 while a write waits on an
  active destination at N = 15 and a line is held for the interval, the unmutated copy's ``copy_req_valid``
  rises at the second ``core_clk`` edge after the edge at which ``s_axi_bvalid`` is first seen high, and
  ``core_copy_twice``'s at the third. With the bit written 0 in a window at N = 15, the unmutated copy still
  issues a line in the cycle that starts at the ``s_axi_bvalid`` edge (``copy_req_valid`` high at the next
  edge), and ``core_copy_not_registered``, its bit already 0 in that cycle, holds the line for the interval and
  issues next 31 edges after the ``s_axi_bvalid`` edge; its sequence differs from there on. The bench lets both pass because it takes the
  window's bit from the bridge's register itself (``exempt_window_now``), so its window moves with the mutant,
  and because it compares that register with ``CONTROL[2]`` and judges the spacing only from the second cycle
  after the ``s_axi_bvalid`` edge (``ivl_unsure_until``, ``exempt_sure``). A check that would kill both: the
  bench's own value of the core-side bit, changed exactly one ``core_clk`` edge after the edge at which
  ``s_axi_bvalid`` rises, held against the register in every cycle, or used as the window's bit so that the held
  line of that case must show ``copy_req_valid`` at the second edge after the ``s_axi_bvalid`` edge. The bench
  and the RTL are unchanged here; the list records the two as surviving so that the target passes on the run's
  verdicts.

The check of the bit's edge (commit b4ad766)
--------------------------------------------

Commit b4ad766 adds to the bench part of the patch a port check of the edge at which ``CONTROL[2]`` acts, in
``+test=exempt``'s case "bit written in the wait" (interface, Urgent exempt, the bit written during a window);
the RTL hunks are unchanged. The case starts its ``CONTROL`` write in the cycle after a ``copy_req`` transfer.
With B the first cycle whose edge sees ``s_axi_bvalid`` high (the register file applied the write at the edge
before, the bridge registers the bit at the edge of B, the sequencer's next issue decision uses it and the
issue enters the port register at the following edge):

- written 1 while the watched write waits on an active destination at N = 15 and a line has waited since at
  least B - 3 with no request since the last transfer, none in the port register and the interval not ending by
  itself before B + 3: ``copy_req_valid`` is not seen at B + 1 and is seen at B + 2. The case arranges these
  conditions; if they do not hold the case fails ("the check ... did not run").
- written 0 in the window at the rate of N = 0, with requests seen at B - 3 and B - 1 and each transferred at
  once (so that a candidate is checked in cycle B - 1): a request is seen at B + 1. With the other pick parity
  the correct RTL and an early bit give the same ports, so the check applies only when these conditions hold,
  and the run prints whether it did (it did in both runs that reach the case).

Builds and runs: the twelve entries of ``eco/design.json`` and ``+test=exempt`` (``-O0`` build,
``+verilator+seed+1 +period_ns=1.25``) end with BENCH PASS; release 1.3's figures are unchanged (host 80,
update 99, forward latency 6, copy 49, same-line 60, interval 125); ``exempt_urgent_wait_cycles`` is 744 in
``+test=full_set+interval+exempt`` and 758 in ``+test=exempt`` alone. The largest generated function
(``--cc --output-groups 4 --output-split-cfuncs 1000``) has 155,139 lines.

``make exempt-mutants EXEMPT_MUTANTS="core_copy_not_registered core_copy_twice" EXEMPT_MUTANT_JOBS=2``, on
commit b4ad766 with the list's two verdicts changed to killed (committed next as 9eb40c0): PASS in 170 s, the
unmutated copy passing all 13 runs:

- ``core_copy_not_registered``: killed by ``+test=exempt``, cycle 24311, "CONTROL[2] written 0 in the window at
  the rate of N = 0, bvalid seen first at cycle 24310: no copy request seen at cycle 24311" (its log also shows
  the written-1 check at cycle 29365: "copy_req_valid rose at cycle 29365, one core_clk edge before the bit can
  act").
- ``core_copy_twice``: killed by ``+test=exempt``, cycle 29366, "CONTROL[2] written 1 with a line held for the
  interval at N = 15, bvalid seen first at cycle 29364: no copy request seen at cycle 29366".

``make exempt-mutants EXEMPT_MUTANT_JOBS=4`` on commit 9eb40c0 (all 22): PASS in 545 s; the unmutated copy
passes all 13 runs; 19 killed, 3 survive (``core_copy_reset_1``, ``core_copy_reset_lost``, ``tries_bit2``, as
argued above). Kills that moved from the run above: ``bit_apply_ignored`` now by the written-0 check (cycle
24311); ``tries_ge_3`` by ``+test=full_set+interval+exempt`` (cycle 29091, "the breaking write was forwarded in
cycle 29091, not after the last copy_done of a copy into its set"); ``window_urgent_valid`` passes
``+test=exempt`` and is killed by ``+test=full_set+interval+exempt`` at cycle 46324 only because the written-1
check's conditions did not hold there ("the check of the edge at which CONTROL[2] written 1 acts did not run"),
not by a wrong port value. The other kills are those listed above, some at other cycles.

Not run: the gate-level simulation of sign-off's ``gatesim``. The release 1.3 checker allows the crossing's
edge one edge either way for zero-delay gate-level simulation; the new check is exact, as the RTL fixes the
edge, and has not been run on a netlist.
