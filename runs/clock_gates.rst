Clock tree with clock gates
===========================

Synthesis now infers 912 clock gates (ICGx2), and the scan step ties their test enables to scan_en. The trial
tree then missed the specification's limits at SS: core_clk 328.1 to 443.1 ps, 115.0 ps of skew, with the
count-bank memories latest. Before the gates the same tree gave 309.1 to 335.9 ps. Figures rest on placement
parasitics, at the late edge with 5% OCV, on the RTL of the clock-gate commit.

Cause
-----

The memories' clock pins leave the clock net before the tree is built and join it afterwards, each through a
buffer of its own driven from the parent net of the nearest ungated leaf. With most count-bank registers behind
clock gates, the nearest ungated leaves lie far from the banks. Eight of the sixteen count-bank memories hung on
one net, ``clknet_6_4__f``, a BUFx6f with 13 loads over 89 x 101 um, up to 137 um from a memory; the memory
buffer, a copy of that leaf's BUFx4f, then took 70 ps into the 25 fF clock pin:

.. code-block:: text

   clkbuf_6_4__f_clock_trunk_net_2  BUFx6f  (41,134)  fo 13  box 89x101  dist-to-sink 131  arr_out 337.9
   clock_memory_7                   BUFx4f  (119,188)                                      arr_in 369.0 arr_out 440.1

The late memories also drew 673 hold buffers onto their data inputs, and the worst setup path of the block ran
through three of them into a count-bank address pin (+6.9 ps). 27 registers came in at 390 to 396 ps; with the
memories moved off those nets, none is later than 360.2 ps.

Most hold buffers, though, sit on scan inputs: 5,242 of the 6,786 hold endpoints at FF are SI pins, where a
chain joins neighbouring registers of different gated branches. The tree builder puts the gates at different
depths (CLK arrivals 206 to 321 ps at SS), so neighbours under two gates differ by about 30 ps at FF.

Fix
---

Each memory now gets a BUFx12f at its clock pin. Its input taps the ungated core_clk net within 30 um of the pin
(nets of the tree's buffers, those that feed the gates' CLK pins among them; no gated net) whose arrival, with
that buffer's delay, comes nearest the registers' mean at SS; where every tap is early, a BUFx4f lead buffer
goes ahead of it. One net takes at most two memories. The script prints each tap and the arrival it gives.

.. code-block:: text

   clock tree: u_count_side.g_bank\[1\].u_bank.u_sram_high.u_ram taps clknet_leaf_4_clock_trunk_net_2 at 9 um through 1 lead buffer(s), 297.2 ps expected at slow
   clock tree: u_count_side.g_bank\[1\].u_bank.u_sram_high.u_ram clocked at 290.9 ps at slow, registers' mean 318.3 ps

Results
-------

===================================  ==============  ==============
At SS unless named                   Before          After
===================================  ==============  ==============
core_clk insertion                   328.1-443.1 ps  311.8-360.2 ps
core_clk mean                        344.6 ps        343.9 ps
core_clk skew                        115.0 ps        48.4 ps
core_clk skew at FF                  68.8 ps         33.1 ps
cfg_clk insertion                    312.6-330.7 ps  313.1-330.7 ps
setup WNS, func                      +6.9 ps         +26.6 ps
hold WNS at FF, func                 +9.5 ps         +9.3 ps
hold buffers                         12,849          9,276
cells after the tree                 82,793          79,219
===================================  ==============  ==============

.. code-block:: text

   slow  core_clk   14050 pins  insertion  311.8 to  360.2 ps, mean  343.9 (limit 350)  skew  48.4 ps (limit 80)  OVER
         earliest u_count_side.g_bank[1].u_bank.u_sram_high.u_ram/clk
         latest   u_count_side.g_bank[2].u_bank.chk_rsp_count[11]$_DFFE_PP_/CLK
   slow  cfg_clk      130 pins  insertion  313.1 to  330.7 ps, mean  321.1 (limit 420)  skew  17.6 ps (limit 80)  ok

Open
----

The latest sinks are now registers behind clock gates, 10 ps over the limit: the gates add a level to the tree
(ICG 30 to 40 ps, then a root and a leaf buffer), and a gate's registers spread up to 60 um from it.
Two trials of a higher slew aim at the leaves (``-max_slew``), which takes levels out, gave:

=============  ==============  =========  ======  ==========  ======
Leaf slew aim  Insertion       Mean       Skew    Setup WNS   Cells
=============  ==============  =========  ======  ==========  ======
32.6 ps (kept) 311.8-360.2 ps  343.9 ps   48.4    +26.6 ps    79,219
45 ps          315.7-353.4 ps  334.6 ps   37.7    +23.2 ps    80,387
55 ps          304.2-363.0 ps  340.0 ps   58.9    +50.9 ps    79,063
=============  ==============  =========  ======  ==========  ======

Neither meets 350 ps, and the two do not point the same way, so the aim stays as it was. Placing each gate
near its registers, or a stronger gate than ICGx2 in the layout (every ICG is kept out of repair now), would take
the gated branches' extra level off; so would chains stitched by clock branch for the hold buffers on scan inputs.
