Release 1.3: hand-made mutants of the copy interval
===================================================

Release 1.2 ran 33 hand-made mutants of the copy interval logic (``runs/eco_1_2.rst``, Bench and mutants), 28
of them on the patch before its two review changes: the held candidate (design review, E5) and the count
restarting on ``copy_req_valid`` instead of on the transfer (E9). Release 1.3 carries that logic in ``rtl/``
(commit 6e2df1e), so the same 33 mutants were made again on it: ``CONTROL[7:4]`` in ``sce_regs``,
``copy_interval`` in ``sce_cfg_bridge``, and ``since_transfer``, ``interval_open``, ``interval_hold``,
``cand_valid`` and ``issue_ok`` in ``sce_copy_seq``.

The run
-------

``make interval-mutants`` (``mk/mutants.mk``, ``tests/mutants/interval_mutants.sh``, list
``tests/cases/interval_mutants.txt``) on commit 73f7f7d, whose ``rtl/``, ``tb/`` and ``design.json`` are those
of commit 6e2df1e; it took 622 s, four copies at a time (the same script, run before it was committed on
commit 6e2df1e, gave the same table in 591 s). Each mutant is one or more sed edits of a scratch copy
of ``rtl/`` under ``build/mutants/interval``; the script stops before any build when an edit leaves its file
unchanged. Each copy, and an unmutated copy, is built as sign-off builds the bench (Verilator 5.046,
``--binary --timing`` with the flags of ``mk/sim.mk``, the macro models, the design and bench files of
``design.json``) and run with ``+verilator+seed+1`` and ``+period_ns=1.25``: first ``+test=interval``, then the
twelve entries of ``design.json``'s bench in their order, until a run fails. A run passes as in ``mk/sim.mk``
(last line ``BENCH PASS``, no ``BENCH FAIL``, ``%Error`` or ``%Fatal``); a crash or a run past 300 s fails it.

The model is compiled at ``-O0``. Verilator's own ``-Os`` spent 825 s compiling this bench (one 11.4 MB C++
file), ``-O0`` 40 s; on commit 6e2df1e the two builds printed the same lines, the simulator's own report aside,
in all 14 runs tried: the twelve entries, ``+test=interval`` and ``+test=full_set+interval``
(``MUTANT_CXX_OPT=-Os`` builds as Verilator does).

The unmutated RTL passes all 13 runs. Its ``+test=interval`` run: 9,919 core cycles, 1,342 ``copy_req``
transfers, 1,153 issues judged in steady state, 126 against the bound, 61 exempt, and FIGURE
``copy_lines_interval_3_per_1000_cycles`` 125; ``+test=full_set+interval`` passes as well.

The table
---------

The killing check is the first ``BENCH ERROR`` of the first run that failed, always ``+test=interval`` here.

.. code-block:: text

    1  gate at 2N instead of 2N + 1                  killed    minimum spacing, N = 1 (an issue 2 cycles after)
    2  count from the issue (restart at 0 on the     killed    minimum spacing, back-pressure, N = 3 (after 6)
       issue instead of at 1 on copy_req_valid)
    3  count from the issue (restart at 1), gate     killed    minimum spacing, back-pressure, N = 3 (after 6)
       at 2N + 2
    4  gate at the pick instead of the issue         killed    steady-state spacing, N = 1
    5  gate at the pick and the issue                killed    steady-state spacing, N = 1
    6  count wraps instead of saturating             killed    wait bound after the long pause, N = 15
    7  '>' for '>='                                  killed    steady-state spacing, N = 1
    8  restart at 0                                  killed    steady-state spacing, N = 1
    9  restart at 2                                  killed    minimum spacing, N = 1
   10  saturate at 30                                killed    wait bound, N = 15
   11  count bit 4 stuck 0 in the compare            killed    wait bound, N = 15
   12  count bit 0 stuck 1 in the compare            killed    minimum spacing, N = 1
   13  N == 0 term inverted                          killed    minimum spacing, N = 1
   14  issue enable removed                          killed    steady-state spacing, N = 1
   15  issue enable inverted                         killed    phase minimum at N = 0: no line issues
   16  field from data[6:3]                          killed    CONTROL read-back after a write of 0xF0
   17  field bit 5 (CONTROL[5]) stuck 0              killed    CONTROL read-back after a write of 0xF0
   18  write strobe ignored                          killed    CONTROL read-back after a write with wstrb 0xE
   19  write address ignored                         killed    CONTROL read-back after writes to ERROR and an
                                                               unmapped address
   20  WRITE_APPLY ignored                           killed    wait bound, N = 3; then minimum spacing, N = 3
   21  field reset value 1                           killed    CONTROL read-back after power-on
   22  field reset lost                              killed    wait bound after cfg_rst_n, N = 0
   23  read-back as release 1.1                      killed    CONTROL read-back after a write of 0xF0
   24  read-back shifted up one bit                  killed    CONTROL read-back after a write of 0xF0
   25  read-back bit 2 set                           killed    CONTROL read-back after power-on
   26  bridge held at 0                              killed    minimum spacing, N = 1
   27  bridge bit 0 stuck 0                          killed    minimum spacing, N = 1
   28  bridge bit 3 stuck 1                          killed    wait bound, N = 0
   29  hold removed (interval_hold = 0)              killed    steady-state spacing, N = 3 (after back-pressure)
   30  count reset value 0 instead of 31             survives  passes all 13 runs
   31  bridge reset value 1                          survives  passes all 13 runs
   32  bridge held in core reset (its reset lost)    survives  passes all 13 runs
   33  N == 0 term removed                           survives  passes all 13 runs

``build/mutants/interval/table.txt`` gives each line's message in full and ``NAME/mutant.diff`` each edit.

Against release 1.2's table
---------------------------

The same verdicts: the 29 mutants killed in release 1.2 are killed, and its four survivors survive. The
killing check moved for four of them, as the held candidate and the restart on ``copy_req_valid`` lead one to
expect:

- issue enable removed: release 1.2, minimum spacing; now steady-state spacing. The hold keeps a candidate
  valid while the interval is shut even after it has issued; its copier then has a line outstanding, so it
  cannot issue again and is dropped when the interval opens, and the first error is a late line, not an early
  one.
- issue enable inverted: phase minimum, as in release 1.2 (at N = 0 the gate is never open).
- strobe, address and ``WRITE_APPLY`` ignored, one check each: read-back after the write with ``wstrb`` 0xE,
  read-back after the writes to ``ERROR`` and an unmapped address, and the spacing checks at N = 3
  (with ``WRITE_APPLY`` ignored every read-back passes; the cause of the changed spacing was not traced).
- bridge bit 3 stuck 1: the wait bound at N = 0 (N reads 8), as in release 1.2; bridge held at 0 and bit 0 stuck
  0, minimum spacing at N = 1.

Count from the issue (2 and 3) is caught first under back-pressure, as in release 1.2: without back-pressure
the transfer follows its issue by one cycle and the count from the issue equals the count from the transfer.

The twelve runs of design.json alone
------------------------------------

Each killed mutant's binary was also run with the twelve entries of ``design.json`` only, all of them (by
hand, not part of the script). They catch 3 of the 29: issue enable inverted (all twelve runs: at N = 0 no
line issues), bridge bit 3 stuck 1 (``+test=workload`` and ``+test=reset_window+cancel_deadlock``) and write
address ignored (``+test=workload``). The other 26 are caught by the interval run alone; the
``+test=registers`` run reads ``CONTROL`` under the mask 0x3 of release 1.1's bits. The ``design.json`` of
commit 6e2df1e names ``+test=full_set``, not ``+test=full_set+interval``, so sign-off's bench and mutant check
do not run the interval run until that entry is changed.

The survivors, on the final RTL
-------------------------------

Each argument of release 1.2 was read again against the RTL of commit 6e2df1e. None of the four can change a
port of the RTL, so no test was written for them and the bench is unchanged.

- Count reset value 0 instead of 31. In reset the sequencer's ``cand_valid`` is 0 and its copiers are free. After
  the release the count gains one at every edge without ``copy_req_valid``, up to 31, so it is 31 from the 31st
  edge on whatever its reset value. Before then nothing can issue: a line issues only from a copier in its copy
  state, which needs a pending entry, which only a break's install sets (``sce_break``, ``pending_set_valid``),
  which needs a host write, and the host and update ports stay closed until the clearing sweeps end, 260 to 264
  edges after the release (the bench asserts this after every core reset). The count reaches nothing but
  ``interval_open``, which reaches ``issue_ok`` and ``interval_hold``, both ANDed with ``cand_valid``. The
  restart on ``copy_req_valid`` changes nothing here: ``copy_req_valid`` is the port register's valid, reset
  with the core.
- Bridge reset value 1, and bridge held in core reset (its reset lost). In reset the bridge's ``copy_interval``
  reaches only the sequencer, which is in reset too. At the first edge after the release it takes
  ``cfg_copy_interval``, so the mutants differ from the RTL in one cycle, the first after the release, when the
  count is 31 and 31 >= 2N + 1 for every N from 0 to 15: the gate is open whatever the register holds, and no
  candidate is valid.
- ``N == 0`` term removed. At N = 0 the compare is ``since_transfer >= 1``. After any clock edge the count is
  between 1 and 31 (31 in reset, 1 after ``copy_req_valid``, otherwise one more up to 31), whatever the state
  before it, so the compare is true wherever the term is. Only a count of 0 tells them apart, and only a scan load
  can put 0 there, in the layout's scan flops; in the RTL ``scan_in`` reaches no flop (``scan_out`` is 0). The
  specification keeps the term so that N = 0 is release 1.1 in every state, a scan load's included.

The four-state run (``poppy sim``, ``+test=xcheck``, seed 1, as ``make four-state`` runs it) passes on each of
the four survivors' copies, as on the unmutated copy: no control output is unknown after reset.

Checks of the script seen to fail
---------------------------------

Each on a bad input, in ``build/`` and not committed:

- an edit that matches nothing (a list with ``s/since_transfer >= {copy_interval, 1.b0}/x/``): "the edit ...
  does not apply to rtl/sce_copy_seq.sv", nothing built, exit status 2;
- a verdict that differs from the list's (``N == 0`` term removed listed as killed): the table marks it "the
  list expects: killed" and the run ends ``interval-mutants: FAIL``, exit status 1;
- an unmutated copy that fails (``MUTANT_RTL`` set to the copy of mutant 1, gate at 2N): "the unmutated RTL
  fails: +test=interval FAIL", ``interval-mutants: FAIL``.

Not run: sign-off's ``bench`` and ``coverage`` items (the bench is unchanged), and the mutants built at
Verilator's ``-Os`` (only the unmutated bench was compared at both).
