Static IR drop fed at the bumps
===============================

The specification judges the static drop with feed points at the bump positions of the integration notes,
at most 3% of each rail. Until commit d25e9d2 ``signoff/revelry_sce.toml`` set no ``power.sources``, so
sign-off fed each net over every M9 strap along its whole length, which reads as if the chip's grid touched
every strap everywhere: 0.80% on VSS and 0.58% on VDD (layout of commit 73f6729). Since then the sources
are the bumps: 20 per net on a 50 um grid, each a 16 um pad feeding every M9 strap of its net under it at
three points (``scripts/feed_points.py``, 96 points a net).

Runs
----

=========================================================  ==================  ==================
Layout (whole sign-off run, ``ir`` check)                  VDD                 VSS
=========================================================  ==================  ==================
M9 straps alone, 1.6 um every 10.8 um (commit 34161d3)     15.0% (105 mV)      13.1% (92 mV)
M9 straps over an M8 mesh of the same pitch (d25e9d2)      10.2% (71.2 mV)     11.0% (76.7 mV)
=========================================================  ==================  ==================

Both runs put the worst point at a count-bank memory of the north row: ``g_bank[0].u_sram_high`` at
(49.0, 166.8) um for VDD and ``g_bank[1].u_sram_low`` at (131.2, 166.4) um for VSS, between bump rows at y
125 and 175 um. The limits file gives each ``fakeram_256x64`` 1.8 mW; the block draws 101.8 mW at TT in
the workload (about 1.9 W/mm2).

Diagnosis and what was tried
----------------------------

- With M9 alone the current between two bump columns, 50 um apart, has to cross through the M1 and M2
  rails, since the M9 straps run north-south only. A mesh of M8 straps of the same width and pitch took a
  third off the drop, which confirms that path.
- The mesh could not be kept. The grid builder needs the M8 straps in a grid of their own (with them in the
  core grid, every rail between two M8 straps counts as unconnected, PDN-0178 and PDN-0179), and the core
  and memory grids' stacks then ran through the other net's M8 straps: sign-off found a VDD-VSS short on M8
  (commit d25e9d2) and 3,462 V8 spacing and width markers where the stacks' V8 cuts met the mesh's. Stopping
  those stacks below M8 (commit 11fd709) cleared the router's markers but cut rail segments and endcaps off
  the grid: the flow's supply check failed (PSM-0069), and sign-off's grid check found 2,000 pins of each net
  cut off and LVS an open on VSS, in a release run that was stopped there. The grid of commit 34161d3, with
  M9 straps alone, is the release layout again.
- The rest of the drop sits at the memories, whose supply pins are M4 stripes inside the macro, reached
  from the M9 straps that cross each macro by the memory grid's stacks. How the drop divides between the
  M9 straps, the stacks and the macros' own pins was not read out of ``ir/VDD.voltage.csv``.

Not done
--------

The drop is open in ``signoff/pending``. Next steps: a horizontal strap layer whose stacks keep every rail
segment joined (the stacks of each rail placed clear of the other net's straps, or the M8 straps built
with the rails' stacks in one grid), checked by the flow's supply check before routing; then the voltage
map around the north-row memories; and, with the chip's team, a bump plan denser over the memories or a pad
that covers more straps.
