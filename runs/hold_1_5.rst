Hold buffers and clock skew, release 1.5 build
==============================================

Release 1.5 cut the hold buffers from about 3,300 after the clock tree (4,698 final) to 1,464 after the tree
and 1,851 final by taking away the 10 ps hold margin on estimated wires and the padding of ends that
already met (``flow/settings.tcl``, REPAIR). The second cause named for the rest is the skew between the
leaf clusters that short paths cross. This record measures it.

What was run
------------

- Build: the release 1.5 working build of 2026-12-26 (the working tree of commit a422520 plus uncommitted
  flow changes). Its ``5_cts.odb``, ``8_eco.odb`` and ``8_eco.spef``, its ``3_scan.odb`` and ``4_place.odb``,
  and its kit were copied unchanged into a build folder of their own (``build/flow``, ``build/kit``); no
  stage was run again.
- Script: ``scripts/hold_skew_report.tcl`` and ``mk/hold.mk`` of commit 2fc280b, in laypnr 0.25.0, four
  threads. The script reads the repair margins from the flow's files: 0 ps on estimated wires
  (``hold_margin``, ``flow/settings.tcl``) and 5 ps on extracted ones (``eco_hold_margin``,
  ``flow/eco.tcl``); the build's uncommitted changes leave both as they are.
- Commands (``-o`` keeps make from rebuilding the copied databases, whose inputs' hashes this folder lacks)::

     make hold-skew-report THREADS=4 REPORT_STAGE=5_cts -o build/flow/5_cts.odb   # 2.1 s
     make hold-skew-report THREADS=4 -o build/flow/8_eco.odb                      # REPORT_STAGE=8_eco, 2.5 s
     make hold-skew-faults THREADS=4 -o build/flow/3_scan.odb -o build/flow/5_cts.odb
     make hold-report THREADS=4 -o build/flow/5_cts.odb -o build/flow/8_eco.odb
     make hold-skew-report THREADS=4 REPORT_STAGE=4_place -o build/flow/4_place.odb
     KIT=build/kit/asap7 TOP=revelry_sce FLOW_DIR=build/flow FLOW_SDC=constraints/flow.sdc THREADS=4 \
       REPORT_STAGE=4_place laypnr -exit -no_splash -threads 4 scripts/hold_buffer_report.tcl

- Timing: the flow's constraints (``constraints/flow.sdc``) with the tree built and clocks propagated, the
  fast corner (FF) alone; ``5_cts`` on placement estimates, ``8_eco`` on its extraction. Derates are the
  constraints' (early 0.95, late 1.05), with clock reconvergence pessimism removed.

How an end is read
------------------

Each hold buffer's chain is traced forward to the pins it ends on, as ``scripts/hold_buffer_report.tcl``
does; each such pin is a padded end, in that script's classes. For each end the worst hold path at FF is
read, to the pin where it is an endpoint and through it where it is a gate input. Skew is the capture
register's clock arrival minus the launch register's, less the common path's pessimism (capture - launch +
crpr): the skew that the hold check sees. It is split into *tree*, the two arrivals at one derate, and
*derate*, what the derates add on the clock path that the two do not share. For an input port the launch
is the arrival at the port budget's reference register (``at_mean_arrival``, ``constraints/ports.sdc``).
*given* = data delay - hold buffers' delay - (uncertainty + hold time) - margin is the hold that the path
gives at zero skew. *spared* estimates, per end, the buffers that taking every positive skew to zero would
let go (its buffers times the share of the padding that the skew asks for); *by tree* takes away only the
trees' positive difference. Both are bounds, not a change that was made: buffers come in steps of about
10 ps at FF, and a tree changed for these paths moves others. A buffer whose chain ends on several pins
is owned by the end with the least slack, so that the owned buffers add up to the total.

Report of the tree stage (5_cts)
--------------------------------

.. code-block:: text

   hold skew 5_cts: 1464 hold buffers on 498 padded ends, fast corner, placement estimates, repair margin 0 ps
     ends timed to the pin 324, through a gate input 174
   by class (as scripts/hold_buffer_report.tcl classes them)
     class       ends    chain      own  mean skew
     scan          80      131      131       21.6
     memory        26       56       56       -4.5
     port           0        0        0        0.0
     other        392     1299     1277       25.6
   by clock leaf (same: one net at both clock pins; different: two nets of one clock; crossing: two clocks;
     port: an input or output port, timed against its budget's reference clock pin), means in ps
     (tree: capture - launch at one derate; derate: the rest of the skew; hold%: the hold buffers' share of the
     data delay; spared: buffers that the skew asks for, with all positive skew taken away, and by tree: with
     the trees' positive difference alone taken away)
     leaf       ends  chain    own    skew    tree  derate    data  hold%  spared by tree
     same          0      0      0     0.0     0.0     0.0     0.0    0.0       0       0
     different   220    404    390    11.2    -2.9    14.1    68.6   36.1     199     125
     crossing     38    173    168    49.1    20.4    28.7   106.4   49.1     168     108
     port        240    909    906    30.5     2.4    28.1    58.1   74.9     815      93
   different leaves, by what drives the two leaves and by the registers' distance (all; within 10 um)
     drivers         ends    own  spared ends<10 own<10 spared<10
     buffer/buffer     19     27      27      17     24      24
     buffer/gate       46     71      71      37     57      57
     gate/gate         48     75      73      45     71      69
     memory           107    217      28       0      0       0
   by skew (capture - launch + crpr, ps): ends by leaf, and the buffers they own
     skew     ends   same different crossing   port      own  own/end
     <0         53      0        53        0      0      105     1.98
     0-10       54      0        54        0      0      112     2.07
     10-20      34      0        34        0      0       40     1.18
     20-40     305      0        79        0    226      982     3.22
     >=40       52      0         0       38     14      225     4.33
   by what asks for the padding (given = data - hold - req - margin: the hold that the path gives at zero skew)
     cause    ends      own     same different crossing   port  meaning
     skew      201      494        0       175      168    151  skew > given >= 0: the path without its buffers misses hold by the skew alone
     both      242      863        0       108        0    755  given < 0 < skew: the path misses at zero skew, and the skew asks for more
     data       37       73        0        73        0      0  given < 0, skew <= 0: the data path alone is short
     met        18       34        0        34        0      0  skew <= given: the path meets hold without its buffers as timed here
   hold slack of the padded paths (ps): least 3.6, quartiles 11.6 14.7 20.6, most 55.6
   buffers on paths whose skew exceeds what the data path gives (skew > max(given, 0)): 1357 of 1464 on 443 ends
   buffers that zero skew could spare at most: 1182 of 1464 (same 0, different 199, crossing 168, port 815)
   buffers that the trees' difference alone asks for: 326 of 1464 (same 0, different 125, crossing 108, port 93)
   ends with the most hold buffers
     chain   own    skew    data    hold   given   slack leaf      class   end
         6     6    51.2   106.7    58.3    11.6    18.7 crossing  other   _094128_/B1
         6     6    51.0   110.0    59.1    14.0    22.1 crossing  other   u_cfg_bridge.push_page[10]$_DFFE_PP_/D
         6     6    51.0   106.7    57.6    12.1    18.7 crossing  other   u_cfg_bridge.push_page[5]$_DFFE_PP_/D
         6     6    50.4   108.1    57.8    13.4    20.7 crossing  other   u_cfg_bridge.push_page[7]$_DFFE_PP_/D
         6     6    51.1   108.4    57.6    13.9    20.4 crossing  other   u_cfg_bridge.push_page[9]$_DFFE_PP_/D
         6     6    40.3    67.8    57.1    -5.6    11.2 port      other   u_count_side.u_meta_arb.rsp_counts[85]$_DFFE_PP_/D
         6     6    40.3    71.6    61.2    -6.4    14.4 port      other   u_count_side.u_meta_arb.rsp_counts[87]$_DFFE_PP_/D
         6     6    40.2    69.0    57.7    -5.7    11.7 port      other   u_count_side.u_meta_arb.rsp_counts[94]$_DFFE_PP_/D
         5     5    44.5   104.0    50.1    17.3    22.8 crossing  other   _068718_/A
         5     5    46.6   102.9    50.3    15.7    19.5 crossing  other   _086717_/B
   hold_skew_report: table in build/flow/reports/5_cts_hold_skew.csv

Report of the final layout (8_eco)
----------------------------------

.. code-block:: text

   hold skew 8_eco: 1851 hold buffers on 783 padded ends, fast corner, extracted (8_eco.spef), repair margin 5 ps
     ends timed to the pin 552, through a gate input 231
   by class (as scripts/hold_buffer_report.tcl classes them)
     class       ends    chain      own  mean skew
     scan         234      301      301       17.8
     memory        31       67       67       -3.7
     port           0        0        0        0.0
     other        518     1507     1483       22.7
   by clock leaf (same: one net at both clock pins; different: two nets of one clock; crossing: two clocks;
     port: an input or output port, timed against its budget's reference clock pin), means in ps
     (tree: capture - launch at one derate; derate: the rest of the skew; hold%: the hold buffers' share of the
     data delay; spared: buffers that the skew asks for, with all positive skew taken away, and by tree: with
     the trees' positive difference alone taken away)
     leaf       ends  chain    own    skew    tree  derate    data  hold%  spared by tree
     same          0      0      0     0.0     0.0     0.0     0.0    0.0       0       0
     different   493    725    709    13.0    -1.1    14.1    60.2   29.7     456     266
     crossing     38    173    168    50.1    21.8    28.3   105.0   49.3     168      95
     port        252    977    974    29.8     2.5    27.4    56.7   73.2     772      86
   different leaves, by what drives the two leaves and by the registers' distance (all; within 10 um)
     drivers         ends    own  spared ends<10 own<10 spared<10
     buffer/buffer     57     66      65      50     58      57
     buffer/gate      140    182     176     108    137     133
     gate/gate        129    174     172     114    156     155
     memory           167    287      43       0      0       0
   by skew (capture - launch + crpr, ps): ends by leaf, and the buffers they own
     skew     ends   same different crossing   port      own  own/end
     <0        109      0       109        0      0      188     1.72
     0-10       61      0        61        0      0       98     1.61
     10-20     160      0       160        0      0      174     1.09
     20-40     413      0       163        0    250     1216     2.94
     >=40       40      0         0       38      2      175     4.38
   by what asks for the padding (given = data - hold - req - margin: the hold that the path gives at zero skew)
     cause    ends      own     same different crossing   port  meaning
     skew      411      684        0       436      168     80  skew > given >= 0: the path without its buffers misses hold by the skew alone
     both      256      970        0        76        0    894  given < 0 < skew: the path misses at zero skew, and the skew asks for more
     data       95      166        0       166        0      0  given < 0, skew <= 0: the data path alone is short
     met        21       31        0        31        0      0  skew <= given: the path meets hold without its buffers as timed here
   hold slack of the padded paths (ps): least 3.9, quartiles 11.4 14.3 17.7, most 49.3
   buffers on paths whose skew exceeds what the data path gives (skew > max(given, 0)): 1654 of 1851 on 667 ends
   buffers that zero skew could spare at most: 1396 of 1851 (same 0, different 456, crossing 168, port 772)
   buffers that the trees' difference alone asks for: 448 of 1851 (same 0, different 266, crossing 95, port 86)
   ends with the most hold buffers
     chain   own    skew    data    hold   given   slack leaf      class   end
         6     6    51.5   106.5    58.4     6.3    18.2 crossing  other   _094128_/B1
         6     6    51.3   110.4    59.8     8.7    22.2 crossing  other   u_cfg_bridge.push_page[10]$_DFFE_PP_/D
         6     6    51.1   106.3    57.7     6.7    18.3 crossing  other   u_cfg_bridge.push_page[5]$_DFFE_PP_/D
         6     6    50.6   107.8    57.9     8.0    20.4 crossing  other   u_cfg_bridge.push_page[7]$_DFFE_PP_/D
         6     6    51.3   107.8    57.9     8.0    19.6 crossing  other   u_cfg_bridge.push_page[9]$_DFFE_PP_/D
         6     6    36.2    67.9    57.1    -9.8    16.0 port      other   u_count_side.u_meta_arb.rsp_counts[85]$_DFFE_PP_/D
         6     6    36.2    67.9    57.3   -10.0    16.1 port      other   u_count_side.u_meta_arb.rsp_counts[87]$_DFFE_PP_/D
         6     6    36.1    69.0    57.7    -9.3    17.4 port      other   u_count_side.u_meta_arb.rsp_counts[94]$_DFFE_PP_/D
         5     5    47.7   101.6    49.6    10.3    17.2 crossing  other   _068718_/A
         5     5    49.0   101.7    50.5     9.3    15.7 crossing  other   _086717_/B
   hold_skew_report: table in build/flow/reports/8_eco_hold_skew.csv

The owned buffers by class equal ``make hold-report``'s on the same databases: after the tree scan 131,
memory 56, port 0, other 1,277 (1,464 of 72,267 cells); final scan 301, memory 67, port 0, other 1,483
(1,851 of 72,672 cells).

Reading
-------

.. list-table:: Main figures (from the two reports above)
   :header-rows: 1

   * - Figure
     - 5_cts
     - 8_eco
   * - hold buffers; padded ends
     - 1,464; 498
     - 1,851; 783
   * - ends with launch and capture on one leaf net
     - 0
     - 0
   * - buffers on paths whose skew exceeds what the data path gives (skew > max(given, 0))
     - 1,357 (93%)
     - 1,654 (89%)
   * - of these, on paths that would meet hold without their buffers at zero skew (cause skew)
     - 494
     - 684
   * - buffers on input-port paths; their mean skew (tree + derate)
     - 906; 30.5 (2.4 + 28.1) ps
     - 974; 29.8 (2.5 + 27.4) ps
   * - buffers on cfg_clk to core_clk crossings; their mean skew (tree + derate)
     - 168; 49.1 (20.4 + 28.7) ps
     - 168; 50.1 (21.8 + 28.3) ps
   * - buffers between two leaf nets of one clock; their mean skew (tree + derate)
     - 390; 11.2 (-2.9 + 14.1) ps
     - 709; 13.0 (-1.1 + 14.1) ps
   * - zero skew on different-leaf register pairs (memories apart) could spare at most
     - 171 (150 within 10 um)
     - 413 (345 within 10 um)
   * - of these, pairs of two tree-buffer leaves
     - 27
     - 65

- No padded end has its launch and capture registers on one leaf net, at either stage. Every hold buffer
  pads a path between two leaf nets of one clock, a crossing from cfg_clk to core_clk, or a path from an
  input port; no output port is padded.
- The skew exceeds what the data path gives on 1,654 of the 1,851 final buffers (1,357 of 1,464 after the
  tree). On 684 of them (411 ends) the path without its buffers would meet hold at zero skew; on 970 more
  (256 ends) the path is short even at zero skew and the skew asks for more.
- Between leaves of one clock the trees are balanced: the capture register's clock comes 1.1 ps *earlier*
  than the launch's on average (at one derate). The 13.0 ps of skew there is the derates on the branches
  the two registers do not share (crpr removes only the common part), so the short paths that need padding
  are those whose registers part high in the tree, mostly neighbours (of the 413 buffers that zero skew
  could spare there, 345 are on registers within 10 um of each other). No such end has more than three
  buffers.
- What a change to the clock tree could save, at most, on the final layout:

  - Putting short-path register pairs of one clock under one leaf: 413 buffers (22% of 1,851), if every such
    pair ended with zero skew. Only 65 of them are on pairs of two tree-buffer leaves, which clustering alone
    can join; 348 involve a clock gate (176 buffer/gate, 172 gate/gate), whose registers cannot share a leaf
    net with registers of another enable; there only a common parent next to the gate removes the derates
    above it.
  - Memories: 287 buffers on different-leaf ends with a memory at one side, of which the skew asks for 43;
    the data paths and the memories' 50 ps hold time ask for the rest, and the memories' 20 ps lead is by
    design (``runs/hold_closure.rst``).
  - Crossings: 168 buffers on 38 ends, all from ``u_regs`` (cfg_clk) into ``u_cfg_bridge`` (core_clk), with
    up to six buffers an end. Their trees' difference (21.8 ps at FF) is in line with the tree stage holding
    cfg_clk's mean arrival up to ``clock_match`` = 30 ps under core_clk's at SS. Taking it away would spare at
    most 95, and would move the crossings from core_clk to cfg_clk the other way; those were not measured.
  - Input ports: 974 buffers (53%) on 252 ends, mostly ``meta_rsp_rdata``, ``upd_req_*`` and ``s_axi_*`` into
    their first registers, up to six buffers an end. Their skew is 2.5 ps of trees and 27.4 ps of derates:
    the input's minimum delay of 0 counts from the early arrival at the reference register, the capture
    register's late arrival is derated over its whole clock path, and no common path is credited (crpr 0 on
    every port path). A tree change can take at most the trees' part, 86 buffers; the rest lies in the port
    budgets and derates of the constraints, which this work does not change.

  Taken together, zero skew on every different-leaf end (456) and the trees' part on crossings (95) and
  ports (86) bound a clock-tree change at 637 of the 1,851 final buffers; clustering short paths under one
  leaf bounds at 413, and at 65 where no clock gate stands between.
- After padding, the padded paths keep 14.3 ps of hold slack at the median at FF (least 3.9 ps, quartiles
  11.4 and 17.7) against the 5 ps margin; this overshoot is not examined here.

Checks
------

- ``make hold-skew-faults`` passed: the report failed, each time with its own message, on the scan stage
  (``hold_skew_report FAIL: no hold buffer (instance named hold*) in 3_scan``), on a stage name without a
  database (``no database build/flow/no_such_stage.odb``) and on the tree stage with
  ``tests/cases/hold_skew_no_hold_paths.sdc``, which cuts every register's hold check (``no hold path to or
  through`` the first end). The same target, given ``HOLD_SKEW_FAULT_STAGE=5_cts``, a stage with hold
  buffers, failed (``the report passed a stage without hold buffers``).
- ``make hold-skew-report REPORT_STAGE=4_place`` failed too, but not for want of hold buffers: this build's
  placed layout holds 56 (``scripts/hold_buffer_report.tcl``: memory 42, other 14, of 70,261 cells). The
  placement stage's ``repair_timing -setup`` logged ``Found 29 endpoints with hold violations`` and
  ``Inserted 56 hold buffers`` on ideal clocks (``logs/4_place.log`` of the build), while
  ``flow/place.tcl`` says that hold waits for the clock tree. The report stopped at the first memory clock
  pin on the ``core_clk`` port's net: no clock tree. The fault case therefore uses ``3_scan``.
- Each end's launch arrival read from the path report is held to its clock pin's early arrival, and the
  capture arrival and data arrival to the timer's path, within 0.01 ps; no end failed.

Not run
-------

- The slow corner (SS), where the repair also checked hold: the 31 buffers on the 21 final ends that meet
  hold without them at FF (cause met) may be there for SS or be left from the estimates of earlier stages.
- No change to the flow or the clock tree was tried; the savings above are estimates from the timing of
  the present layouts.
