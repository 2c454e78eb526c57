Spare cells
===========

The specification's section Spare cells describes the groups, their places, names, ties and checks. This
record gives the figures of the release 1.3 layout: the flow of commit 855dbd5 (``make gds`` at 8 threads),
whose stages the clean-checkout ``make signoff`` of that commit rebuilds (``runs/release_1_3.rst``).

Placement
---------

``flow/spares.tcl`` placed 68 groups (log of the place stage):

.. code-block:: text

   spares: 78 columns of rail stacks kept clear
   spares: copy-table channel x 228.252-248.252 y 29.568-127.200, 3 groups on its centre line x 238.252
   spares: 55 groups on the 28.0 um grid, 15 grid points in or beside macros
   spares: 1 groups beside u_regs (131 scan flops, 131 of them on cfg_clk)
   spares: 1 groups beside u_cfg_bridge (313 scan flops, 313 of them on core_clk)
   spares: 2 groups beside u_copy_seq (1983 scan flops, 1983 of them on core_clk)
   spares: 2 groups beside u_break (1731 scan flops, 1731 of them on core_clk)
   spares: 1 groups beside u_intake (304 scan flops, 304 of them on core_clk)
   spares: 1 groups beside u_count_side.u_intake (1426 scan flops, 1426 of them on core_clk)
   spares: 2 groups added for reach; every row site within 19.6 um of a group's centre
   spares: 68 groups (unit 8 grid 55 channel 3 reach 2), 1088 gates and ties, 136 flops, 2.70 x 1.08 um each

The 1,224 spare cells are 1.7% of the 73,281 cells of the clock-tree stage. The bridge's registers are all
on ``core_clk``, so only the group beside the register file has its flops on ``cfg_clk``. The chains after
stitching have 944 or 945 flops (``core_clk``, chains 0 to 14) and 133 (``cfg_clk``, chain 15), against
935/936 and 131 in release 1.1. ``doc/spare_table.csv`` was written by ``make spare-table`` from the placed
DEF of this flow.

The first layout with spares (commit f7810e7, before the grid of release 1.3) had 72 groups of two rows of
4.21 um; a reading of the scripts before the first sign-off run on a routed layout and the global-route attempts changed the group's
shape, its keep-outs and the channel's rule (design review R2 to R4, R7; ``runs/routing_closure.rst``).

Reach
-----

``make spare-report`` on the clock-tree DEF gives the straight-line distance from each cell's centre to the
centre of its nearest group, by unit:

.. code-block:: text

   spare report: build/flow/5_cts.def, 68 groups (cfg_clk 1 core_clk 67), 73281 cells
   spare report: (no unit)                    5276 cells, farthest  20.2 um from group 35
   spare report: u_break                      8873 cells, farthest  18.7 um from group 12
   spare report: u_cfg_bridge                 1586 cells, farthest  18.8 um from group 4
   spare report: u_cfg_reset                    23 cells, farthest  15.3 um from group 1
   spare report: u_copy_seq                  12282 cells, farthest  19.6 um from group 9
   spare report: u_copy_table                 2762 cells, farthest  18.9 um from group 9
   spare report: u_core_reset                   11 cells, farthest  18.8 um from group 3
   spare report: u_count_side                  217 cells, farthest  16.9 um from group 3
   spare report: u_count_side.g_bank[0]       2946 cells, farthest  17.3 um from group 16
   spare report: u_count_side.g_bank[1]       3094 cells, farthest  19.5 um from group 35
   spare report: u_count_side.g_bank[2]       3213 cells, farthest  19.6 um from group 23
   spare report: u_count_side.g_bank[3]       3039 cells, farthest  17.9 um from group 3
   spare report: u_count_side.g_bank[4]       2901 cells, farthest  19.4 um from group 35
   spare report: u_count_side.g_bank[5]       2950 cells, farthest  18.9 um from group 23
   spare report: u_count_side.g_bank[6]       3041 cells, farthest  18.4 um from group 22
   spare report: u_count_side.g_bank[7]       2979 cells, farthest  19.3 um from group 29
   spare report: u_count_side.u_intake        6869 cells, farthest  19.6 um from group 4
   spare report: u_count_side.u_meta_arb      5128 cells, farthest  19.9 um from group 35
   spare report: u_count_side.u_upd_rsp       1019 cells, farthest  18.6 um from group 48
   spare report: u_count_side.u_zero_merge     531 cells, farthest  17.2 um from group 28
   spare report: u_fwd                         928 cells, farthest  18.7 um from group 35
   spare report: u_intake                     2847 cells, farthest  19.4 um from group 3
   spare report: u_regs                        766 cells, farthest  18.0 um from group 4
   spare report: worst 20.2 um, _095718_ from group 35

The copy table's cells (``u_copy_table``, the channel logic among them) are within 18.9 um of a group. The
worst, 20.2 um, is a cell of no unit (a buffer of the repair) beside count bank 1's memories; the placement's
own figure of 19.6 um is measured at row sites 2 um apart.

``runs/layout_spares.png`` (``make spare-report``) shows each group as a 4 um square, yellow on ``core_clk``
and magenta on ``cfg_clk``, over the memories (light grey) and the other cells (dark grey).

Checks
------

``make check-spares`` (in ``make signoff``'s own checks) holds the final DEF and the final database to the
table: every cell present with its master and place, every group the mix of ``flow/spares.tcl``, LVT masters,
ties at the level that each gate kind takes, gate outputs unloaded, flops with D low, SE from ``scan_en``,
QN to the next scan link only and CLK on an ungated leaf of their clock, in a chain of that clock, chains
balanced within one flop, and, on the database, dont_touch on every gate, tie and tie net and on no flop.
``make check-spares-faults`` cuts ``spare_0_nand2_0/A`` in a copy of the final DEF and moves
``spare_0_sdfh_0/CLK`` behind a clock gate in another, and passes only if the check fails on each, naming
that pin or flop. Their results in the release build are in ``runs/release_1_3.rst``.
