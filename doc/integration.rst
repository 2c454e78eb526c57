Revelry-SCE integration notes
=============================

Revelry-SCE is placed between the CXL.mem transaction layer, which sits west of it, and the DRAM cache
to the east. The mapping unit and the metadata store are reached through the north ports, and firmware
through AXI4-Lite on the south edge. These notes give what the chip must provide around the block. The
ports themselves are specified in the interface document.

Figures name the layout they come from. The release layout is that of release 1.1, the flow of commit
caaf88b on the RTL frozen at commit 8577caa, and unmarked figures come from it and its views. Figures marked
with commit 73f6729 or 34161d3 come from earlier layouts of the same design: that of commit 73f6729, with the
views that the scripts of commit 806df37 wrote then, and the release 1.0 layout, the flow of commit 34161d3.

Release 1.7
-----------

Release 1.7 is release 1.6's block with four faults at the ports mended (release notes, Release 1.7), laid
out anew; clocks, ports, pins, budgets and resets are release 1.6's. What changes for the chip: a request
accepted in the cycle of its map's ``remap_ack`` is redirected; ``copy_done``, ``meta_rsp`` and
``remap_ack`` during the reset and the sweep after it are ignored, as the interface states (an answer
that arrives after the sweep to a request of before the reset is still taken, so the DRAM cache and the
store answer such requests before the sweep ends or not at all); a held copy line never issues after its copy ends;
a host write whose count check misses is forwarded while updates of a page on its count line go on. The
hand-off views are rebuilt from the new layout (the LEF is unchanged); the layout's figures: release 1.7's
figures, runs/release_1_7.rst.

Release 1.6
-----------

Release 1.6 is the next speed grade of release 1.5: ``core_clk`` at 850 MHz (1176 ps), the 1:4 clock of the
DDR5-6800 controller, and ``cfg_clk`` at 425 MHz (2352 ps), ``core_clk`` divided by two with its edges on
``core_clk``'s; scan shift stays at 100 MHz (10 ns). Ports, registers and the cycle behaviour of every port
are release 1.5's (``doc/interface.rst``). What changes for the chip:

- Clocks: the clock generator gives both clocks at the new periods; ``cfg_clk`` may still arrive at most
  20 ps early or late against ``core_clk`` at the pins (Clocks).
- Port budgets: unchanged in ps, since they are the neighbours' delays: 500 ps at ``host_req_*``, 625 ps at
  ``fwd_*`` and ``copy_*``, 440 ps at ``meta_*``, ``upd_*`` and ``remap_*``, 1000 ps of ``cfg_clk`` at
  ``s_axi_*``. The block takes the shorter periods inside.
- Scan ports: 470 ps in func, 40% of the ``core_clk`` period in whole ps (release 1.5: 500 ps), on chain 15
  (``cfg_clk``) too.
- Resets: the assertion of ``core_rst_n`` is bound to one ``core_clk`` period, 1176 ps, and that of
  ``cfg_rst_n`` to one ``cfg_clk`` period, 2352 ps (release 1.5: both 1250 ps); the minimum assertion of 8
  cycles of each reset's own clock is 9.41 ns and 18.82 ns (Resets).
- Power: the memories count at 850 MHz in the IR analysis, 51.7 mW for the 21 (Power); the block's power in
  the workload at TT is held to at most 67.5 mW (specification, Timing, power, Vt and area at 850 MHz
  (release 1.6)).
- The hand-off views and the layout's figures (clock insertion, crossings, setup and hold in the views, IR):
  release 1.6's figures: runs/release_1_6.rst.

Release 1.5
-----------

Release 1.5 is a new all-layer build (flow of commit 19c990a) with the urgent exempt change in the RTL, at
800 MHz; the figures of this section are release 1.5's at 800 MHz. Release 1.5's views are those of commit
19c990a under ``views/`` (``make views``, ``make update-views``); release 1.4's are at commit 4122d08 under
``views/1.4/``, release 1.3's at commit 855dbd5 under ``views/``.

- LEF: the 835 signal pins, their layers, places and order are unchanged (``make check-pins`` holds the built
  LEF to ``flow/pins.csv``). The supply pins and obstructions change where the count-bank memories' halos
  are narrowed (specification, Power grid): the M8 mesh now reaches closer to those memories, and some M9
  strap pins run to the north edge (the strap at x 192.0 to 193.6 um ends at y 187.69 um, 187.659 um before).
  A chip that placed release 1.4's abstract takes the new LEF; the outline and the M9 strap pitch and offset
  stay.
- Firmware: ``CONTROL[2]`` (urgent exempt) is part of the block's RTL from this release; reads 0 after
  ``cfg_rst_n``, detected by write and read-back (``doc/interface.rst``, Urgent exempt).
- Clock insertion (``make route-clock-report`` in the release build, one session a corner): ``core_clk`` 267.4
  to 334.4 ps at SS (mean 313.7, skew 67.1), 202.7 to 254.6 at TT (51.9), 166.2 to 210.2 at FF (44.0);
  ``cfg_clk`` 276.5 to 285.2 ps at SS (mean 280.7, skew 8.8), 207.1 to 212.7 at TT, 165.6 to 170.3 at FF.
  ``cfg_clk``'s mean arrives 33 ps before ``core_clk``'s at SS (the flow's ``clock_match`` allows 30 ps at its
  own estimate).
- Crossings (``make check-crossings``): hold at FF in the views 29.5 ps from ``core_clk`` to ``cfg_clk`` and
  30.2 ps from ``cfg_clk`` to ``core_clk``, both over the 20 ps by which ``cfg_clk`` may arrive early or late
  against ``core_clk`` at the pins (release 1.4: 45.5 and 30.4 ps).
- Setup at SS in the views' constraints is at least 89.6 ps on every register and port path (sign-off), the
  release's setup aim of 86 ps for later metal-only changes; hold at FF is at least 2.5 ps.

Release 1.4
-----------

Release 1.4 is release 1.3's layout with urgent exempt (``CONTROL[2]``) wired in the metal and via layers from
18 spare cells (specification, Urgent exempt (release 1.4)). Cells, their places, fill, pins, ports, outline,
the clock tree and the supply grid (M8, M9, V8 and every supply shape) are release 1.3's, so the LEF of
release 1.4 (``views/1.4/revelry_sce.lef``) equals release 1.3's and every placement, pin and grid figure of the
release 1.3 section stands. The views under ``views/1.4/`` are release 1.4's (``make eco-views`` from the
ECO'd layout of commit 4122d08; ``make update-eco-views``), those under ``views/`` release 1.3's. The models
and constraints differ from release 1.3's only where the new wires' extraction moved a figure.

- Firmware: ``CONTROL[2]`` reads 0 after ``cfg_rst_n`` and on release 1.3; detect it by writing 1 and reading
  back, as for N (``doc/interface.rst``, Urgent exempt).
- Clock insertion (``make eco-clock-report`` in the release build): ``core_clk`` as in release 1.3 at every
  corner; ``cfg_clk`` 304.7 to 308.3 ps at SS (mean 306.3, skew 3.6), 228.4 to 231.4 at TT, 183.1 to 186.3 at
  FF, within 0.4 ps of release 1.3's.
- Crossings: the new crossing from the register file's ``CONTROL[2]`` to its ``core_clk`` copy has 30.4 ps of
  hold at FF in the views (``make eco-check-crossings``), and is the lowest ``cfg_clk`` to ``core_clk``
  crossing; ``core_clk`` to ``cfg_clk`` is 45.5 ps. Both meet the 20 ps by which ``cfg_clk`` may arrive early
  or late against ``core_clk`` at the pins.

Release 1.3
-----------

Release 1.3 is a new all-layer build (flow of commit 855dbd5), not a patch of release 1.1's layout. The pins
stand where release 1.1 placed them: ``flow/pins.tcl`` places each signal pin from ``flow/pins.csv``, release
1.2's pin table, and ``make check-pins`` holds the built LEF to it (835 pins equal), so the pin figures and
tables below (``doc/integration_layout.rst``, from release 1.1's final DEF) stand. The supply straps on M9 are
those of release 1.1 (same pitch and offset). The views under ``views/`` are release 1.3's, written by
``make views`` from the final layout; release 1.2's are at commit 5dd55aa under ``views/1.2/`` and release
1.1's at commit caaf88b under ``views/``. Where this section gives a figure, it replaces the release 1.1
figure below; other figures below are release 1.1's and were not measured again.

Insertion on the release 1.3 layout (``make route-clock-report`` on the build of commit 855dbd5, one session a
corner, late arrival at each register and memory clock pin):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - corner
     - ``core_clk``
     - ``cfg_clk``
   * - SS
     - 275.7 to 338.8 ps, mean 318.7, skew 63.1 ps
     - 304.5 to 307.9 ps, mean 306.1, skew 3.4 ps
   * - TT
     - 206.4 to 257.8 ps, mean 241.1, skew 51.4 ps
     - 228.2 to 231.1 ps, mean 229.4, skew 2.9 ps
   * - FF
     - 166.9 to 213.0 ps, mean 197.3, skew 46.1 ps
     - 183.0 to 186.2 ps, mean 184.4, skew 3.2 ps

The crossings between ``cfg_clk`` and ``core_clk`` (``make views``, func mode, uncertainty included). The
flow repairs their hold with the 20 ps that these notes let ``cfg_clk`` arrive early or late added to the
hold uncertainty both ways (``constraints/flow.sdc``), and ``make check-crossings`` in ``make signoff`` fails
the build where either direction's hold at FF in the views is under 20 ps:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - corner
     - core to cfg, setup
     - core to cfg, hold
     - cfg to core, setup
     - cfg to core, hold
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
   * - SS
     - 789.1 ps
     - 93.2 ps
     - 486.3 ps
     - 136.8 ps
     - 93.2 ps
     - 136.8 ps
   * - TT
     - 914.3 ps
     - 61.4 ps
     - 712.3 ps
     - 90.3 ps
     - 61.4 ps
     - 90.3 ps
   * - FF
     - 981.5 ps
     - 45.6 ps
     - 837.9 ps
     - 62.7 ps
     - 45.6 ps
     - 62.7 ps

The constraints' mean clock arrival A (``handoff latency`` lines of ``make views``): ``core_clk`` 294.3 ps at
SS, 222.9 at TT, 182.8 at FF; ``cfg_clk`` 284.2, 213.5 and 171.9 ps. The hand-off SDC files under ``views/``
state the budgets counted from them.

Release 1.2
-----------

Release 1.2 is release 1.1's layout with the copy interval ECO (``eco/copy_interval.tcl``): 85 cells added
in free sites, no cell moved, removed or resized, and sign-off's ``[frozen]`` check holds the ports, pin shapes
and order, the outline, the placement of every release 1.1 cell and the clock tree (its cells and places; the
13 new flops are new sinks on existing leaves). So everything below stands for release 1.2 too, except where
this section says otherwise. Its views are written by ``make eco-views`` into ``build/eco/views/`` (the same
rules as ``make views``, on the ECO'd database ``build/eco/8_eco.odb``), and the LEF, models and SDC files
were committed under ``views/1.2/`` at commit 5dd55aa, held equal to a fresh build by the ECO configuration's
``[[rebuilt]]`` entries. ``copy_req_ready`` gains no load: the interval count restarts on the block's own ``copy_req_valid``.

The crossings between ``cfg_clk`` and ``core_clk`` on the ECO'd layout (``make eco-views``, func mode,
uncertainty included). The ECO repaired its four new ``cfg_clk``-to-``core_clk`` paths with the 20 ps that
these notes let ``cfg_clk`` lead added to their hold uncertainty, so that allowance stands:

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - corner
     - core to cfg, setup
     - core to cfg, hold
     - cfg to core, setup
     - cfg to core, hold
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
   * - SS
     - 847.8 ps
     - 51.0 ps
     - 621.9 ps
     - 110.9 ps
     - 51.0 ps
     - 110.9 ps
   * - TT
     - 953.7 ps
     - 31.1 ps
     - 799.8 ps
     - 67.5 ps
     - 31.1 ps
     - 67.5 ps
   * - FF
     - 1009.4 ps
     - 22.7 ps
     - 900.2 ps
     - 42.0 ps
     - 22.7 ps
     - 42.0 ps

Against release 1.1 (the table under Clocks below) the ``cfg_clk``-to-``core_clk`` hold at FF is 42.0 ps
against 42.1, and the ``core_clk``-to-``cfg_clk`` hold at FF 22.7 ps against 23.3, both above the 20 ps
allowance.

Clock insertion and skew of the ECO'd layout (``make eco-clock-report``): ``core_clk`` as in release 1.1
(273.2-338.8 ps at SS, 205.6-258.4 at TT, 167.5-214.9 at FF; skew 65.7, 52.8 and 47.5 ps); ``cfg_clk``
302.8-307.2 ps at SS, 226.2-230.5 at TT and 181.0-186.2 at FF (skew 4.4, 4.3 and 5.3 ps), 0.2 to 0.3 ps later
than release 1.1 with its four new sinks. Figures from the clean-checkout build of the release commit.

Hand-off views
--------------

``make views`` writes the views into ``build/views/`` from the final routed database
(``$(FLOW_DIR)/8_eco.odb``) and the files the ECO stage wrote beside it in ``$(FLOW_DIR)/final/``
(``mk/views.mk``). Each timing view comes from a session with one corner loaded. The LEF, the three
Liberty models and the two SDC files are also committed under ``views/`` (``make update-views`` copies a
fresh build there), and sign-off's ``[[rebuilt]]`` entries hold the committed files equal to a fresh build.
Netlist, SPEF and GDS are never committed.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - file
     - size
     - contents
   * - ``revelry_sce.gds``
     - 165 MB
     - the final layout merged with the kit's cell layouts; the memories are named black boxes (see
       Layout and keep-outs)
   * - ``revelry_sce.lef``
     - 248 kB
     - abstract: outline, signal pins, supply pins on M9, obstructions (see Pins and Layout and keep-outs)
   * - ``revelry_sce_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 2.2 MB (TT 2.3 MB)
     - timing models, library ``revelry_sce_ss`` (0.63 V, 100 C), ``revelry_sce_tt`` (0.70 V, 25 C) and
       ``revelry_sce_ff`` (0.77 V, 0 C), cell ``revelry_sce``, func mode
   * - ``revelry_sce.v``
     - 9.9 MB
     - final netlist, without taps and fillers (the flow places no decap cells)
   * - ``revelry_sce.spef``
     - 134 MB
     - extraction of the final layout; the kit's rules (``rcx_patterns.rules``) hold one extraction model,
       so this one SPEF is the RC corner for SS, TT and FF alike, as it is for sign-off
   * - ``revelry_sce_func.sdc``, ``revelry_sce_shift.sdc``
     - 19 kB, 17 kB
     - stand-alone constraints of each mode (see Constraints)

The GDS is the one the ECO stage streams (``flow/views.tcl``, ``flow/stream.py``); ``make views`` copies
it and makes no GDS of its own. The netlist and the SPEF are copied in the same way; the copy of the
netlist stops if it finds a tap, filler or decap instance in it.

Two checks compare the views with the layout, and ``make check-views`` runs both:

- ``make check-lef`` reads the LEF back beside the final DEF (``scripts/check_lef.tcl``): the outline
  against the die, every signal pin with its direction, layer, rectangle and edge, the supply pins' M9
  shapes, the obstructions over the whole block on M1 to M7, each of the grid's M8 shapes under an
  obstruction, and none on M9. Its result on the release layout is in the README.
- ``make check-liberty`` times, at each corner, the final netlist with its SPEF in the stand-alone timer
  (``STA`` in ``tools/tools.mk``), and the model as one instance between the same ports, both under the
  func view constraints, and compares the setup and hold slack, rise and fall, at the first, middle and
  last timed port by name of each input and output group (``host_req_*``, ``fwd_*``, ``copy_*``,
  ``meta_*``, ``upd_*``, ``remap_*``, ``s_axi_*``: 38 ports), and the model's ``minimum_period`` of
  ``core_clk`` against the netlist's least period. The model may be at most 3 ps better than the netlist
  and at most 20 ps worse (``scripts/check_liberty.tcl`` gives the reason for the 20). The model step
  (``flow/handoff_model.tcl``) adds to the inputs' setup and hold tables the full adders' carry-to-sum
  arcs (CON to SN), which the model writer leaves out while the timer follows them: without them the
  models read setup at ``remap_ack_map[0]`` and ``[13]`` 3.0 to 6.7 ps better than the netlist on the
  release 1.0 layout (commit 34161d3). On the release layout all three corners pass: the models are at
  most 0.2 ps better than the netlist and at most 16.5 ps (SS), 11.7 ps (TT) and 8.9 ps (FF) worse. Known
  weakness, outside the check, which times the ports at 0 ps of input slew: against the timer the models
  understate how an input's slew adds to its setup time, by up to 2.0, 3.8, 5.1 and 5.5 ps at 20, 40, 80
  and 160 ps of slew (worst at ``host_req_page[8]`` setup, falling, at each corner; measured on the release
  1.0 layout, commit 34161d3); the chip should keep that margin at inputs driven with slow edges. The
  model writer does count those arcs in the ``minimum_period``, which is the clock's least period between
  registers at the worst clock slew of the model's tables (0 to 320 ps). Where the arcs move a least
  period, the model step measures it with them at each of those slews and holds the ``minimum_period`` at
  least at the worst; it stops, writing no model, where the arcs move an output's slack or the least
  period of a clock without a ``minimum_period`` (``cfg_clk``). ``make check-model-period`` runs the step
  on a small case whose full adder sets its clock's least period (``tests/cases/model_period``,
  ``scripts/check_model_period.tcl``).

The models are written by the flow's own timer. On the layout of commit 73f6729, at the two ports where
the model was furthest below the netlist (``host_req_valid`` setup and ``host_req_ready`` hold at SS), that
timer gave the netlist the model's figures within 0.5 ps (one session of that timer on the final database
with the same SPEF and constraints, scripts of commit 806df37): there the two timers differed, not the
model and the layout. This comparison was not repeated on the release layout.

``make check-views-faults`` shows each check failing on damaged views, and passes only if every one fails
with the check's own FAIL line (a crash does not count). It passed, with these faults caught:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - damaged view
     - what the check said
   * - ``pin_moved.lef``
     - ``host_req_valid`` moved 0.5 um along the west edge: its rectangle differs from the layout's
   * - ``pin_layer.lef``
     - ``fwd_valid`` on M6 instead of M4: its rectangle differs from the layout's
   * - ``pin_missing.lef``
     - ``remap_valid`` left out: pin of the layout missing
   * - ``open_m3.lef``
     - the M3 obstruction left out: no obstruction covers the whole outline on M3
   * - ``outline.lef``
     - size 280.500 um wide: outline against the die's 281.502
   * - ``abstract_as_written.lef``
     - the abstract as the abstract writer gives it, before the supply pins are cut down to M9: supply pin
       VDD has a shape on M8
   * - ``ss_scaled.lib``
     - the SS model with the ``fwd_valid`` delays 3% short: setup slack 13.6 ps better than the netlist's
   * - ``ff_mixed.lib``
     - the FF model written in one session with SS and FF loaded: its ``minimum_period`` is the SS figure,
       1168.8 ps against the netlist's 762.1 ps at FF; one port figure is off as well, the setup slack at
       ``remap_ack_map[0]``, rising, 3.5 ps better than the netlist's

Using the models
~~~~~~~~~~~~~~~~

- The models were written from the func view constraints, which are the hand-off SDC without
  ``set_driving_cell``. A driving cell on the clock port would otherwise be counted into every arc. The
  chip's own drivers come on top at the block's pins.
- A model's delay arcs (clock to output, reset to ready) are written without the block's 5% OCV, which
  the chip's derate puts on them as on any cell; its setup and hold checks at the inputs, and its
  ``minimum_period``, already hold the block's derates (the memories' 10% among them, in the period).
  Give the block's cell the chip's usual cell derate, and no other; ``make check-liberty`` matches the
  netlist only so.
- The models' arcs count from their clock pins; the port delays of the view constraints do not enter
  them (an SS model written once without any port delay, on the layout of commit 73f6729, came out the
  same, byte for byte).
- ``area`` in the models is the area of the block's instances (28,976 um2), not its outline; take the
  footprint from the LEF.
- Each model also holds the block's clock insertion, as ``min_clock_tree_path`` and
  ``max_clock_tree_path`` from each clock pin. At 0 ps input slew:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - corner
     - ``core_clk``, earliest to latest register
     - ``cfg_clk``, earliest to latest register
   * - SS
     - 228.3 to 299.9 ps
     - 266.8 to 285.5 ps
   * - TT
     - 175.0 to 232.2 ps
     - 200.7 to 214.5 ps
   * - FF
     - 145.0 to 195.7 ps
     - 161.8 to 173.8 ps

Constraints
~~~~~~~~~~~

``revelry_sce_func.sdc`` and ``revelry_sce_shift.sdc`` stand alone: they source no file, neither the
project's constraints nor the sign-off installation's helper. Clocks, uncertainty, case analysis, derates,
exceptions, drivers and loads are those of ``constraints/func.sdc`` and ``constraints/shift.sdc`` as the
timer reads them on the final layout (``write_sdc``); the composition is ``flow/handoff_sdc.tcl``. Times
are in ps. Port delays depend on the corner, so a session sets the corner before reading the file::

    set view_corner ss      ;# or tt, ff
    read_sdc views/revelry_sce_func.sdc

Derivation of the port delays. Each port budget of ``constraints/ports.sdc`` is the time taken outside the
block, counted from the mean clock arrival at the block's registers (the specification's port budgets: 500 ps
at ``host_req_*``, 625 ps at ``fwd_*`` and ``copy_*``, 440 ps at ``meta_*``, ``upd_*`` and ``remap_*``,
1000 ps of ``cfg_clk`` at ``s_axi_*``, 40% of the ``core_clk`` period in whole ps at the scan ports, 470 ps,
0 at ``test_mode``), and an input may change right after the edge (``-min 0``). With A the mean arrival of
the port's clock at that corner, counted from the clock's edge at its port, the files give:

- an input: ``-max`` budget + A, ``-min`` 0 + A;
- an output: ``-max`` budget - A, ``-min`` 0 - A;
- the bound of the reset ports' assertion (``set_max_delay -ignore_clock_latency``, one period of the clock
  that releases the reset, ``constraints/resets.sdc``) to the outputs: 1176 - A from ``core_rst_n`` and
  2352 - A from ``cfg_rst_n``, A of the output's clock, so that with the output delays above it ends at the
  output's budget, as in the constraints (release 1.5: 1250 - A from both);
- in shift, the reset ports' input delays (2000 to 4000 ps of the 10 ns cycle) + A.

A is the constraints' own measure (``mean_clock_arrival``): the mean over the registers of each clock,
macros and clock gates left out, midway between the early and the late arrival, with the constraints'
BUFx4 driving the clock ports. It is the same in both modes (release 1.7's final layout, from the release
build's ``make views`` log, ``handoff latency``):

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - corner
     - A of ``core_clk``
     - A of ``cfg_clk``
     - ``host_req_*`` input ``-max``
     - ``fwd_*`` output ``-max``
   * - SS
     - 288.6 ps
     - 283.1 ps
     - 788.6 ps
     - 336.4 ps
   * - TT
     - 219.1 ps
     - 212.5 ps
     - 719.1 ps
     - 405.9 ps
   * - FF
     - 180.1 ps
     - 171.0 ps
     - 680.1 ps
     - 444.9 ps

The sign-off constraints count the same budgets from one register, the one nearest the mean
(``at_mean_arrival``, ``-reference_pin``), at that register's late arrival for an input's latest change
and its early arrival for its earliest, and credit an output the clock path it shares with that register.
At SS that register of ``core_clk`` arrives 265.8 ps early and 311.4 ps late, against the mean of 288.6,
and that of ``cfg_clk`` 262.1 and 304.7 against 283.1 (release 1.7). These files count from the mean itself, so an
input's setup and hold here are about 25 ps easier at SS than under the sign-off constraints; outputs
differ by what the shared clock path earns there. Sign-off judges the block with its own constraints; the
hand-off files state the budgets for the chip, which must meet them from the mean arrival.

Pins
----

The signal pins stand on the four edges, each a rectangle at the outline, on the layers that
``flow/settings.tcl`` gives each edge (``pin_layers_horizontal`` on the west and east edges,
``pin_layers_vertical`` on the north and south edges; ``flow/pins.tcl`` places them). Those are the layers
chip routing must reach: it meets each pin on the pin's own layer from outside the outline, since the
block is obstructed on M1 to M7. ``flow/pins.tcl`` keeps the pins off the corners and, on the north and
south edges, clear of the M9 straps, whose via stacks reach the edge rows' rails through M5 and M7.

The figures below are written from the final DEF by ``scripts/integration_figures.py`` into
``doc/integration_layout.rst`` (``python3 scripts/integration_figures.py FINAL.def >
doc/integration_layout.rst``), which is not edited by hand; they come from the release layout (flow of
commit caaf88b). They give the pins by group, the totals by edge and by
layer, the pin rectangles, and the least distance of a pin from a corner and from a strap. The north groups
interleave along the edge (see the table). The supply pins are in Power below.

.. include:: integration_layout.rst
   :end-before: .. supply straps from the final DEF

Clocks
------

Both clocks come from the controller's clock generator beside the DDR PHY and enter at the southwest corner,
on M7 on the south edge: ``core_clk`` (1176 ps, 850 MHz; release 1.5: 1250 ps) at x 4.37 um and ``cfg_clk``
(2352 ps, ``core_clk`` divided by two; release 1.5: 2500 ps) at x 4.50 um. Inside, ``core_clk`` runs from the
corner on a trunk of BUFx16f, and the ``cfg_clk`` tree, which serves only the register file, is delayed at
its root so that its insertion matches ``core_clk``'s (specification, Clocks).

Insertion on the release layout, as the project's routed clock report gave it in the clean-checkout ``make
signoff`` of commit caaf88b (``make route-clock-report``: the late arrival at each register and memory
clock pin, with the constraints' drivers and derates, one session a corner):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - corner
     - ``core_clk``
     - ``cfg_clk``
   * - SS
     - 273.2 to 338.8 ps, mean 318.4, skew 65.7 ps
     - 302.5 to 306.9 ps, mean 304.9, skew 4.4 ps
   * - TT
     - 205.6 to 258.4 ps, mean 240.1, skew 52.8 ps
     - 226.0 to 230.3 ps, mean 228.0, skew 4.3 ps
   * - FF
     - 167.5 to 214.9 ps, mean 196.5, skew 47.5 ps
     - 180.8 to 186.0 ps, mean 182.9, skew 5.2 ps

The memories are clocked 20 ps ahead of the registers' mean on purpose (specification, Clocks), which the
``core_clk`` skew includes. The models' clock-tree paths above give the release layout's trees from a clock
pin at 0 ps slew, without the drivers and the derates.

``cfg_clk`` against ``core_clk`` at the ports. Every rising edge of ``cfg_clk`` must coincide with a
rising edge of ``core_clk`` at the pins, within 20 ps either way. The constraints define ``cfg_clk`` on
its own port as ``core_clk`` divided by two with its edges on ``core_clk``'s there, and time every
crossing between the domains as a synchronous path, so an offset between the pins moves every crossing.
The 20 ps comes from the skew limit: the two trees are built to match within the 60 ps target at the
registers, the limit is 80 ps, and an offset between the pins adds directly to that skew. The crossings
themselves leave more. ``cfg_clk`` late by d takes d from the hold of the paths from ``core_clk`` to
``cfg_clk`` and from the setup of those from ``cfg_clk`` to ``core_clk``; early by d takes it from the
other two. Their worst slack on the final layout, uncertainty included (``make views``, func mode; release
1.1's layout at 800 MHz; release 1.7's figures: runs/release_1_7.rst):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - corner
     - core to cfg, setup
     - core to cfg, hold
     - cfg to core, setup
     - cfg to core, hold
     - ``cfg_clk`` late by at most
     - ``cfg_clk`` early by at most
   * - SS
     - 847.5 ps
     - 51.5 ps
     - 623.4 ps
     - 111.2 ps
     - 51.5 ps
     - 111.2 ps
   * - TT
     - 953.5 ps
     - 31.5 ps
     - 801.1 ps
     - 67.7 ps
     - 31.5 ps
     - 67.7 ps
   * - FF
     - 1009.2 ps
     - 23.3 ps
     - 901.3 ps
     - 42.1 ps
     - 23.3 ps
     - 42.1 ps

So the 20 ps rule binds, with 3.3 ps to spare at FF. Jitter is covered by the constraints' uncertainty
(40 ps setup, 10 ps hold) and must not exceed it.

From release 1.3 the flow holds the crossings to the allowance itself. Its own constraints
(``constraints/flow.sdc``, which synthesis and every layout stage read) set the hold uncertainty between
``core_clk`` and ``cfg_clk``, in both directions, to the 10 ps of the mode constraints plus the 20 ps of
this rule: 30 ps. The timer takes an uncertainty between two clocks in place of the capturing clock's own,
for those paths only, so hold repair closes every crossing to 20 ps beyond the 10 ps, while setup and
the paths within one clock keep the uncertainty above. The mode constraints (``func.sdc``, ``shift.sdc``),
which sign-off and the hand-off views read, keep the 10 ps, so the views and the table above give the true
slack. ``make check-crossings`` reads the views' crossing figures (the ``handoff crossing`` lines of
``flow/handoff_latency.tcl`` in ``views_<mode>_ff.log``) at FF in both modes and fails where the hold of
either direction is under 20 ps, or where a log, a direction or a line cannot be read; ``make signoff``
runs it. ``make check-crossings-faults`` shows it failing on damaged copies of those logs.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` enter beside the clocks, on M5 on the south edge at x 4.33 and 4.43 um. Each
may be asserted at any time and is released through its own domain's two-flop synchronizer, so its release
needs no alignment. Each must stay low for at least 8 cycles of its own clock: 9.41 ns for ``core_rst_n`` and
18.82 ns for ``cfg_rst_n`` (release 1.5: 10 and 20 ns). Four edges are enough (``rst`` asserts at the second
edge, the clock gates open on the next, and every flop then needs one edge with ``rst`` high); the other four
are margin (specification, Resets).

From the cycle a reset port falls, the ready outputs of its domain are low: ``host_req_ready`` and
``upd_req_ready`` for ``core_rst_n``, the AXI4-Lite readies for ``cfg_rst_n``. The port reaches them through
the synchronizer's asynchronous gate, and the constraints bound that path to one period of the clock on which
the reset is released (``constraints/resets.sdc``): ``core_rst_n``, released on ``core_clk`` and gating the
``core_clk`` outputs, to one ``core_clk`` period, 1176 ps; ``cfg_rst_n``, released on ``cfg_clk`` and gating
only the AXI4-Lite readies, which the neighbour samples on ``cfg_clk``, to one ``cfg_clk`` period, 2352 ps
(release 1.5 bound both to one ``core_clk`` period, 1250 ps). To an output the bound ends at the output's
budget; the models hold it as an arc from the reset pin to each ready. The timer that writes the models,
like sign-off's, leaves a flop's clear-to-output arc out (the OpenSTA default), so those arcs are the timing of
the synchronizer's test-mode bypass, which conducts in function too, and not of the assertion through its gate
flop, which is about 80 ps longer; ``make check-reset-assertion`` times that path on the final layout with the
arcs on and holds it to the setup aim over the bound (release 1.7's figures: runs/release_1_7.rst). An
integrator who times the reset assertion from the models adds that difference. After ``core_rst_n`` rises,
``host_req_ready`` and ``upd_req_ready`` rise 260 to 264 ``core_clk`` edges later, once the count banks and
the copy table are swept. With ``test_mode`` high the reset ports act directly on the logic, and in shift the
tester drives them between 20% and 40% of the 10 ns cycle (``constraints/shift.sdc``).

Power
-----

In the LEF the supply pins VDD and VSS are on M9 only: upright straps of both nets over the block's height,
1.6 um wide, every 7.2 um a net, VSS centred at 2.0 um from the west edge and VDD 3.6 um east of each. Their
count, width, positions and extent are in the table below, written from the final DEF with the pin figures
above (same script and layout). Below M9 the block has an M8 mesh of its own (0.4 um straps on its rails,
and 0.5 um straps over each memory), joined to the M9 straps by V8 arrays, and via stacks that join the M9
straps to the M1 and M2 rails and to the memories' M4 pins (``flow/grid.tcl``, specification, Power grid).
Every M8 shape of the block is an obstruction in the LEF. The chip's own grid meets the block on the M9
straps.

.. include:: integration_layout.rst
   :start-after: .. supply straps from the final DEF

The static IR-drop limit is 3% of each rail (``ir_drop_pct`` in ``signoff/revelry_sce.limits.toml``). The
block is one level and takes the whole 3% (specification), so the package and the chip's grid must fit their
drop outside it. The memories' power in that analysis is what each memory's own timing model draws at 850 MHz
(2.415 mW: 2.69 pJ of clock-pin energy a cycle and 0.129 mW of leakage) plus the limits file's ``macro_mw``,
0.25 mW for each ``fakeram7_64x256``: 2.415 mW for each ``fakeram_256x64`` and ``fakeram7_256x32`` and
2.665 mW for each ``fakeram7_64x256``, 51.7 mW for the 21, at or above the specification's estimates scaled
to 850 MHz, 1.91, 1.06 and 2.66 mW (release 1.5, at 800 MHz: 2.28 and 2.50 mW a memory, 0.22 mW of
``macro_mw``). The block's power in the workload at TT is held to at most 67.5 mW; release 1.5 drew 62.74 mW
in the analysis at 800 MHz. Release 1.7's figures: runs/release_1_7.rst.

Feed points assumed. Sign-off feeds each net at the bumps planned for the chip, listed below: 20 bumps a net
on a 50 um grid, VSS 25 um east of VDD, each bump a 16 um pad that feeds every M9 strap of its net under it
at three points along the strap (its centre and 8 um either side), or the nearest strap of its net if none
lies under it: 120 points a net, since each pad covers two or three straps (``power.sources`` in
``signoff/revelry_sce.toml``, written by ``scripts/feed_points.py`` from the final DEF). Fed at these points
the release 1.1 layout dropped 1.99% on VDD (13.9 mV, at a copy-table memory) and 2.42% on VSS (16.9 mV, at
the free-list memory) at 800 MHz in the release sign-off run (``runs/final_signoff.rst``,
``runs/ir_closure.rst``), and the release 1.5 layout, also at 800 MHz, 1.91% and 2.21%
(``runs/release_1_5.rst``); release 1.0, with M9 straps alone, dropped 15.0% and 13.1% at the memory power of
its time. At 850 MHz about 2.05% and 2.38% are expected from release 1.5's figures scaled by the power,
67.5 mW over 62.74 mW; release 1.7's figures: runs/release_1_7.rst. The chip's grid must reach every bump's
pad as planned: a pad that feeds fewer straps, or a bump left out, moves the drop.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - net
     - x (um)
     - y (um)
   * - VDD
     - 25, 75, 125, 175, 225
     - 25, 75, 125, 175
   * - VSS
     - 50, 100, 150, 200, 250
     - 25, 75, 125, 175

Layout and keep-outs
--------------------

The outline is 281.502 x 187.650 um, with its origin at the southwest corner (LEF ``SIZE``, the DEF's die
area; ``CLASS BLOCK``). The whole outline is a keep-out for the chip's cells.

What the GDS draws. Its top cell is ``revelry_sce``, 251 cells in all: the kit's LVT and SLVT cell layouts
merged as instances of their own cells, the routed wires and vias from the final DEF, and the memories as
empty cells of their own names, which stay black boxes: ``fakeram_256x64`` (16 instances),
``fakeram7_64x256`` (4) and ``fakeram7_256x32`` (1). The kit has no layout of the memories, so the chip's
GDS must bring one for each name; the stream step (``flow/stream.py``) refuses any other empty cell. The
rows are closed with filler cells; there is no metal fill, since the flow has no fill step.

Extent. The GDS reaches from (0, -0.04) to (281.502, 187.69) um. Beyond the south and north edges stand
the supply wiring, on every metal layer (0.04 um on M9, the ends of the straps; 0.02 um on M8; 0.012 to
0.027 um on M3 to M7; 0.009 um on M1 and M2, the rails of the edge rows), and the edge rows' cell layouts,
by up to 0.022 um (gate cut). The LEF's obstructions and supply pins show the same extent. The chip keeps
its own shapes on those layers at the kit's spacing from them.

Layers. The LEF obstructs M1 to M7 over the whole block (its routing layers; signals and clocks stop at
M7, ``routing.top_layer``), and the implant layers LVTN, LVTP, SLVTN and SLVTP likewise; on M8 it
obstructs the block's own shapes, the mesh and the via stacks' landing pads (2,629 rectangles); on M9 it
has only the supply straps. Chip routing therefore does not cross the block on M1 to M7, keeps off the
block's shapes on M8, and leaves M9 over the block to the straps.

Memories' typical-only models
-----------------------------

The kit ships one timing view of each memory, at typical (0.7 V, 25 C), and it stands in at SS and FF as
well (``flow/setup.tcl``, ``flow/handoff.tcl``); the constraints give the memories a 10% derate, early
and late, in place of the cells' 5% (``constraints/clocks.sdc``). Every figure that rests on the memories'
timing at SS or FF is therefore an estimate:

- sign-off's setup and hold on paths into and out of the memories, at SS and FF;
- the models' ``minimum_period`` of ``core_clk``, which covers the paths inside the block, memories
  included, and the least period that ``make check-liberty`` compares it with;
- the SRAM clock-to-output in the specification's E3 budget (218 ps typical, 240 ps with the derate).

The models' port arcs do not pass through a memory, since every input is registered at the first stage
inside and every valid/ready output comes from a skid buffer (interface document). The memories' power in
the IR analysis is an estimate as well (limits file), and so the IR figure is one too.

Firmware
--------

Firmware owns the pool of free pages. It fills the block's free-page list by writing one page per
``FREE_PUSH`` write. ``STATUS[16:8]`` gives the number of pages in the list and ``STATUS[1]`` shows a push
still in progress, during which the next write waits with ``s_axi_wready`` low. A push into a full list
(256 pages) is dropped and captured as error 4, so firmware keeps the list below 256 by reading
``STATUS``. It should refill when the list falls below about 64 pages, which is 64 breaks of headroom.

Every page pushed must be free: its count must be zero in the metadata store, and it must not be the
source or destination of a copy. A page that still has a copy entry is not used and is captured as
error 3.

Firmware takes back pages from the release messages on ``upd_rsp`` (``upd_rsp_release`` = 1). A page may
be pushed again only after its release has been received. A decrement with status 1 (zero) on
``upd_rsp`` does not free the page by itself. Its release follows later, after any copy into that page
has been cancelled and retired. Pages also become free through the block's own decrements (a source
whose last copy retires), and these are reported only as release messages. Every page that reaches zero
is released exactly once.

After a core reset: restoring the metadata store
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` alone loses the count cache, with every dirty count not yet written back, so the metadata
store then holds stale counts for the lines that were dirty; the block reports no list of them. It loses as
well the copy entries and the copies in flight, the free-page list, the pending remaps, the queued
forward, copy, remap and update responses, and the counters. ``copy_done``, ``meta_rsp`` and
``remap_ack`` that arrive during the reset or the sweep are ignored (specification and interface,
Resets). The register file keeps answering, with ``STATUS[2]`` = 1 while the core is in reset and
``STATUS[0]`` = 1 during the sweep.

After release, every count reads 0 until the metadata store returns a fill of its line, and the first
request may be offered as soon as the readies rise (260 to 264 ``core_clk`` edges after release). So
firmware must restore the store before traffic resumes, that is before the transaction layer and the
mapping unit offer the block requests again:

- every count line that may have been dirty holds its pages' true counts again; since the block does not
  say which lines those were, firmware rewrites every line whose counts it cannot otherwise trust;
- every free page reads a zero count, as at any time (DRAM cache rules below);
- the free-page list, empty after the reset (``STATUS[16:8]`` = 0), is filled again by ``FREE_PUSH``
  under the rules above, once ``STATUS[0]`` reads 0.

The specification gives no procedure for the pages whose copy had not retired at the reset; that belongs
to the system's recovery around the block. A ``cfg_rst_n`` alone loses only ``CONTROL``, the captured
error and a ``FREE_PUSH`` not yet taken by the core; the store needs nothing then.

Mapping unit
------------

The mapping unit translates each host request and each count update to a page and names its mapping
entry (``map``). It must keep the following rules, which the protocol model assumes.

- At most 8 translated requests, host requests and updates together, may be waiting upstream of the
  block (translated and not yet accepted). The block has 16 pending-remap entries, so at least 8 pending
  maps always have no request upstream and their acks can be sent.
- On ``remap`` (map, old, new) the mapping unit updates the entry, translates later requests with the
  new page, and sends ``remap_ack`` for that map once no request translated with the old page for that
  map can still arrive at the block, host requests and updates alike. Acks are independent per map and
  exactly one per remap.
- A clone increment through map m is sent only when every host request of m has been accepted by the
  block, and m sends no host request until the increment's response. The response's ``upd_rsp_page`` is
  the page to give the new clone. After that response m sends no host request until every remap of m
  received so far has been acknowledged.
- A delete of map m is sent only when every host request of m has been accepted.
- A map handle is reused only after its delete's response and the ack of every remap naming it. A
  remap matched by an update always transfers before that update's response, so the mapping unit knows
  of every such remap when the response arrives.
- A core reset forgets the pending remaps. An ack that arrives during the reset or the sweep is
  ignored, and one that arrives later for a remap transferred before the reset finds no remap waiting,
  which is outside the protocol: such acks are sent before the sweep ends or not at all.

DRAM cache
----------

- Forward requests are executed in the order of the forward port.
- A copy request reads its source only after every forward write that transferred before the copy
  request has been applied. The block makes a copy eligible only after its breaking write has
  transferred, so this rule keeps a copy from reading a source line older than an earlier write. The
  protocol model checks this order between the ports (copy reads after earlier forward writes;
  specification, Model checking), and a DRAM cache that reorders a copy's read ahead of such a write
  breaks it.
- ``copy_done`` is sent once per copy request, after the destination line has been written.
- Metadata fills return in request order, and a fill after a write-back of the same count line returns
  the written data.
- Free pages must read as zero counts in the metadata store.

Scan and test
-------------

``scan_in[15:0]`` and ``scan_out[15:0]`` carry 16 chains, 0 to 14 on ``core_clk`` and 15 on
``cfg_clk``. Shift runs at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` high. With
``test_mode`` high the reset ports act directly on the logic. ``views/revelry_sce_shift.sdc`` holds the
shift constraints, with the scan and reset ports' delays counted as in func; ``scan_out`` is tied low in the
RTL, and the chains are stitched after placement.
