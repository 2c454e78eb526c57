Checks seen to fail
===================

Each of the project's own checks was run once on a bad input before it was trusted. The inputs were made
from a placed database of the flow by one edit each and kept under ``build/``.

Memory release
--------------

``scripts/check_memory_release.sh`` on a netlist with one count-bank instance renamed to the withdrawn shape,
and on a missing file:

.. code-block:: text

   check_memory_release: build/flow/bad/with_256x128.v instantiates a 256x128 memory:
   86356:  fakeram_256x128 \u_count_side.g_bank[7].u_bank.u_sram_low.u_ram  (
   check_memory_release: build/flow/bad/missing.v is missing or empty

Both ended with status 1; the netlist of the flow passes with 21 memory instances.

Floorplan and scan
------------------

``scripts/check_floorplan.tcl`` on a placed DEF in which the west macro of one count bank was turned from MY to
R0, so that its pins face away from the bank's channel:

.. code-block:: text

   check_floorplan FAIL: count bank u_count_side.g_bank\[0\].u_bank u_count_side.g_bank\[0\].u_bank.u_sram_high.u_ram R0
   and u_count_side.g_bank\[0\].u_bank.u_sram_low.u_ram R0 do not face each other

Its first runs on good layouts failed too, and three causes were mended in the check, not in the layout:
repair had put buffers, inverter pairs and clock inverters (CKINVDCx16) on the scan paths, which the chain
trace now passes through at the flop's own polarity, and the via stacks of the grid leave short landing
shapes on M3 to M7, which are not straps.

Flow checks
-----------

``flow/checks.tcl`` on a mode file that named a port the design lacks, and on one that set clocks only:

.. code-block:: text

   CHECK FAIL 4_place bad: constraint matches nothing: get_ports no_such_port
   CHECK FAIL 4_place bad: unconstrained: copy_req_dst_page[0]

and 15,736 more endpoints.

On the full RTL it failed the first shift-mode constraints, which left the register file bridge's
``core_in_reset`` unconstrained (``first_flow.rst``).

Floorplan script
----------------

``flow/floorplan.tcl`` stopped on its own overlap test the first time it ran, because the macro placer had
snapped two bank rows onto the M4 track grid 16 nm closer than their halos allow (3.984 um apart, for 4 um).
Rows are now stepped on the track pitch by the script itself, rounding away from the row above. With the bank
channel set to 40 um it stops before placing anything on the core:

.. code-block:: text

   floorplan: cells 12618 um2 after scan, macros 17811 um2, core 293.652 x 195.750 um
   floorplan: west strip of -27.2 um, less than 20.0
