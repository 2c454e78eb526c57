Spare cells
===========

The specification's section Spare cells describes the groups, their places, names, ties and checks.
This record gives the figures of the first layout with spares. The flow is that of commit f7810e7, on
release 1.3's synthesized, floorplanned and scan-swapped stages. All stages from placement on were run with 4 threads
(``make place``, ``make cts``, ``make global-route``, then ``make gds`` for the detailed route, fillers and
the ECO stage, which writes the final layout under ``build/flow/final``).

Placement
---------

``flow/spares.tcl`` placed 72 groups (log of the place stage):

.. code-block:: text

   spares: copy-table channel x 228.252-248.252 y 29.568-127.200, 3 groups on its centre line x 238.252
   spares: 58 groups on the 28.0 um grid, 12 grid points in or beside macros
   spares: 1 groups beside u_regs (131 scan flops, 131 of them on cfg_clk)
   spares: 1 groups beside u_cfg_bridge (313 scan flops, 313 of them on core_clk)
   spares: 2 groups beside u_copy_seq (1983 scan flops, 1983 of them on core_clk)
   spares: 2 groups beside u_break (1731 scan flops, 1731 of them on core_clk)
   spares: 1 groups beside u_intake (304 scan flops, 304 of them on core_clk)
   spares: 1 groups beside u_count_side.u_intake (1426 scan flops, 1426 of them on core_clk)
   spares: 3 groups added for reach; every row site within 19.6 um of a group's centre
   spares: 72 groups (unit 8 grid 58 channel 3 reach 3), 1152 gates and ties, 144 flops, 4.21 x 0.54 um each

The 1,296 spare cells are 1.8% of the 73,669 standard cells of the clock-tree stage (taps not counted).
The bridge's registers are all on ``core_clk``, so only the group beside the register file has its flops on
``cfg_clk``. The chains after stitching have 945 flops each (chain 9 has 946) and chain 15 has 133,
against 935/936 and 131 in the build of commit 6e2df1e. ``doc/spare_table.csv`` was written by ``make spare-table`` from the
placed DEF (sha256 653a9a412ed676fd).

Checks
------

- ``make check-spares`` passed on the final DEF. It also passed with ``CHECK_SPARES_DEF`` set to the
  placed, clock-tree and global-route DEFs. All 1,296 cells were found unmoved and unresized, and every flop was on an ungated leaf and in a
  chain of its clock. The flow's timing repair did not touch the spares. After the clock tree, the spare
  flops hang below the tree builder's leaf buffers of ``core_clk``, and of ``cfg_clk`` beside the register
  file.
- ``make check-spares-faults`` on the final DEF printed:

  .. code-block:: text

     check-spares-faults: build/flow/final/revelry_sce.def copied to build/flow/spares/cut.def with spare_0_nand2_0/A cut from its net
     check_spares: FAIL spare_0_nand2_0/A: driven by nothing, not by spare_0_tiehi or spare_0_tielo
     check_spares: FAIL, 1 failures
     check-spares-faults PASS: the check fails on the cut input spare_0_nand2_0/A alone

  The same target on the clock-tree DEF gave the same lines. A copy of the clock-tree DEF was then given three more faults by hand: ``spare_3_inv_0`` resized to INVx2,
  ``spare_4_buf_0`` moved 0.54 um, and ``spare_6_sdfh_0``'s CLK moved to a clock gate's output. The check
  exited 1 with four lines: the master, the place, and the gated clock, which was reported twice (from a
  clock gate, and driven by ``clockgate$_1`` instead of a clock buffer).
- ``make checks`` (flow, func and shift modes) and ``make check-floorplan`` passed on the placed layout
  (utilization 54.9%, 14,309 scan flops in 16 chains).
- ``make equivalence`` gave EQUIVALENT (exit 0) on the placed netlist against the RTL, with no change to
  the equivalence setup. With registers free and ``scan_en`` at 0, the spare flops cannot reach an output.
- ``make scan-flush`` on the final netlist gave SCAN FLUSH PASS on all 16 chains. The chain trace found
  14,309 of 14,309 scan flops. Chains 0 to 8 and 10 to 14 had 945 flops, chain 9 had 946 and chain 15
  (``cfg_clk``) had 133. The same flush on the clock-tree stage's netlist
  (``SCAN_NETLIST=build/flow/5_cts.v``) also passed.

Reach
-----

``make spare-report`` on the clock-tree DEF measured the straight-line distance from each cell's centre to
the centre of its nearest group:

.. code-block:: text

   spare report: build/flow/5_cts.def, 72 groups (cfg_clk 1 core_clk 71), 72373 cells
   spare report: (no unit)                    5192 cells, farthest  19.6 um from group 36
   spare report: u_break                      8082 cells, farthest  18.7 um from group 9
   spare report: u_cfg_bridge                 1544 cells, farthest  19.9 um from group 5
   spare report: u_cfg_reset                    13 cells, farthest  17.5 um from group 2
   spare report: u_copy_seq                  12213 cells, farthest  19.2 um from group 9
   spare report: u_copy_table                 2702 cells, farthest  19.0 um from group 8
   spare report: u_core_reset                   13 cells, farthest  14.5 um from group 4
   spare report: u_count_side                  206 cells, farthest  18.3 um from group 3
   spare report: u_count_side.g_bank[0]       2884 cells, farthest  19.4 um from group 55
   spare report: u_count_side.g_bank[1]       3131 cells, farthest  19.0 um from group 35
   spare report: u_count_side.g_bank[2]       3142 cells, farthest  18.4 um from group 36
   spare report: u_count_side.g_bank[3]       3041 cells, farthest  18.7 um from group 4
   spare report: u_count_side.g_bank[4]       2901 cells, farthest  18.8 um from group 45
   spare report: u_count_side.g_bank[5]       3003 cells, farthest  19.1 um from group 28
   spare report: u_count_side.g_bank[6]       3012 cells, farthest  18.0 um from group 16
   spare report: u_count_side.g_bank[7]       2955 cells, farthest  19.3 um from group 27
   spare report: u_count_side.u_intake        6977 cells, farthest  20.3 um from group 35
   spare report: u_count_side.u_meta_arb      5286 cells, farthest  18.8 um from group 55
   spare report: u_count_side.u_upd_rsp       1104 cells, farthest  18.9 um from group 45
   spare report: u_count_side.u_zero_merge     518 cells, farthest  16.6 um from group 2
   spare report: u_fwd                         895 cells, farthest  16.9 um from group 21
   spare report: u_intake                     2837 cells, farthest  19.0 um from group 13
   spare report: u_regs                        722 cells, farthest  19.3 um from group 5
   spare report: worst 20.3 um, _101938_ from group 35

The copy table's cells (``u_copy_table``, the channel logic among them) are within 19.0 um of a group.
The worst, 20.3 um, is a cell of the update intake in the channel of count bank 4. It lies above the
placement's own figure of 19.6 um because that figure is measured at row sites 2 um apart. On the final
DEF (``SPARE_REPORT_DEF=build/flow/final/revelry_sce.def``, 73,791 cells with the hold buffers) the worst
was the same cell at 20.3 um, and ``u_copy_table`` was within 19.2 um.

``runs/layout_spares.png`` (``make spare-report`` on the final DEF) shows each group as a 4 um square, yellow on
``core_clk`` and magenta on ``cfg_clk``, over the memories (light grey) and the other cells (dark grey).

Global route and final layout
-----------------------------

``make global-route`` left 7 tracks over the adjusted capacity, under the flow's limit of 30. The build
of commit 6e2df1e, which has no spares, had 2 (figures read from its logs and reports). Setup slack on the
global routes was 34.5 ps at SS, against 91.3 ps without spares. Hold slack at FF was 10.0 ps in both. The
setup figure was not traced to a path here. The spares take 1.8% of the cells, and the FIRM groups are
fixed obstacles to the incremental placement; either may account for the difference.

The detailed route ended with 0 violations, and the ECO stage also ended with 0. The final layout's timing
(``build/flow/reports/8_eco_func.summary``, extracted) was 37.4 ps of setup slack at SS and 10.1 ps of hold
slack at FF, with 75,087 cells, 7.5% of them SLVT. The build of commit 6e2df1e had 99.3 ps, 10.4 ps, 73,592
cells and 14.7% SLVT. Sign-off was not run on this layout.
