Release 1.5: hand-made mutants of the urgent exempt change on rtl/
==================================================================

Release 1.5 has the urgent exempt change (``CONTROL[2]``) folded into ``rtl/`` and ``tb/`` (commit 0dea86d):
``rtl/`` and ``tb/`` equal release 1.4's patched copy, ``eco/urgent_exempt.patch`` of commit 4122d08 applied
to that commit's ``rtl/`` and ``tb/`` (``diff -r`` of the two is empty, checked again for this record). The 22
mutants of ``tests/cases/exempt_mutants.txt`` therefore apply to ``rtl/`` itself, and ``make exempt-mutants``
runs them there, with no patched copy.

The run
-------

Command: ``make exempt-mutants EXEMPT_MUTANT_JOBS=4`` (``mk/mutants.mk``), which runs
``tests/mutants/interval_mutants.sh`` with ``MUTANT_JOBS=4``, ``MUTANT_LIST=tests/cases/exempt_mutants.txt``,
``MUTANT_DIR=build/mutants/exempt``, ``MUTANT_RTL=rtl``, ``MUTANT_DESIGN=design.json`` and
``MUTANT_FIRST_RUN=+test=exempt``.

Commit: 3ec34d1, with no uncommitted change in ``rtl/``, ``tb/`` or ``design.json`` (the table's first line says
so). ``design.json``'s interval entry is ``+test=full_set+interval+exempt`` (commit 3c8cecd), as release 1.4's
``eco/design.json`` had it, so the runs are the 13 of release 1.4's run: ``+test=exempt`` first, then the twelve
entries of ``design.json``'s bench in their order.

Everything else is the script as release 1.4 ran it: each copy built as sign-off builds the bench (Verilator
5.046, ``--binary --timing``, ``-O0``, the macro models, the design and bench files of ``design.json``), run
with ``+verilator+seed+1`` and ``+period_ns=1.25``, a mutant's runs in turn until one fails, the unmutated copy
through all of them, 300 s per run.

Result: ``exempt-mutants: PASS`` in 597 s (other jobs shared the machine during the run). The unmutated
``rtl/`` passes all 13 runs. 19 mutants are killed and 3 survive all 13 runs; every verdict is the one the list
records. No run reached its time limit.

The table
---------

``build/mutants/exempt/table.txt`` of the run (mutant, verdict, description, then the killing run and its
first error, or "passes all 13 runs"):

.. code-block:: text

    commit 3ec34d1
    unmutated RTL: passes all 13 runs
     1  bit_address_ignored        killed    CONTROL[2] write enable: address ignored (a write to any register sets it)
         +test=exempt: cycle 513: CONTROL after power-on reset: register 0x010 reads 0x00000004, expected 0x00000000 under mask 0xffffffff
     2  bit_apply_ignored          killed    CONTROL[2] write enable: WRITE_APPLY ignored
         +test=exempt: cycle 24311: urgent exempt: CONTROL[2] written 0 in the window at the rate of N = 0, bvalid seen first at cycle 24310: no copy request seen at cycle 24311, the issue of the cycle before the bridge takes the bit (the last request seen at cycle 24309)
     3  bit_strobe_ignored         killed    CONTROL[2] written without s_axi_wstrb[0]
         +test=exempt: cycle 557: CONTROL after a write of 0 without strobe 0: register 0x010 reads 0x00000000, expected 0x00000004 under mask 0xffffffff
     4  bit_from_data_3            killed    CONTROL[2] written from wdata[3]
         +test=exempt: cycle 535: CONTROL after a write of 0x4: register 0x010 reads 0x00000000, expected 0x00000004 under mask 0xffffffff
     5  bit_reset_1                killed    CONTROL[2] reset value 1
         +test=exempt: cycle 513: CONTROL after power-on reset: register 0x010 reads 0x00000004, expected 0x00000000 under mask 0xffffffff
     6  bit_reset_lost             killed    CONTROL[2] not cleared by cfg_rst_n (held in reset)
         +test=exempt: cycle 39455: CONTROL after cfg_rst_n: register 0x010 reads 0x00000004, expected 0x00000000 under mask 0xffffffff
     7  bit_core_reset_clears      killed    CONTROL[2] cleared by core reset too (core_in_reset)
         +test=exempt: cycle 43961: CONTROL after core_rst_n: register 0x010 reads 0x000000f0, expected 0x000000f4 under mask 0xffffffff
     8  readback_bit3              killed    CONTROL[2] read back at bit 3
         +test=exempt: cycle 535: CONTROL after a write of 0x4: register 0x010 reads 0x00000008, expected 0x00000004 under mask 0xffffffff
     9  readback_missing           killed    CONTROL[2] not read back (reads 0, as release 1.3)
         +test=exempt: cycle 535: CONTROL after a write of 0x4: register 0x010 reads 0x00000000, expected 0x00000004 under mask 0xffffffff
    10  core_copy_reset_1          survives  core copy reset value 1
         passes all 13 runs
    11  core_copy_reset_lost       survives  core copy not cleared by core_rst_n (held in core reset)
         passes all 13 runs
    12  core_copy_not_registered   killed    core copy not registered (cfg_urgent_exempt wired through)
         +test=exempt: cycle 24311: urgent exempt: CONTROL[2] written 0 in the window at the rate of N = 0, bvalid seen first at cycle 24310: no copy request seen at cycle 24311, the issue of the cycle before the bridge takes the bit (the last request seen at cycle 24309)
    13  core_copy_twice            killed    core copy registered twice
         +test=exempt: cycle 29366: urgent exempt: CONTROL[2] written 1 with a line held for the interval at N = 15, bvalid seen first at cycle 29364: no copy request seen at cycle 29366, the issue of the first cycle in which the core side holds the bit
    14  tries_ge_3                 killed    tries_spent decoded as tries >= 3
         +test=full_set+interval+exempt: cycle 29091: exempt set full: the breaking write was forwarded in cycle 29091, not after the last copy_done of a copy into its set (cycle 29091)
    15  tries_bit2                 survives  tries_spent decoded as tries[2] alone
         passes all 13 runs
    16  window_urgent_dropped      killed    window without its urgent_held term
         +test=exempt: cycle 5037: exempt active destination: no line issued in the window closer than 2N + 1 to the last transfer
    17  window_tries_dropped       killed    window without its tries_spent term
         +test=exempt: cycle 19033: exempt set full: the breaking write waited 7467 cycles, bound 1245
    18  window_urgent_valid        killed    window from urgent_valid instead of urgent_held
         +test=full_set+interval+exempt: cycle 46324: exempt bit written in the wait: the check of the edge at which CONTROL[2] written 1 acts did not run (bvalid seen first at cycle 46318)
    19  window_always              killed    N taken as 0 in every cycle while the bit is set
         +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
    20  window_and_or_swapped      killed    window's AND with the bit swapped for OR
         +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles
    21  gate_low_bits              killed    window gates N[1:0] alone
         +test=exempt: cycle 4286: exempt active destination: the write waited 3269 cycles from its acceptance, bound 941
    22  gate_inverted              killed    gate inverted (N taken as 0 outside the window)
         +test=exempt: cycle 680: copy request issued 9 cycles after the last copy_req transfer (cycle 670) with N = 15 held on the core side: the issue waits 2N + 1 = 31 cycles

.. list-table:: Summary
   :header-rows: 1

   * - mutants
     - expected (the list)
     - verdict (this run)
     - killing run
   * - 1 to 9 (``sce_regs``: the bit's write enable, data, reset and read-back)
     - killed
     - killed
     - ``+test=exempt``
   * - 10, 11 (``core_copy_reset_1``, ``core_copy_reset_lost``)
     - survives
     - survives
     - none (passes all 13 runs)
   * - 12, 13 (``core_copy_not_registered``, ``core_copy_twice``)
     - killed
     - killed
     - ``+test=exempt`` (the check of the edge at which the bit acts)
   * - 14 (``tries_ge_3``)
     - killed
     - killed
     - ``+test=full_set+interval+exempt``
   * - 15 (``tries_bit2``)
     - survives
     - survives
     - none (passes all 13 runs)
   * - 16, 17, 19 to 22 (the window and the gate)
     - killed
     - killed
     - ``+test=exempt``
   * - 18 (``window_urgent_valid``)
     - killed
     - killed
     - ``+test=full_set+interval+exempt``

Against release 1.4's record
----------------------------

``runs/rtl_1_4_mutants.rst`` records, for ``make exempt-mutants EXEMPT_MUTANT_JOBS=4`` on commit 9eb40c0 (the
patched copy of ``make eco-src``, ``eco/design.json``), PASS in 545 s with 19 killed and 3 survivors
(``core_copy_reset_1``, ``core_copy_reset_lost``, ``tries_bit2``) argued unobservable at every port. This run on
``rtl/`` gives the same verdict for each of the 22 mutants: 19 killed, the same 3 surviving. No verdict differs.

The killing runs agree with what that record states for commit 9eb40c0: ``bit_apply_ignored`` killed by the
check of the bit written 0 in the window (cycle 24311), ``core_copy_not_registered`` (cycle 24311) and
``core_copy_twice`` (cycle 29366) by the check of the bit's edge, ``tries_ge_3`` by
``+test=full_set+interval+exempt`` at cycle 29091, and ``window_urgent_valid`` by
``+test=full_set+interval+exempt`` at cycle 46324 only because the conditions of the written-1 check of the
bit's edge did not hold there ("the check ... did not run"), not by a wrong port value, as in release 1.4.
That record lists the full table only for the earlier run on commit e2653dd; against it, the messages of kills
1 to 7 differ (there the bench compared the bridge's register with the model; the final bench observes the
block at its ports alone, and these mutants now fail on the ``CONTROL`` read-back), and those of
``window_tries_dropped`` (7,467 cycles here, 7,447 there) and ``gate_low_bits`` (3,269 cycles from the
acceptance against the bound 941 here, 3,264 from the hint against 936 there, the final bench measuring from
the acceptance).

Since ``rtl/`` equals the patched copy that release 1.4's record read, its arguments for the three survivors
(``runs/rtl_1_4_mutants.rst``, The survivors) apply unchanged; they were not read again here.

Not run: the gate-level simulation of the exact check of the bit's edge, as in release 1.4.
