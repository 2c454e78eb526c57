Release 1.2: the copy interval ECO
==================================

The run record of the ECO that made release 1.2 from release 1.1's signed-off layout: what it changed, how it
was signed off, and its figures against release 1.1's. Release 1.1's figures are those of its own release run
(commit caaf88b, ``runs/final_signoff.rst``); release 1.2's are from the clean-checkout build of the release
commit named below unless a row says otherwise.

The change
----------

``CONTROL[7:4]``, the copy interval N, spaces ``copy_req`` transfers at least 2 x (N + 1) ``core_clk`` cycles
apart (``doc/interface.rst`` and ``doc/specification.rst``, Copy interval). The RTL and bench change is
``eco/copy_interval.patch``: 4 ``cfg_clk`` flops in ``sce_regs``, 4 ``core_clk`` flops in ``sce_cfg_bridge``
and, in ``sce_copy_seq``, the 5-bit ``since_transfer`` count, the compare that gates the issue and the hold of
a candidate picked while the interval is shut. The layout change is ``eco/copy_interval.tcl`` on release 1.1's
final routed database (``build/flow/8_eco.odb``):

- 70 hand-written cells, found by query from the registers that the patch names: per bit of N, AOI22 and
  AND2 on copy pause's own write enable and reset term, an inverter, and an AO21 into ``s_axi_rdata[4 + k]``
  behind a 4-cell decode of ``CONTROL``'s read address; per bit in the bridge, an AND2 with the core reset
  term of copy pause's bridge register; the count's incrementer, restart and saturation (5 inverters, AND2 to
  AND5 carries, 4 XOR2, 4 NOR2, 4 OAI21, NOR3 and NAND2 for bit 0, one inverter of the port's valid); the
  compare as a chain of four MAJ cells on ``{N, 1}``, the ``N == 0`` term (AND4) and OR2; the issue enable
  (AND2 into the two issue gates' copy pause pin); the hold (NOR2, and OR2 into the candidate register's own
  toggle term).
- The 13 flops are scan flops on existing ungated clock leaves: the four ``cfg_clk`` flops beside copy pause
  in chain 15; each ``core_clk`` flop beside the nearest flop of a ``core_clk`` chain that no other new flop
  joins, so that those chains stay within one flop of each other (nine go from 935 to 936 flops).
- Placement beside the logic each cell joins, every start cell locked; repair on the change alone (start
  cells' sizes and start nets that join no new cell held), the new ``cfg_clk``-to-``core_clk`` crossings with
  20 ps added to their hold uncertainty: 4 slew buffers and 11 hold buffers; incremental global route,
  detailed route, fillers, and the final DEF, netlist, SPEF and GDS.
- A first trial let repair run free: it padded 31 start endpoints that met hold narrowly in release 1.1 and
  resized 5 of its hold buffers, which the change does not touch; the script now holds them.

Review
------

The plan's own review gave rows E1 to E4 of ``doc/design_review.rst``; a separate reading of the amended
specification and the patch, before the ECO script was written, gave E5 to E12. Two of those changed the
patch: the held candidate (E5: after back-pressure the next gap was 2(N + 1) + 1 with a line waiting), and
the count restarting on ``copy_req_valid`` (E9: no new load on ``copy_req_ready``). A first form of the hold
that also tested the candidate's copier failed sign-off's equivalence on ``u_copy_seq.cand_valid`` (the
layout has no single net for that test); the hold became ``cand_valid & ~interval_open``.

Bench and mutants
-----------------

The interval run (in the patch; after ``full_set`` in one bench entry, since the bench allows twelve):
CONTROL read-back under the strobe rule and after ``cfg_rst_n``; the sustained copy workload at N = 0, 1, 3
and 15; back-pressure; the port held off; pause with N; writes of N in a wait; ``cfg_rst_n`` in an interval;
``core_rst_n`` in a copy; N = 0 written before the drain. A checker judges every ``copy_req``: the issue at
least 2N + 1 cycles after the last transfer and the transfer at least 2 x (N + 1); exactly 2N + 1 while a line
waits (judged from the reference model) and nothing is exempt, for N above 0 after back-pressure too; the
exempt cycles (a CONTROL write crossing, a possible pause, a host write that may exclude the candidate, a core
reset) are listed in the bench. Verilator, patched RTL: 16,937 cycles for ``full_set+interval``, figure
``copy_lines_interval_3_per_1000_cycles`` 125 (seeds 1 to 25 gave 125).

Mutants of the new logic, each made by hand in a scratch copy and run with the interval run and the twelve
runs. Sign-off's own draw placed none of its mutants in the new lines in three trial runs of the bench alone
(its default seed and two others); in the release run it placed one on a changed line,
``sce_copy_seq.sv:404`` (``pick_any`` inverted in the candidate's next state), caught by ``test=registers``.

.. code-block:: text

   gate at 2N instead of 2N + 1                      killed  interval: minimum spacing (N = 3)
   count from the issue                              killed  interval: minimum spacing under back-pressure
   count from the issue, gate at 2N + 2              killed  interval: minimum spacing under back-pressure
   gate at the pick instead of the issue             killed  interval: steady-state spacing (N = 1)
   gate at the pick and the issue                    killed  interval: steady-state spacing (N = 1)
   count wraps instead of saturating                 killed  interval: wait bound after the long pause (N = 15)
   '>' for '>='                                      killed  interval: wait bound, steady state (N = 1)
   restart at 0 / at 2                               killed  interval: wait bound / minimum spacing
   saturate at 30                                    killed  interval: wait bound (N = 15)
   count bit 4 stuck 0 / bit 0 stuck 1 in compare    killed  interval: wait bound / minimum spacing
   N == 0 term inverted                              killed  interval: minimum spacing
   issue enable removed / inverted                   killed  interval: minimum spacing / phase minimum
   field from data[6:3]; field bit 5 stuck 0         killed  interval: CONTROL read-back
   strobe, address or WRITE_APPLY ignored            killed  interval: read-back after wstrb 0xE, ERROR and
                                                             unmapped writes; minimum spacing
   field reset value 1; field reset lost             killed  interval: read-back after power-on; cfg_rst_n case
   read-back as 1.1, shifted, or bit 2 set           killed  interval: CONTROL read-back
   bridge held at 0; bridge bit 0 stuck 0 / 3 stuck 1 killed interval: minimum spacing; wait bound at N = 0
   hold removed (interval_hold = 0)                  killed  interval: steady-state spacing (N = 3)
   count reset value 0 instead of 31                 survives: no copy issues within the 256-cycle sweep after
                                                             a core reset, by when the count has saturated
   bridge reset value 1; bridge held in core reset   survive: the bridge reloads from CONTROL in the sweep
   N == 0 term removed                               survives: the count is never 0 in operation


The first 28 were run on the patch before the review's two changes (with the count restarting on the
transfer); the hold mutant on the final patch. The four survivors are argued unobservable at the ports, so no
test can catch them; the ``N == 0`` term is kept so that N = 0 equals release 1.1 in every state, a scan load's
included.

Sign-off
--------

From a clean checkout of commit 5dd55aa (the release commit) with an empty ``build/``, ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_CORES=10 THREADS=8`` (2026-12-26, 00:11 to 01:05): release 1.1's flow from the
committed files to its final GDS (its final DEF byte for byte the one of the working build), the patched
copy and its synthesis, the ECO stage (its final DEF byte for byte the working build's, so that the committed
views of ``views/1.2/`` equal the fresh ones), the ECO's timing reports and views, the whole sign-off run of
``signoff/revelry_sce_eco.toml`` with ``--record``, and the project's own checks on the ECO'd layout. Every part
passed and make ended with status 0. The sign-off run's verdicts, times left out:

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  rtl          6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        22 of 22 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS revelry_sce_eco: 30 passed; not applicable: antenna, levels, faults, record
   PASS xcheck ()

The project's own checks in the same run (``make eco-checks``): clock insertion and skew at SS, TT and FF
within limits (above); ``check_lef`` and ``check_liberty`` pass at SS, TT and FF (models at most 0.2 ps
optimistic, 16.5 / 11.7 / 8.9 ps pessimistic); no 256x128 memory in the patched synthesis or the ECO netlist;
the scan flush passes all 16 chains of the ECO netlist on both shift clocks, and its copy with chain 5 cut
fails on chain 5 alone; the four-state run on the patched RTL and bench passes; ``check_floorplan`` finds no
failure (14,165 scan flops, chains 935 936 936 936 936 936 936 936 936 936 935 935 935 935 935 131), and the
SLVT share is 1.5%.

The record run wrote the ECO configuration's rows of ``runs/signoff.csv`` (commit 55d9628). Then, in the same
checkout brought up to that commit (records only; layout and views unchanged), ``signoff run
signoff/revelry_sce_eco.toml -j 10 --release --out build/signoff/release``
(01:06 to 01:49):

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  macros       15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        22 of 22 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed
   SIGNOFF PASS revelry_sce_eco: 31 passed; not applicable: antenna, levels, faults

The release bars hold: nothing is open in the ECO configuration (``signoff/pending`` holds only the project's
own global-route row, whose key is no sign-off check's), and ``record`` finds all 22 figures within 2% of the
committed record. Release 1.2 is signed off.


Before and after
----------------

Release 1.1 from its release run (commit caaf88b); release 1.2 from the release run of the ECO configuration
on the clean-checkout build of the release commit. Slack in ps, worst of each kind.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - release 1.1
     - release 1.2
   * - cells, synthesized
     - 61,076 (release 1.1's RTL)
     - 61,028 (the patched RTL; sign-off's ``files.synth``)
   * - cells, final layout (placed, taps and fillers aside)
     - 73,897
     - 73,982: 85 added (70 hand-written: 13 flops, 57 gates; 4 slew and 11 hold buffers), 0 removed, 0
       resized, 0 moved
   * - nets rerouted (sign-off's ``frozen``)
     - -
     - 159 (137 that the script freed of their wires, and those the router touched beside them)
   * - hold buffers (``make hold-report``, ``make eco-hold-report``)
     - 4,772 of 73,918 cells
     - 4,783 of 74,003 (11 on the change)
   * - setup, func, SS / TT / FF
     - +88.2 / +290.3 / +391.0
     - +88.2 / +289.9 / +390.9
   * - setup, func outputs, SS / TT / FF
     - +103.1 / - / -
     - +103.1 / +141.4 / +162.8
   * - hold, func, SS / TT / FF
     - +28.6 / +16.8 / +9.6
     - +28.7 / +16.8 / +9.6
   * - setup, shift (outputs), SS / TT / FF
     - +4810.1 / +4849.0 / +4870.4
     - +4810.1 / +4849.0 / +4870.4
   * - hold, shift, SS / FF
     - +28.6 / +9.6
     - +28.7 / +9.6
   * - clock insertion core_clk, SS / TT / FF (``route-clock-report``)
     - 273.2-338.8 / 205.6-258.4 / 167.5-214.9
     - 273.2-338.8 / 205.6-258.4 / 167.5-214.9
   * - clock skew core_clk / cfg_clk, SS
     - 65.7 / 4.4
     - 65.7 / 4.4 (TT 52.8 / 4.3, FF 47.5 / 5.3)
   * - clock insertion cfg_clk, SS / TT / FF
     - 302.5-306.9 / 226.0-230.3 / 180.8-186.0
     - 302.8-307.2 / 226.2-230.5 / 181.0-186.2
   * - clock-pin slew, TT
     - 32.2
     - 32.2
   * - crossings, cfg_clk to core_clk hold at FF (views)
     - 42.1
     - 42.0
   * - crossings, core_clk to cfg_clk hold at FF (views)
     - 23.3
     - 22.7
   * - static IR drop VDD / VSS
     - 1.99% (13.9 mV) / 2.42% (16.9 mV)
     - 1.99% (13.9 mV) / 2.42% (16.9 mV)
   * - power, TT, workload
     - 62.88 mW
     - 62.92 mW
   * - utilization
     - 56.0%
     - 56.0%
   * - scan chains (``check_floorplan``)
     - 15 x 935 and 127 (chain 15)
     - 6 x 935, 9 x 936 and 131 (chain 15)


The worst path through the change
---------------------------------

``make eco-path-report`` on the release build: one session a mode and corner, on the ECO'd extraction, through
the 57 hand-written gates. Worst setup, func at SS: +404.4 ps, from the count through the compare and the
issue enable into a copier's ``next_line`` (shift: +5323.4 ps). Worst hold, func and shift at FF: +33.2 ps,
``u_cfg_bridge.core_error_page[7]`` through the read-back's AO21 to ``u_regs.s_axi_rdata[7]``. The setup path,
clock tree lines left out:

.. code-block:: text

   Startpoint: u_copy_seq.since_transfer[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_copy_seq.next_line[4][4]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
     2.7  319.2 ^ u_copy_seq.since_transfer[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   104.7  423.9 v u_copy_seq.since_transfer[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    74.4  498.3 ^ u_copy_seq.eco_since_0/Y (INVx1_ASAP7_75t_L)
    49.7  548.0 ^ u_copy_seq.eco_interval_ge_1/Y (MAJx2_ASAP7_75t_L)
    39.1  587.1 ^ u_copy_seq.eco_interval_ge_2/Y (MAJx2_ASAP7_75t_L)
    47.1  634.3 ^ u_copy_seq.eco_interval_ge_3/Y (MAJx2_ASAP7_75t_L)
    41.8  676.0 ^ u_copy_seq.eco_interval_ge_4/Y (MAJx2_ASAP7_75t_L)
    39.3  715.3 ^ u_copy_seq.eco_interval_open/Y (OR2x2_ASAP7_75t_L)
    48.4  763.7 ^ u_copy_seq.eco_issue_enable_0/Y (AND2x2_ASAP7_75t_L)
    72.5  836.2 ^ _101012_/Y (AND5x1_ASAP7_75t_L)
    58.2  894.4 ^ _105131_/Y (AND3x2_ASAP7_75t_SL)
    51.2  945.5 ^ _105139_/Y (AND2x2_ASAP7_75t_L)
    37.9  983.5 v _105140_/Y (INVx1_ASAP7_75t_L)
    60.8 1044.2 v _108255_/Y (AO33x2_ASAP7_75t_L)
    36.5 1080.8 v _108263_/Y (AO32x1_ASAP7_75t_L)
     0.0 1080.8 v u_copy_seq.next_line[4][4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
          1485.2   data required time
         -1080.8   data arrival time
           404.4   slack (MET)

The picture ``runs/eco_cells_1_2.png`` (``make eco-picture``) shows the 85 added cells, each drawn as a 2.5 um
square: register file and bridge magenta at the south edge beside the AXI4-Lite port, copy sequencer purple
along the south and one cell beside the copy port (east), repair buffers yellow. Their places are listed
by ``make eco`` in ``build/eco/reports/8_eco_cells.txt``.
