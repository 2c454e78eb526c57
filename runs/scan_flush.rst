Scan flush
==========

``make scan-flush`` shifts every scan chain of the final netlist, ``$(FLOW_DIR)/final/$(TOP).v``, in
Verilator, with test_mode and scan_en tied high. ``tests/scan/scan_chains.py`` first traces each chain from
``scan_out[N]`` back through buffers, inverters and scan flops (QN to SI) to the port that feeds it, and each
flop's clock pin back through the clock tree and clock gates to a port. This gives each chain's clock,
length and inversion parity (one inversion for each flop, plus the inverters on the path). The trace fails
if a chain starts anywhere but its own ``scan_in``, if a flop is on two chains or on none, or if a chain is
not on one shift clock. The bench ``tests/scan/scan_flush_tb.sv`` then runs core_clk with cfg_clk stopped,
and cfg_clk with core_clk stopped. Each chain on the running clock takes four patterns of its own length,
each shifted out while the next goes in:

- alternating, with a phase that depends on the chain number;
- a one every N+3 bits, for chain N;
- a zero every N+3 bits;
- a 16-bit LFSR seeded from the chain number.

Every bit that comes out is checked against what went in one chain length earlier, at the chain's parity.
The chains of the stopped clock must not change at their outputs meanwhile. The cells come from the kit's
Liberty (LVT and SLVT, typical corner) by way of Yosys's ``read_liberty``. Every clock gate is given the
project's ``models/ICGx2_ASAP7_75t_L.sv`` under its own name, taps, fillers and decaps get empty modules,
and the memories come from ``models/``. ``make scan-flush-broken`` cuts chain 5 in a copy of the same
netlist: the scan input of its middle flop is tied to scan_en. The target passes only if the flush then
fails on chain 5 and passes the other 15.

Run at commit 484ff1b
---------------------

The run used ``make -j 2 -O FLOW_DIR=/var/cache/revelry/flow scan-flush scan-flush-broken``, with 2 threads
each, on the main build's final netlist (written 2026-12-25 09:31:24, sha256 88a484248819da84...). Both
targets passed, in 1 min 55 s together. Each bench took about 110 s to build and under a second to run.

.. code-block:: text

   scan trace: 14151 of 14151 scan flops on the 16 chains
   scan chain  0  clock core_clk  length  935  bits checked  3740  PASS  (inverting, 0 errors, 0 moves while idle)
   ...        (chains 1 to 14 the same: core_clk, 935 flops, inverting, 3740 bits, PASS)
   scan chain 15  clock cfg_clk   length  126  bits checked   504  PASS  (non-inverting, 0 errors, 0 moves while idle)
   SCAN FLUSH PASS: 16 chains

The trace found inverters on every core_clk chain, in pairs (2 to 304 on a chain, from repair and hold
buffering), so each chain's parity is that of its flop count. The lengths agree with the stitch step's own
lines (``scan stitch: chain N has 935 flops``, chain 15 126).

On the cut copy (flop 467 of 935 on chain 5), the trace reported chain 5 as starting at scan_en with 468 flops,
and 467 flops on no chain. The flush failed chain 5 alone:

.. code-block:: text

   scan chain  5  clock core_clk  length  468  bits checked  1872  FAIL  (non-inverting, 939 errors, 0 moves while idle; first at pattern 0 bit 1: 1, expected 0)
   SCAN FLUSH FAIL: 1 of 16 chains
   scan-flush-broken PASS: the flush fails on the cut chain 5 alone

A second copy, edited by hand for this record and not a make target, had the SE pin of one flop on chain 7
tied low, and the scan inputs of the first flops of chains 2 and 3 swapped. ``tests/scan/scan_flush.sh`` on
it failed chains 2, 3 and 7 and passed the other 13. The trace caught only the crossed chains 2 and 3.
The scan enable fault on chain 7 was found by the simulation alone: 1790 errors out of 3740 bits.
