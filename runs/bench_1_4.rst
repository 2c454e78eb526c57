Release 1.4: bench of urgent exempt
====================================

The runs of the patched bench of release 1.4 (``CONTROL[2]``, urgent exempt; ``doc/interface.rst``, section
Urgent exempt). The sections up to Not run are those of the bench's first version (commit 668571d), which read
the block's registered signals through hierarchical references; the released bench differs from it as the
last section, The released bench, gives. All of the first runs were made on the patched copy that ``make eco-src`` writes from ``eco/urgent_exempt.patch``
of commit 668571d: release 1.3's ``rtl/`` and ``tb/`` with the committed RTL part of the patch (unchanged) and
its bench part. ``rtl/``, ``tb/``, ``design.json``, ``signoff/`` and ``mk/`` are release 1.3's and were not
edited; the patch applies to a fresh copy of ``rtl/`` and ``tb/`` and gives the copy the runs used, file for
file.

What the bench part adds
------------------------

- The reference model (``tb/sce_tb_model_pkg.sv``) holds ``CONTROL[2]`` as the register file holds it and as the
  core side holds it once a write or a reset has crossed, and the window as the interface defines it: X (the
  core side's copy of the bit) and either H (the registered urgent hint) or T (the free list's try count at 4),
  read from the block's registered signals. It checks each against the ports: X equals ``CONTROL[2]`` once
  crossed, H is high only while a host write to an active copy's destination with a count above one is in the
  block, T only while a page on the free list falls in a copy-table set that may hold four copies.
- The copy interval checker asserts the spacing bound on every issue outside the window (a line issued in a
  window cycle takes N as 0), that a line held for the interval issues in the window's first cycle (or the next
  offer two cycles later), and that N = 0 on the core side gates nothing in any cycle, bit set or clear.
  ``CONTROL`` read-backs include bit 2.
- ``+test=exempt``: directed cases at N = 15, each with the bit set and with it clear: the active-destination
  wait (with six other copies running, so that the window opens and closes with their lines held), the set-full
  wait (four copies in one set, only pages of that set on the free list), the bit written during a wait, copy
  pause during a wait, ``cfg_rst_n`` alone, ``core_rst_n`` alone and both during a wait (a ``CONTROL`` write in
  the first cycle of the AXI4-Lite readies after a cfg reset, a host read offered across a core reset and taken
  in the readies' first cycle, a wait after each core reset with the bit kept), and N = 0. The waits with the
  bit set are held to the interface's bounds with the K measured in the run; those with the bit clear to at
  least 32 cycles per line. It prints ``FIGURE exempt_urgent_wait_cycles``: the active-destination wait at N = 15
  with the bit set, from the first cycle of H to the write's forward transfer.
- The run joins an existing entry: ``+test=full_set+interval+exempt`` (the full-set run, the interval run, then
  the exempt run, each after a power-on reset), so the bench keeps twelve entries.
- ``+exempt_window=waits`` gives the checker a wrong window: the wait itself (the unregistered hint) instead of
  H. It is there to show the check failing on a bad definition.

Builds
------

Verilator 5.046, ``--binary --timing`` with the flags of ``mk/sim.mk`` (``-Wno-fatal -Wno-lint -Wno-style
-Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique``), the macro models, the
design files and the two bench files, run with ``+verilator+seed+1`` and ``+period_ns=1.25``; a run passes as in
``mk/sim.mk``. Verilator's own C++ optimisation (``-Os``) took 17 minutes on the release 1.3 bench and had not
finished after 45 minutes on the patched bench (one file of some 12 MB), so the runs below used a build of the
same Verilator output split into smaller files and compiled at ``-O0`` (``--output-split 20000
--output-split-cfuncs 2000 -MAKEFLAGS OPT_FAST=-O0``, 45 s), as ``runs/rtl_1_3_mutants.rst`` did for the same
reason. The ``-Os`` build of the patched bench was not run to the end here; the sign-off run of the entry is
still to be made.

One ``-Os`` build was completed on the RTL part of the patch with release 1.3's bench: eleven entries passed
and ``+test=full_set+interval`` failed, as it must, on ``CONTROL`` reading 0xF6 after a write of 0xFE (bit 2
now reads back; release 1.3's bench expects 0).

Runs and results
----------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - run
     - result
   * - the twelve entries, with ``+test=full_set+interval`` replaced by ``+test=full_set+interval+exempt``
     - all 12 pass; the longest is ``+test=full_set+interval+exempt``: 84,641 core cycles, 7.3 s of CPU at
       ``-O0`` (the bench's time is 40 s)
   * - release 1.3 figures, bit clear
     - unchanged: host 80, update 99, forward latency 6, copy 49 (workload run), same-line 60 (count run),
       ``copy_lines_interval_3_per_1000_cycles`` 125 (interval run)
   * - ``+test=full_set+interval+exempt``, exempt part
     - FIGURE ``exempt_urgent_wait_cycles`` 739 (bound 936); 11,148 ``copy_req`` transfers, 5,575 window
       cycles, 2,222 issues in the window closer than 2N + 1 to the last transfer, none outside it
   * - ``+test=exempt`` alone
     - pass, 67,958 core cycles; FIGURE ``exempt_urgent_wait_cycles`` 753 (its random draws differ from the
       entry's)
   * - ``+test=exempt +exempt_window=waits`` (bad window definition)
     - fails as it must: 7 errors, the first in cycle 1774: a line issued one cycle after the last transfer
       at N = 15, in the cycle after the retirement that ended the first wait (the write was forwarded in
       cycle 1775); H was still high, so the issue is in the window, but the wait had ended
   * - ``+test=exempt`` on a mutant RTL (``exempt_window = urgent_exempt``: the window without a cause)
     - fails as it must: stopped at 40 errors, the first in cycle 680: a transfer 10 cycles after the last at
       N = 15, with no cause of the window
   * - four-state simulator, ``poppy sim ... --seed 1 +test=xcheck`` (the command of ``make four-state``)
     - pass, 565 core cycles
   * - four-state simulator, ``+test=exempt``
     - pass, 67,929 core cycles, FIGURE ``exempt_urgent_wait_cycles`` 753; the run before commit 668571d
       failed once, on ``host_req_ready`` high in the first cycle of a ``core_rst_n`` that the bench asserted
       exactly on a ``core_clk`` rising edge (offset 50% of a period), where the two simulators order the
       bench's view of the reset and the block differently; the exempt run's resets now avoid that offset

The waits in ``+test=full_set+interval+exempt`` (cycles; K = 9, the longest ``copy_done`` latency seen):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - case at N = 15
     - bit set
     - bit clear
     - bound with the bit set
   * - active destination, 63 lines to issue
     - 739
     - 4,042
     - 936
   * - set full, 59 lines, 4 copies
     - 700
     - 7,508
     - 1,245

With the bit clear the active-destination wait is about 64 cycles a line, not 32: the other copiers' lines held
for the interval are not displaced by the urgent copier, so the lines alternate (``doc/interface.rst``).

Not run
-------

- The ``-Os`` build of the patched bench and the sign-off command's own bench run; ``design.json`` still lists
  ``+test=full_set+interval`` (the entry to carry the run is ``+test=full_set+interval+exempt``).
- Seeds other than the twelve entries' own.

The released bench
------------------

Three later versions of the bench part, each regenerated into ``eco/urgent_exempt.patch`` with its RTL part
unchanged:

- Commit c6f414e: the bench observes the block at its ports alone. Sign-off's ``design`` check had failed the
  first version ("bench/inside", 13 references to ``u_copy_seq``, ``u_cfg_bridge`` and ``u_break``). The
  window is judged as a superset of the interface's from the port traffic and the model, the waits are
  measured from the write's acceptance on the host port (the active-destination bound restated as 941
  cycles, 5 more than from the hint's first cycle), and ``+exempt_window=copying`` gives the wrong
  definition that must fail.
- Commit 51dc698: each run and case task is called from one place (the interval, full-set and exempt runs
  from one dispatch branch, the exempt cases from one loop over a table), so that Verilator builds each once.
  The largest generated function fell from 359,316 lines (26.8 MB of C++; sign-off's build had not compiled
  it after 38 minutes) to 155,057 (release 1.3's bench: 156,745), and sign-off's bench check builds it as
  release 1.3's.
- Commit b4ad766: the edge at which ``CONTROL[2]`` acts is checked at ``copy_req`` in the case "bit written in
  the wait" (written 1 with a line held for the interval at N = 15: ``copy_req_valid`` first seen exactly two
  ``core_clk`` edges after the edge that sees ``s_axi_bvalid``; written 0 in the window: the issue of the
  cycle before the bridge takes the bit still seen), which kills the two mutants that moved that edge
  (``runs/rtl_1_4_mutants.rst``). Largest generated function 155,139 lines.

On the released bench (commit 4122d08), in the clean-clone release build, sign-off's ``bench`` check passed 16
of 16 items (the twelve entries of ``eco/design.json`` and the figures), with ``FIGURE
exempt_urgent_wait_cycles 744`` against the goal of at most 941 and every release 1.3 figure unchanged (host
80, update 99, forward latency 6, copy 49, same-line updates 60, interval 125); ``gatesim``, ``coverage``
and ``mutants`` are in ``runs/release_1_4.rst``. The four-state run of the patched bench (``make
eco-four-state``) passed in the same build.
