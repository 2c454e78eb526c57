First whole sign-off run
========================

The whole ``signoff run signoff/revelry_sce.toml -j 8`` ran on the layout that ``make gds`` built at commit
876c580 (RTL of commit 2658b59, flow with the ECO at 5 ps). It took 31 minutes. The verdict:

.. code-block:: text

   SIGNOFF FAIL revelry_sce (not signed off): 23 passed; failed: mutants, gatesim, structure, crossings, drc,
   record; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, electrical rules, clocks, routing, grid, LVS, power and IR drop pass. The main figures:

====================  =================================  =====================
Item                  Figure                             Limit
====================  =================================  =====================
setup, func           +69.8 ps SS, +144.1 TT, +165.8 FF  0
hold, func            +21.4 ps SS, +15.0 TT, +8.7 FF     0
setup, shift          +4779.9 ps SS                      0
clock skew            53.4 ps                            80 ps (specification)
port skew             24.7 ps                            30 ps
clock-pin slew        25.8 ps                            60 ps
router violations     0                                  0
IR drop               0.89% (6.2 mV)                     3%
power (workload, TT)  102.3 mW, 87.7 of it in macros     none
placed cells          83,195 (synthesis 60,803)          100,000 ceiling
utilization           57.5%                              none
====================  =================================  =====================

Failures and what followed
--------------------------

- **structure**: 16 constant outputs (``meta_req_wdata[127:112]``, zero by the metadata word's format) and 27
  unread inputs (``meta_rsp_rdata[127:112]``, the register file's address bits 1:0, data bits 31:28 and
  strobes 3:1). They are listed under ``[[allow]]`` with their reasons (commit 214cc53).
- **crossings**, reset scheme: ``cfg_rst_n to u_regs.read_address[0]: stage 1 of 2 ... must feed one
  flip-flop of its own clock and nothing else`` and 264 more. The asynchronous reset gate also qualified
  the AXI valid inputs, so it reached D inputs of the register file untimed. Since commit 2a98a9f it gates
  only the ready outputs.
- **gatesim**: ``test=registers`` fails on both netlists from every start: ``page 0x004c008 count 2113:
  sharing gives -1 less``, that is, a decrement at count 0 was not refused as an underflow in the netlist.
  The RTL passed the same run only from a zero start: the bench read its metadata store through a
  conditional, which in Verilator adds a missing key with a start-state value, so a never-written count
  line read as random data. Reads are guarded by ``exists()`` since commit 982e841, and gatesim then
  passed (20 of 22 items, the other two being the stale pending rows, now removed).
- **drc**: two rules that stock blocks do not break, ``M7.W.2`` (3,655 markers, 'Max. horizontal width of
  M7: 640 nm', first at 180.20, 9.99 um) and ``M5.W.3`` (41 markers, even multiple of the minimum width,
  first at 77.09, 138.21 um). The cause is under study.
- **mutants**: 24 of 30 general mutants caught (bar 26), 15 of 20 in control logic (bar 14, met).
- **record**: no ``runs/signoff.csv`` yet; it is written by a whole run with ``--record``.

Project's own checks on the same layout
---------------------------------------

``make route-clock-report`` on the routed database's extracted parasitics:

.. code-block:: text

   slow  core_clk   14050 pins  insertion  298.7 to  364.0 ps, mean  328.9 (limit 350)  skew  65.3 ps (limit 80)  OVER
   slow  cfg_clk      130 pins  insertion  298.2 to  318.6 ps, mean  306.8 (limit 420)  skew  20.4 ps (limit 80)  ok
   fast  core_clk   14050 pins  insertion  179.2 to  223.9 ps, mean  201.6 (limit 350)  skew  44.8 ps (limit 80)  ok
   fast  cfg_clk      130 pins  insertion  173.6 to  186.1 ps, mean  178.8 (limit 420)  skew  12.5 ps (limit 80)  ok

core_clk's latest sink is 14 ps over the specification's 350 ps at SS; the clock gates each add a level
(``runs/clock_gates.rst``). SLVT cells are 1.6% of the final netlist (limit 25%), and no netlist holds a
256x128 memory (``scripts/check_memory_release.sh``).
