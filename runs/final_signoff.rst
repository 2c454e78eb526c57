Sign-off of the release layouts
===============================

Release 1.7
-----------

Release 1.7 is release 1.6's block with four faults at the ports mended, laid out anew, signed off with the
main configuration (``signoff/revelry_sce.toml``) at ``core_clk`` 1.176 ns and ``cfg_clk`` 2.352 ns. Its runs
and figures against release 1.6 are in ``runs/release_1_7.rst``. The record run, from a clean clone of commit
aa5f08d (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8``, 2026-12-27 from
13:37), gave these verdicts, times left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS revelry_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

Figures of that run (its ``report.json``): setup SS +94.2 ps, TT +264.1, FF +345.2; hold SS +21.4, TT +10.8,
FF +4.2; power 66.84 mW; cell area 11,427 um2; IR 2.16% (VSS; VDD 2.07%); coverage 99.15% of lines, 98.67%
of branches; mutants 100% and 75% of the control set; port skew 14.9 ps; bench figures as release 1.6's.

Release 1.6
-----------

Release 1.6 is the 850 MHz speed grade, signed off with the main configuration (``signoff/revelry_sce.toml``)
at ``core_clk`` 1.176 ns and ``cfg_clk`` 2.352 ns. Its runs and figures against release 1.5 are in
``runs/release_1_6.rst``. The record run, from a clean clone of commit f9595b3 (``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8 ROUTE_THREADS=8``, 2026-12-26 from 23:07), gave these
verdicts, times left out:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS revelry_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures it wrote to ``runs/signoff.csv``: setup slack 0.097721 ns, hold slack 0.003636 ns, power
66.5413 mW, cell area 11,332.7 um2, 60,987 synthesized cells, 7 exceptions (26 excepted endpoints), max delays
3.528 ns in all (1.176 + 2.352), wire length 880,414 um.

``signoff run signoff/revelry_sce.toml -j 8 --release`` on that build, from a clone of the record commit
d6de22a (2026-12-27, 00:40 to 01:46): the same verdicts, with ``record`` 23 of 23 items passed, and
**SIGNOFF PASS revelry_sce: 30 passed; not applicable: frozen, antenna, levels, faults**.

Release 1.5
-----------

Release 1.5 is the next all-layer build, signed off with the main configuration (``signoff/revelry_sce.toml``).
Its runs and figures against release 1.4 are in ``runs/release_1_5.rst``. The record run, from a clean clone of
commit 19c990a (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8``, 2026-12-26,
17:36 to 18:42; make ended with status 0), gave these verdicts, times left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS revelry_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The release run, ``signoff run signoff/revelry_sce.toml -j 10 --release`` on that build from a clone of the
record commit 4de2e60 (18:42 to 19:22):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        23 of 23 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed
   SIGNOFF PASS revelry_sce: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.4
-----------

Release 1.4 is urgent exempt (``CONTROL[2]``), a metal-only ECO on the release 1.3 layout, signed off with its
own configuration (``signoff/revelry_sce_eco.toml``). Its record run, its release run and its figures against
release 1.3's are in ``runs/release_1_4.rst``. The record run, from a clean clone of commit 4122d08 (``make
signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8 ROUTE_THREADS=8``, 2026-12-26, 11:51 to 12:51; make
ended with status 0), gave these verdicts, times left out:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  frozen       9 of 9 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        25 of 25 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS revelry_sce_eco: 30 passed; not applicable: antenna, levels, faults, record

The release run, ``signoff run signoff/revelry_sce_eco.toml -j 10 --release`` on that build from a clone of the
record commit ff27249 (12:44 to 13:30), times left out:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  frozen       9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        25 of 25 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed
   SIGNOFF PASS revelry_sce_eco: 31 passed; not applicable: antenna, levels, faults

The sections below are those of releases 1.3, 1.2, 1.1 and 1.0.

Release 1.3
-----------

Release 1.3 is a new all-layer build, signed off with ``signoff/revelry_sce.toml``. Its record run, its release
run and its figures against release 1.2's are in ``runs/release_1_3.rst``.

Release 1.2
-----------

Release 1.2 is the copy interval ECO on the release 1.1 layout, signed off with its own configuration
(``signoff/revelry_sce_eco.toml``). Its record run, its release run and its figures against release 1.1's
are in ``runs/eco_1_2.rst``. The sections below are those of releases 1.1 and 1.0.

Release 1.1
-----------

From a clean checkout of commit caaf88b with an empty ``build/``, ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_CORES=10 THREADS=8`` (2026-12-25, 18:04 to 18:46): the flow from the committed files to the GDS, the
hand-off views, the whole sign-off run with ``--record``, and the project's own checks. Every part passed
and make ended with status 0. The sign-off run's verdicts, times left out:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   PASS xcheck ()
   SIGNOFF PASS revelry_sce: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record run wrote ``runs/signoff.csv`` (commit 36c20c8). Then, in the same checkout brought up to that
commit (records only; the layout and views unchanged), ``signoff run signoff/revelry_sce.toml -j 10
--release`` (18:47 to 19:19):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed
   figures: bench_host_ops_per_100_cycles=80 bench_update_ops_per_100_cycles=99 bench_forward_latency_cycles=6
            bench_copy_lines_per_100_cycles=49 bench_same_line_update_ops_per_100_cycles=60 synth_cells=61076
            die_area_um2=52824 core_area_um2=52824 cell_area_um2=11555 wire_length_um=9.0083e+05 power_mw=62.879
            period_ns=1.25 setup_slack_ns=0.088153 hold_slack_ns=0.009619 timed_endpoints=63840 exceptions=6
            excepted_endpoints=26 max_delays_ns=1.25 die_aspect_ratio=1.5001
   SIGNOFF PASS revelry_sce: 30 passed; not applicable: frozen, antenna, levels, faults

Items of the release run, by mode and corner (report.json of the run):

.. code-block:: text

   setup/func: SS 0.088153 ns, TT 0.29029 ns, FF 0.39099 ns; output_setup/func: SS 0.10308, TT 0.1414, FF 0.16284 ns
   hold/func: SS 0.028615, TT 0.016799, FF 0.009619 ns (s_axi_awaddr[10] to u_regs.write_address[8])
   output_hold/func: SS 0.093107, TT 0.061919, FF 0.043298 ns
   setup/shift: SS 4.934, TT 5.2394, FF 5.4013 ns; output_setup/shift: SS 4.8101, TT 4.849, FF 4.8704 ns
   hold/shift as func
   clocks: slew/func/TT 32.202 ps (at most 60); port skew core_clk 20.9 ps SS (at most 62.5), cfg_clk 2.3 ps
   ir: drop/VDD 1.9866 % (at most 3), 13.9 mV at u_copy_table.g_bank[1].g_macro[0].u_ram.u_ram
       drop/VSS 2.4183 % (at most 3), 16.9 mV at u_break.u_free_list.u_ram.u_ram; 120 feed points a net
   drc: 258 rules ran; none beyond the classes that stock blocks break (103,206 markers in 19 stock rules)
   lvs: 0 shorts, 0 of 76500 nets open, 0 of 837 ports without their label
   routing: 0 violations, 0 opens, 0 shorts, nothing above M7 or M9
   equiv: 14160 of 14160 registers proved equal to the synthesized netlist
   rtl: 14160 of 14160 registers' next states proved equal to the RTL (no point left to random runs)
   coverage: lines 99.128 % (1478 of 1491), branches 98.626 % (646 of 655)
   mutants: 29 of 30 caught (96.7 %, at least 85), control 15 of 20 (75 %, at least 70)
   power: 62.88 mW on the workload, func, TT (memories 48.82 mW); 100 % of 320,816 pins annotated
   record: 21 of 21 figures within their bounds of runs/signoff.csv

The project's own checks in the same ``make signoff`` (its log): ``make route-clock-report`` core_clk
273.2-338.8 ps at SS (skew 65.7 ps), 205.6-258.4 at TT, 167.5-214.9 at FF, cfg_clk 302.5-306.9, 226.0-230.3,
180.8-186.0 ps, all within 350/420 ps and 80 ps; ``make check-views`` LEF PASS (835 pins, 64,946 M8 shapes
covered), models PASS at SS, TT and FF (at most 0.2 ps better than the netlist, 16.5, 11.7 and 8.9 ps
worse); no 256x128 memory in the synthesized or the final netlist; scan flush 16 of 16 chains, the cut-chain
copy failing on its chain alone; the four-state check; ``make check-final`` (outline, utilization 56.0%,
memories, pins, 16 chains, full stacks over every memory) and SLVT 1.5%.

On the release 1.0 layout sign-off's ``rtl`` check left 3 of its compare points to 64 random runs (below);
on the release 1.1 layout, from the same synthesized netlist, it proved every register.

Release 1.0
-----------


``signoff run signoff/revelry_sce.toml -j 8 --record`` on the layout of the flow of commit 34161d3, RTL
frozen at commit 8577caa (run of 2026-12-25, 12:08 to 12:50). Its printed verdicts, times left out; the
log's first lines (lock, rebuilt, frozen, design) were lost when a second run, refused, wrote to the same
log file; the summary line counts them.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 15.021 % (at most 3), 105 mV at u_count_side.g_bank[0].u_bank.u_sram_high.u_ram (49.
           042, 166.8)
           fail drop/VSS: 13.136 % (at most 3), 92 mV at u_count_side.g_bank[1].u_bank.u_sram_low.u_ram (131.2
           02, 166.416)
           note: static, with ideal supplies: VDD at the 96 points of power.sources; VSS at the 96 points of p
           ower.sources
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row revelry_sce:record: remove the row
   figures: bench_host_ops_per_100_cycles=80 bench_update_ops_per_100_cycles=99 bench_forward_latency_cycles=6
            bench_copy_lines_per_100_cycles=49 bench_same_line_update_ops_per_100_cycles=60 synth_cells=61076 
           die_area_um2=52824 core_area_um2=52824 cell_area_um2=11573 wire_length_um=8.9705e+05 power_mw=101.8
           4 period_ns=1.25 setup_slack_ns=0.073074 hold_slack_ns=0.009604 timed_endpoints=63840 exceptions=6 
           excepted_endpoints=26 max_delays_ns=1.25 die_aspect_ratio=1.5001
   SIGNOFF FAIL revelry_sce (not signed off): 28 passed; failed: ir, record; not applicable: frozen, antenna, 
           levels, faults

Items of the passing checks, by mode and corner:

.. code-block:: text

   setup/func/SS 0.090759 ns, output_setup/func/SS 0.073074 ns (cfg_rst_n to s_axi_wready)
   setup/func/TT 0.28128 ns, output_setup/func/TT 0.11722 ns; setup/func/FF 0.37919 ns, output_setup/func/FF 0.14049 ns
   hold/func/SS 0.026583 ns, hold/func/TT 0.014488 ns, hold/func/FF 0.009604 ns
   output_hold/func: SS 0.06028, TT 0.039743, FF 0.029818 ns
   setup/shift: SS 4.981, TT 5.2625, FF 5.4173 ns; output_setup/shift/SS 4.7831 ns; hold/shift as func
   clocks: slew/func/TT 34.086 ps (at most 60); port skew core_clk 15.4 ps SS (at most 62.5), cfg_clk 1.9 ps
   drc: 258 rules ran; none beyond the classes that stock blocks break
   lvs: 0 shorts, 0 of 77155 nets open, 0 of 837 ports without their label
   routing: 0 violations, 0 opens, 0 shorts, nothing above M7 or M9
   coverage: lines 99.128 % (1478 of 1491), branches 98.626 % (646 of 655)
   mutants: 29 of 30 caught (96.7 %, at least 85), control 15 of 20 (75 %, at least 70)
   power: 101.8 mW on the workload, func, TT; 100 % of 322,127 pins annotated

After the run the pending row for ``record`` was removed, and ``ir`` was listed in ``signoff/pending`` with
its figure. The later runs of that day were on trial layouts with an M8 power mesh (``runs/ir_closure.rst``).

Release run
~~~~~~~~~~~

``signoff run signoff/revelry_sce.toml -j 10 --release`` on the layout rebuilt from commit d5e0f16 (the
same hand-off views byte for byte as the layout of commit 34161d3), 14:23 to 15:00:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 15.021 % (at most 3), 105 mV at u_count_side.g_bank[0].u_bank.u_sram_high.u_ram (49.042, 166.8) [open: ...]
           fail drop/VSS: 13.136 % (at most 3), 92 mV at u_count_side.g_bank[1].u_bank.u_sram_low.u_ram (131.202, 166.416) [open: ...]
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL revelry_sce (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, levels, faults

Every other check passed as in the run above, with the same figures.

Both runs' ``rtl`` check passed with the note ``not a full proof: 3 of 45224 compare points rest on 20000
random cycles``: the next states of ``u_break.u_remap_table.ahead[0][1]``, ``ahead[10][1]`` and
``ahead[11][1]`` were neither proved nor disproved, and rest on 64 random runs of 20,000 cycles with no
difference (``points.txt`` in the check's folder, read after the release run). ``equiv`` proved all 14,160
registers of the final netlist equal to the synthesized netlist, so the gap lies between the synthesized
netlist and the RTL. The reason found by reading the RTL and both netlists: at an allocation ``ahead[i]``
loads ``alloc_ahead``, the number of valid, unacknowledged entries of the allocated map (16 one-bit terms)
less one when an acknowledge of that map frees an entry in the same cycle (``rtl/sce_remap_table.sv``).
The synthesis step builds that count as one tree of 14 full-adder cells (FAx1), whose bit 1 is one net that feeds all
16 ``ahead[i][1]`` in the synthesized and the final netlist; Yosys, which reads the RTL for the check,
merges the loop's 16 additions and the subtraction into one ``$macc`` cell and maps it to a carry-save tree
of its own. The proof must match two differently arranged adder trees over the same terms, which is hard
for a SAT solver, and the check's solver stops at 3,000 conflicts a point (its ABC command line,
``abc.log.cmd``). It decided the other 61 of the 64 ``ahead`` bits, including bit 1 of the other 13
entries; why these three entries were left undecided was not found. Two other proofs cover these registers
but do not close the gap for the final netlist: ``make equivalence`` in the ``make ci`` run on commit
8c8617a (the equivalence step guided by the synthesis step's stages, its adder stage among them) proved the placed netlist built
from the same synthesized netlist (sha256 e510efca...) equal to the RTL from a reset, and ``equiv`` proves
the final netlist equal to that synthesized netlist.
