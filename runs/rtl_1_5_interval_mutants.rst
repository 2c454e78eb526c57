Release 1.5: hand-made mutants of the copy interval on rtl/
===========================================================

Release 1.5 has the urgent exempt change (``CONTROL[2]``) folded into ``rtl/`` (commit 0dea86d). Ten of the 33
mutants of ``tests/cases/interval_mutants.txt``, written on release 1.3's ``rtl/`` (``runs/rtl_1_3_mutants.rst``),
no longer applied: their sed edits named two lines that the fold changed, so ``make interval-mutants`` stopped
with "the list does not apply" before any build. The list now names lines of release 1.5's ``rtl/`` (commit
56e178d), and this record is its run.

The edits made again
--------------------

Each of the ten makes the fault of its release 1.3 edit on the folded line; names, expectations and
descriptions are kept.

- ``sce_copy_seq``: the compare was ``(copy_interval == 4'd0) | (since_transfer >= {copy_interval, 1'b1})``; it
  now reads ``interval_taken``, which is ``copy_interval`` outside the urgent exempt window and 0 in it. The
  seven mutants of the compare (``gate_2n``, the compare edit of ``count_from_issue_gate_2n2``, ``compare_gt``,
  ``compare_bit4_stuck_0``, ``compare_bit0_stuck_1``, ``n0_inverted``, ``n0_removed``) make their fault on
  ``interval_taken``, the N that the compare uses; the window's choice of N (``exempt_window``,
  ``interval_taken``) is not edited. With ``CONTROL[2]`` clear, as it is throughout ``+test=interval``,
  ``interval_taken`` equals ``copy_interval`` and each mutant behaves as release 1.3's.
- ``sce_regs``: the read-back was ``{24'd0, cfg_copy_interval, 2'd0, cfg_copy_pause, 1'b0}`` and is now
  ``{24'd0, cfg_copy_interval, 1'b0, cfg_urgent_exempt, cfg_copy_pause, 1'b0}``. ``readback_as_1_1`` reads
  ``CONTROL[7:4]`` as 0, as release 1.1 did, and keeps ``CONTROL[2]`` (release 1.1's whole word would drop
  ``CONTROL[2]`` as well, a second fault outside the copy interval); ``readback_shifted`` moves ``CONTROL[7:4]``
  to bits 8 to 5 and keeps ``CONTROL[2]`` at bit 2.
- ``readback_bit2_set``: in release 1.3 bit 2 was a reserved bit reading 0, and the mutant set it. Since the
  fold bit 2 is ``CONTROL[2]``, so a reserved bit 2 no longer exists and that fault cannot be made there. The
  mutant keeps its name, expectation and description and reads bit 2 as 1 (``CONTROL[2]`` read back as 1): after
  power-on ``CONTROL`` reads 0x4, as with release 1.3's mutant, but the fault is now in ``CONTROL[2]``'s
  read-back, not in the copy interval's. The list says so in its header and beside the mutant.
- Row 34, ``readback_bit3_set`` (added): release 1.3's fault on the one reserved bit that the fold left between
  ``CONTROL[7:4]`` and ``CONTROL[2]``, bit 3, read as 1. It is listed last so that rows 1 to 33 keep release
  1.3's numbers.

No mutant was dropped. The other 23 mutants' edits apply unchanged; each mutant's ``mutant.diff`` was read
after the edits were applied, and each changes the intended line alone (the ``sce_regs`` write-enable edits
stay within the ``cfg_copy_interval`` block, not the ``cfg_urgent_exempt`` block beside it).

The run
-------

Command: ``make interval-mutants INTERVAL_MUTANT_JOBS=4`` (``mk/mutants.mk``), which runs
``tests/mutants/interval_mutants.sh`` with ``MUTANT_JOBS=4`` and its defaults: the list
``tests/cases/interval_mutants.txt``, the output folder ``build/mutants/interval``, ``rtl/`` copied, the
design and bench files of ``design.json``, ``+test=interval`` first.

Commit: 56e178d, with no uncommitted change in ``rtl/``, ``tb/`` or ``design.json`` (the table's first line says
so). ``rtl/`` and ``tb/`` are those of commit 0dea86d's fold. The commit that adds this record changes only
comment lines of the list (its header names this record), which the script skips.

The runs are 13: ``+test=interval``, then the twelve entries of ``design.json``'s bench in their order. They
differ from release 1.3's in one entry: ``design.json``'s fifth entry is now ``+test=full_set+interval+exempt``
(commit 3c8cecd) where release 1.3's was ``+test=full_set``, so a mutant that survives now also passes the
interval run after the full-set run and the urgent exempt cases (``CONTROL[2]`` set and clear).

Everything else is the script as release 1.3 ran it: each copy built as sign-off builds the bench (Verilator
5.046, ``--binary --timing``, ``-O0``, the macro models), run with ``+verilator+seed+1`` and
``+period_ns=1.25``, a mutant's runs in turn until one fails, the unmutated copy through all of them, 300 s per
run.

Result: ``interval-mutants: PASS`` in 704 s (other jobs shared the machine; one reading of its load average during the run was 10.6). The
unmutated ``rtl/`` passes all 13 runs. Of the 34 mutants, 30 are killed and 4 survive all 13 runs; every verdict
is the one the list records. No run reached its time limit.

The unmutated ``+test=interval`` run gives release 1.3's figures: 9,919 core cycles, 1,342 ``copy_req``
transfers, 1,153 issues judged in steady state, 126 against the bound, 61 exempt, FIGURE
``copy_lines_interval_3_per_1000_cycles`` 125. Its ``+test=full_set+interval+exempt`` run prints the same
interval figure and FIGURE ``exempt_urgent_wait_cycles`` 744.

The table
---------

``build/mutants/interval/table.txt`` of the run (mutant, verdict, description, then the killing run and its
first error, or "passes all 13 runs"):

.. code-block:: text

    commit 56e178d
    unmutated RTL: passes all 13 runs
     1  gate_2n                    killed    gate at 2N instead of 2N + 1
         +test=interval: cycle 2009: copy request issued 2 cycles after the last copy_req transfer (cycle 2006) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
     2  count_from_issue           killed    count from the issue (restart at 0 on the issue instead of at 1 on copy_req_valid)
         +test=interval: cycle 3742: copy request issued 6 cycles after the last copy_req transfer (cycle 3735) with N = 3 held on the core side: the issue waits 2N + 1 = 7 cycles
     3  count_from_issue_gate_2n2  killed    count from the issue (restart at 1 on the issue), gate at 2N + 2
         +test=interval: cycle 3742: copy request issued 6 cycles after the last copy_req transfer (cycle 3735) with N = 3 held on the core side: the issue waits 2N + 1 = 7 cycles
     4  gate_at_pick               killed    gate at the pick instead of the issue
         +test=interval: cycle 2012: steady state, N = 1: the last copy_req transferred in cycle 2008, the cycle after its issue, and a line has waited since, but no request issued in cycle 2011 (2N + 1 after it)
     5  gate_at_pick_and_issue     killed    gate at the pick and the issue
         +test=interval: cycle 2015: steady state, N = 1: the last copy_req transferred in cycle 2011, the cycle after its issue, and a line has waited since, but no request issued in cycle 2014 (2N + 1 after it)
     6  count_wraps                killed    count wraps instead of saturating
         +test=interval: cycle 4989: N = 15: the last copy_req transferred in cycle 4867 and a line has waited from cycle 1810 with nothing exempt from cycle 4986, but no request issued by cycle 4988
     7  compare_gt                 killed    '>' for '>='
         +test=interval: cycle 2015: steady state, N = 1: the last copy_req transferred in cycle 2011, the cycle after its issue, and a line has waited since, but no request issued in cycle 2014 (2N + 1 after it)
     8  restart_0                  killed    restart at 0
         +test=interval: cycle 2015: steady state, N = 1: the last copy_req transferred in cycle 2011, the cycle after its issue, and a line has waited since, but no request issued in cycle 2014 (2N + 1 after it)
     9  restart_2                  killed    restart at 2
         +test=interval: cycle 2009: copy request issued 2 cycles after the last copy_req transfer (cycle 2006) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
    10  saturate_30                killed    saturate at 30
         +test=interval: cycle 4388: N = 15: the last copy_req transferred in cycle 4355 and a line has waited from cycle 1810 with nothing exempt from cycle 4358, but no request issued by cycle 4387
    11  compare_bit4_stuck_0       killed    count bit 4 stuck 0 in the compare
         +test=interval: cycle 4388: N = 15: the last copy_req transferred in cycle 4355 and a line has waited from cycle 1810 with nothing exempt from cycle 4358, but no request issued by cycle 4387
    12  compare_bit0_stuck_1       killed    count bit 0 stuck 1 in the compare
         +test=interval: cycle 2009: copy request issued 2 cycles after the last copy_req transfer (cycle 2006) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
    13  n0_inverted                killed    N == 0 term inverted
         +test=interval: cycle 2010: copy request issued 1 cycles after the last copy_req transfer (cycle 2008) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
    14  issue_gate_removed         killed    issue enable removed
         +test=interval: cycle 2012: steady state, N = 1: the last copy_req transferred in cycle 2008, the cycle after its issue, and a line has waited since, but no request issued in cycle 2011 (2N + 1 after it)
    15  issue_gate_inverted        killed    issue enable inverted
         +test=interval: cycle 1995: interval: N = 0 judged only 0 issues in steady state, expected at least 20
    16  field_from_data_6_3        killed    field from data[6:3]
         +test=interval: cycle 313: CONTROL after a write of 0x000000f0: register 0x010 reads 0x000000e0, expected 0x000000f0 under mask 0xffffffff
    17  field_bit5_stuck_0         killed    field bit 5 (CONTROL[5]) stuck 0
         +test=interval: cycle 313: CONTROL after a write of 0x000000f0: register 0x010 reads 0x000000d0, expected 0x000000f0 under mask 0xffffffff
    18  field_strobe_ignored       killed    write strobe ignored
         +test=interval: cycle 423: CONTROL after a write of 0x50 without strobe 0: register 0x010 reads 0x00000056, expected 0x000000f6 under mask 0xffffffff
    19  field_address_ignored      killed    write address ignored
         +test=interval: cycle 479: CONTROL after writes of 0xF0 to ERROR and to an unmapped address: register 0x010 reads 0x000000f0, expected 0x00000050 under mask 0xffffffff
    20  field_apply_ignored        killed    WRITE_APPLY ignored
         +test=interval: cycle 3719: N = 3: the last copy_req transferred in cycle 3710 and a line has waited from cycle 1810 with nothing exempt from cycle 3715, but no request issued by cycle 3718
    21  field_reset_1              killed    field reset value 1
         +test=interval: cycle 291: CONTROL after power-on reset: register 0x010 reads 0x00000010, expected 0x00000000 under mask 0xffffffff
    22  field_reset_lost           killed    field reset lost
         +test=interval: cycle 6103: N = 0: the last copy_req transferred in cycle 6084 and a line has waited from cycle 5336 with nothing exempt from cycle 6100, but no request issued by cycle 6102
    23  readback_as_1_1            killed    read-back as release 1.1
         +test=interval: cycle 313: CONTROL after a write of 0x000000f0: register 0x010 reads 0x00000000, expected 0x000000f0 under mask 0xffffffff
    24  readback_shifted           killed    read-back shifted up one bit
         +test=interval: cycle 313: CONTROL after a write of 0x000000f0: register 0x010 reads 0x000001e0, expected 0x000000f0 under mask 0xffffffff
    25  readback_bit2_set          killed    read-back bit 2 set
         +test=interval: cycle 291: CONTROL after power-on reset: register 0x010 reads 0x00000004, expected 0x00000000 under mask 0xffffffff
    26  bridge_held_0              killed    bridge held at 0
         +test=interval: cycle 2010: copy request issued 1 cycles after the last copy_req transfer (cycle 2008) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
    27  bridge_bit0_stuck_0        killed    bridge bit 0 stuck 0
         +test=interval: cycle 2010: copy request issued 1 cycles after the last copy_req transfer (cycle 2008) with N = 1 held on the core side: the issue waits 2N + 1 = 3 cycles
    28  bridge_bit3_stuck_1        killed    bridge bit 3 stuck 1
         +test=interval: cycle 1582: N = 0: the last copy_req transferred in cycle 1565 and a line has waited from cycle 1579 with nothing exempt from cycle 1565, but no request issued by cycle 1581
    29  hold_removed               killed    hold removed (interval_hold = 0)
         +test=interval: cycle 3743: steady state, N = 3: the last copy_req transferred in cycle 3735, the cycle after its issue, and a line has waited since, but no request issued in cycle 3742 (2N + 1 after it)
    30  count_reset_0              survives  count reset value 0 instead of 31
         passes all 13 runs
    31  bridge_reset_1             survives  bridge reset value 1
         passes all 13 runs
    32  bridge_held_in_core_reset  survives  bridge held in core reset (its reset lost)
         passes all 13 runs
    33  n0_removed                 survives  N == 0 term removed
         passes all 13 runs
    34  readback_bit3_set          killed    read-back bit 3 (reserved) set
         +test=interval: cycle 291: CONTROL after power-on reset: register 0x010 reads 0x00000008, expected 0x00000000 under mask 0xffffffff

.. list-table:: Summary
   :header-rows: 1

   * - mutant
     - expected (the list)
     - verdict (this run)
     - killing run
   * - 1 to 29 (the count, the compare, the issue gate, ``CONTROL[7:4]``, its read-back, the bridge, the hold)
     - killed
     - killed
     - ``+test=interval``
   * - 30 ``count_reset_0``
     - survives
     - survives
     - none (passes all 13 runs)
   * - 31 ``bridge_reset_1``
     - survives
     - survives
     - none (passes all 13 runs)
   * - 32 ``bridge_held_in_core_reset``
     - survives
     - survives
     - none (passes all 13 runs)
   * - 33 ``n0_removed``
     - survives
     - survives
     - none (passes all 13 runs)
   * - 34 ``readback_bit3_set`` (added)
     - killed
     - killed
     - ``+test=interval``

Against release 1.3's record
----------------------------

``runs/rtl_1_3_mutants.rst`` records ``make interval-mutants`` on commit 73f7f7d: 29 killed, all by
``+test=interval``, and 4 surviving all 13 runs (count reset value 0, bridge reset value 1, bridge held in core
reset, ``N == 0`` term removed). Rows 1 to 33 of this run give the same verdict for each mutant: the same 29
killed, all by ``+test=interval``, and the same 4 surviving. No verdict differs from the list or from release
1.3's: there is no miss, and no mutant that release 1.3 killed survives, so this run shows no new weakness of the
bench.

The killing check of each of the 29 is the one release 1.3's table names: minimum spacing at N = 1 for
``gate_2n``, ``restart_2``, ``compare_bit0_stuck_1``, ``n0_inverted``, bridge held at 0 and bridge bit 0 stuck 0;
minimum spacing under back-pressure at N = 3 (an issue 6 cycles after) for the two count-from-the-issue mutants;
steady-state spacing at N = 1 for the two pick-gate mutants, ``compare_gt``, ``restart_0`` and issue enable
removed, and at N = 3 for hold removed; the wait bound at N = 15 for ``count_wraps``, ``saturate_30`` and
``compare_bit4_stuck_0``, at N = 3 for ``WRITE_APPLY`` ignored, at N = 0 for field reset lost and bridge bit 3
stuck 1 (field reset lost after ``cfg_rst_n``; ``count_wraps`` after the pause longer than the interval); the
phase minimum at N = 0 (no line issues) for issue enable inverted; and the ``CONTROL`` read-back for
the field, strobe, address, reset-value and read-back mutants. Release 1.3's record gives no cycle numbers, so
only the checks were compared. ``readback_bit2_set`` is killed by the ``CONTROL`` read-back after power-on
(0x4 against 0), the check that killed it in release 1.3, though its fault now lies in ``CONTROL[2]``'s
read-back (see above). The added row 34 is killed by the same check (0x8 against 0).

The survivors, on the folded RTL
--------------------------------

Release 1.3's arguments were read again against ``rtl/`` with the fold. ``interval_open`` still reaches only
``issue_ok`` and ``interval_hold``, both ANDed with ``cand_valid``; the fold puts ``interval_taken`` (0 in the
urgent exempt window) in place of ``copy_interval`` in the compare and adds nothing else on these paths.

- Count reset value 0 instead of 31: unchanged. Nothing can issue before the clearing sweeps end, 260 to 264 edges
  after the release, and the count is 31 from the 31st edge on whatever its reset value; the window's N changes
  only what the count is compared with.
- Bridge reset value 1, and bridge held in core reset: unchanged. The mutants differ from the RTL in the first
  cycle after the release alone, when the count is 31 and 31 >= 2N + 1 for every N from 0 to 15, whether N is
  the bridge's ``copy_interval`` or the window's 0; no candidate is valid then. The bridge's ``urgent_exempt``
  is not edited.
- ``N == 0`` term removed: unchanged, and it now covers the window too. With the term removed the compare at
  N = 0 (written, or taken in the window) is ``since_transfer >= 1``, and after any clock edge the count is
  between 1 and 31, so the compare is true wherever the term is; only a count of 0, which only a scan load of the
  layout's flops can give, tells them apart.

The four survivors now also pass ``+test=full_set+interval+exempt``, whose urgent exempt cases take N as 0 in
the window with ``CONTROL[2]`` set; release 1.3's survivors were not run with those cases.

Not run
-------

- The four-state run (``+test=xcheck``) on the survivors' copies, which release 1.3's record made.
- The killed mutants' binaries with the twelve runs of ``design.json`` alone (release 1.3's record did this by
  hand; ``design.json`` now names ``+test=full_set+interval+exempt``, so its bench includes the interval run).
- The compare mutants with ``CONTROL[2]`` set: each was killed by ``+test=interval``, its first run, so none ran
  the urgent exempt cases.
- The mutants built at Verilator's ``-Os``.
- The script's other failure paths (a verdict that differs, an unmutated copy that fails) were not made to fail
  again. The path of an edit that does not apply was seen on this ``rtl/``: ``bash
  tests/mutants/interval_mutants.sh`` on commit 3e7c325, with the list as release 1.3 left it, named the ten
  edits ("the edit ... does not apply to rtl/...") and ended "interval-mutants: the list does not apply; nothing
  was run".
