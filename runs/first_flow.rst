First flow on the full RTL
==========================

The first full RTL of the block went through synthesis, floorplan, scan swap, placement with stitching and a
trial clock tree. It meets setup and hold in both modes at SS and FF after the tree, and core_clk's insertion
delay is under the specification's 350 ps at SS, but only after the tree was reshaped. Figures rest on
placement parasitics and on the memories' typical-only views, so they are estimates.

Size
----

Synthesis gives 84,541 cells (15,283 registers, 11,114 um2 of standard cells), against about 50,000 in the
plan. Of these, 18,781 AO32 and 17,614 inverters hold the registers with an enable, since the library has no
flop with an enable pin and the RTL instantiates no clock gate yet. With the scan swap, taps, repair, the tree
and 4,233 hold buffers the layout has 99,113 cells, just under the ceiling of 100,000. The outline follows at
53% from the cells after scan: 293.65 x 195.75 um, placed at 54.6% and 55.7% after the tree.

Clock tree
----------

The first tree used a trunk of four BUFx16f at 80 um steps and clusters of 32 registers; the late arrival at
SS ran to 367.8 ps, and the registers' mean was 346.6 ps. The trunk's first buffer spent 42 ps on the wire from
the corner, and every level below the trunk's end cost 34 to 46 ps. Fewer trunk buffers and larger leaf
clusters took one level off:

=============================  =================  ==========  =========  ==================
Trunk step, buffer             Leaf clusters      Insertion   Mean       Skew
=============================  =================  ==========  =========  ==================
80 um, BUFx16f                 32, 60 um          341-368 ps  346.6 ps   26.3 ps (over)
80 um, BUFx24                  40, 80 um          347-370 ps  352.1 ps   22.2 ps (over)
120 um, BUFx16f                40, 80 um          320-349 ps  327.9 ps   28.4 ps
120 um, BUFx16f                48, 100 um         317-340 ps  324.5 ps   22.8 ps
160 um, BUFx16f (kept)         40, 80 um          311-340 ps  317.3 ps   29.0 ps
=============================  =================  ==========  =========  ==================

The latest pin is a count-bank memory's clock pin (340.4 ps), still over the plan's 330 ps mark at which the
farthest sinks are to move closer; the registers' mean is 317 ps. cfg_clk's tree is delayed at its root by 11
buffers to 293.6 ps, within 30 ps of core_clk's mean.

.. code-block:: text

   slow  core_clk   15174 pins  insertion  311.4 to  340.4 ps, mean  317.3 (limit 350)  skew  29.0 ps (limit 80)  ok
   slow  cfg_clk      130 pins  insertion  292.9 to  294.3 ps, mean  293.6 (limit 420)  skew   1.4 ps (limit 80)  ok
   fast  core_clk   15174 pins  insertion  192.0 to  216.6 ps, mean  198.8 (limit 350)  skew  24.6 ps (limit 80)  ok

Shift-mode resets
-----------------

With the functional reset constraints (a bound by set_max_delay, no hold) in shift mode, the bridge's
``core_in_reset`` register was reported unconstrained: in test mode its D sees only the reset port. Timing the
reset ports as tester inputs (40% of the shift period late, 20% early) constrains it, and the removal check at
the bypassed synchronizers then passes by 1,985 ps.

Timing
------

============  ======  ==========  =========
Mode          Corner  Setup WNS   Hold WNS
============  ======  ==========  =========
func          SS      +49.8 ps    +26.1 ps
func          FF      +156.7 ps   +10.0 ps
shift         SS      +4731.5 ps  +26.1 ps
shift         FF      +4825.6 ps  +10.0 ps
============  ======  ==========  =========

The worst core_clk setup path runs inside the copy sequencer (``next_line[7]`` to ``cand_dst[8]``). No path
misses, so none goes to the RTL's owners as a long path.

Second run
----------

The same flow on the RTL with the free-list, zero-event and copy-sequencer fixes that followed gave 84,293
cells (15,327 registers), an outline of 293.22 x 195.48 um and 98,269 cells after the tree, with 3,973 hold
buffers. The excerpts and the picture are of this run:

============  ======  ==========  =========
Mode          Corner  Setup WNS   Hold WNS
============  ======  ==========  =========
func          SS      +67.5 ps    +22.2 ps
func          FF      +144.4 ps   +9.0 ps
shift         SS      +4706.1 ps  +22.2 ps
shift         FF      +4813.9 ps  +9.0 ps
============  ======  ==========  =========

.. code-block:: text

   slow  core_clk   15218 pins  insertion  301.0 to  339.1 ps, mean  313.1 (limit 350)  skew  38.1 ps (limit 80)  ok
   slow  cfg_clk      130 pins  insertion  289.0 to  293.7 ps, mean  292.2 (limit 420)  skew   4.7 ps (limit 80)  ok

The worst core_clk setup path now lies in the count side's update intake (``u_input.out_data[36]`` to
``out_data[11]``, +67.5 ps).

A third run, on the RTL with NUM_COPIERS at 8 (75,990 cells, 14,159 registers), gave an outline of
287.98 x 191.97 um, 88,665 cells after the tree with 3,374 hold buffers, +60.6 ps of setup at SS and +10.0 ps
of hold at FF in func, and core_clk 309.1 to 335.9 ps at SS (skew 26.8 ps). The outline follows the cells, as
it will until the outline is frozen with the RTL.

Not checked
-----------

No routing, so no DRC count, and no extracted parasitics. Hold at FF keeps only the 10 ps margin of the flow.
The early sign-off run passes lock, placement, constraints and exceptions, and fails its sdc check on port
entries that the sign-off configuration does not yet give (driver, load, the scan ports and the shift mode).
