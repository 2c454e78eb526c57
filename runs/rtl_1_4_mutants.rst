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
  ``EXEMPT_MUTANT_FIRST_RUN``, empty until the bench has a run aimed at the bit.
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

The list's verdicts and the three arguments
-------------------------------------------

The list expects a mutant to survive only where its difference reaches no port; the other 19 change what a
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

Not run yet. The bench part of ``eco/urgent_exempt.patch``, with the tests of the bit, has not arrived on
``main`` (its last commit of the patch is 4953f6b). Its run with all 22 mutants, the patch's commit and the
table of verdicts go here.
