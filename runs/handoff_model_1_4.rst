Model step: the least period with the arcs between a cell's outputs
====================================================================

``flow/handoff_model.tcl`` stopped whenever the arcs from one output of a cell to another (the full adder
FAx1's CON to SN) changed a clock's least period, since it took the model's ``minimum_period`` to leave
them out. That stopped ``make views`` on the narrowed-halo variant of release 1.3 (``runs/release_1_3.rst``:
``core_clk`` at SS 1103.3 ps with the arcs, 1102.0 ps without), and a later ECO netlist can meet the same
case. This record is of commits cd3ed79 and d4fe4c0 (the step; the second changes its comments only) and 3104d7d
(its test), on branch views14.

What the model's minimum_period is
----------------------------------

Read from the written models and ``report_clock_min_period`` in laypnr 0.25.0 (the flow's timer, which
writes the models):

- The model gives the least period as one ``minimum_period`` group on the clock's pin, a scalar for rise
  and fall. Release 1.3's models have it on ``core_clk`` only (SS 1147.453, TT 880.651, FF 777.089 ps);
  the tool writes none for the generated clock ``cfg_clk``.
- Its value is the clock's least period between registers (``report_clock_min_period``, ports left out)
  at the worst clock slew of the model's tables, 0 to 320 ps, and the tool counts the arcs between
  outputs in it. On the test case below, at SS: the model gave 501.509 ps, and 486.769 ps when the arcs
  were disabled before ``write_timing_model``; ``report_clock_min_period`` gave 500.74 ps with the arcs at
  0 ps of clock slew, 501.51 ps at 20 and 40 ps, and 486.00 ps without them. At FF the model's 258.205 ps
  is the figure at 320 ps (244.95 ps at 0 ps). On the release layout at SS, ``report_clock_min_period``
  gave 1147.44 ps at 0 to 40 ps of clock slew and 1147.45 ps at 80 to 320 ps, against the model's
  1147.453; at FF 777.09 ps at every slew, against 777.089.

So the written ``minimum_period`` already counts the arcs, and a change of the least period by the arcs
is no reason to stop.

The change (commit cd3ed79)
---------------------------

Where the arcs move a clock's least period (more than 0.01 ps at the clock slew of the constraints), the step now
measures that period with the arcs at each slew of the clock's check tables (set at the clock's port)
and holds the model's ``minimum_period`` at least at the worst of them: a figure below it is raised to
it, one at or above it is kept as the tool wrote it. Where the arcs move no least period, nothing is
measured and the figure is the tool's. The step still stops, writing no model, where the arcs move an
output's setup or hold slack (the model's output arcs are the tool's), the least period of a clock whose
pin has no ``minimum_period`` in the model (``cfg_clk``) or that no check table gives slews for, or where
an input check is timed only with the arcs or only without them. The header of the script says so.
``doc/integration.rst`` says it in the part on ``make check-liberty``.

The raising branch and the new stop were each run once on the test case through a wrapper around
``write_timing_model`` that damaged the tool's model before the step read it (a one-off script in the
build folder, not committed): with the model's ``minimum_period`` lowered to 480 ps the step wrote
501.51 ps ("raised to 501.51 ps"); with the ``minimum_period`` group renamed it stopped with "the model
has no minimum_period of clk to carry it". No layout run here needs the raising branch.

The test (commit 3104d7d)
-------------------------

``make check-model-period`` (``mk/views.mk``) links ``tests/cases/model_period/model_period_case.v`` on the
kit's LEF (``make_db.tcl``, unplaced), with the case's own constraints and hand-written parasitics (30 fF
on the adder's carry wire), and runs the model step (``MODEL_WRITER``, by default
``flow/handoff_model.tcl``) at SS, TT and FF. ``scripts/check_model_period.tcl`` then holds each model's
``minimum_period`` to the timer's worst least period with the arcs over the slews of the clock pin's
``min_pulse_width`` table, within 0.02 ps either way, requires the arcs to move it by at least 1 ps, and
every line but the first and the ``minimum_period`` values to equal the tool's own model. Three damaged
copies of each model must fail that check: ``minimum_period`` 10 ps short, 10 ps long, and one check
table's first figure set to 999.

With the new step (``make check-model-period THREADS=4``, 3.4 s): PASS at each corner, all nine damaged
copies caught.

====== ================ ====================================== ==============================
corner minimum_period   least period with the arcs, worst       without the arcs, worst
====== ================ ====================================== ==============================
SS     501.509 ps       501.51 ps (20 ps clock slew)           486.77 ps
TT     335.707 ps       335.71 ps (40 ps)                      325.81 ps
FF     258.205 ps       258.20 ps (320 ps)                     255.34 ps
====== ================ ====================================== ==============================

With the previous step, taken from git (``git show 4953f6b:flow/handoff_model.tcl >
build/tests/handoff_model_old.tcl``, then ``make check-model-period THREADS=4
MODEL_WRITER=build/tests/handoff_model_old.tcl``): FAIL, the step wrote no model at any corner, each time
with "the arcs between outputs change clk least period (500.74 with them, 486.00 without), which the
model's output arcs or minimum_period would leave out" (TT 333.88 and 325.81, FF 244.95 and 239.29).

Release 1.3 layout
------------------

The build was a copy of the release 1.3 build (``cp -a``), in the worktree with the step of commit
cd3ed79. ``make views THREADS=4`` redid the LEF, the six constraint runs, both SDC files and the three
models, and no synthesis or layout stage; the GDS, netlist and SPEF copies were up to date. No model run
logged a least period moved by the arcs, and each gave the release's figures (50 check tables of 25
inputs corrected, at most 3.75 ps at SS, 2.88 ps at TT, 1.51 ps at FF). The three models were written
twice more, with the step as committed in cd3ed79 (``touch flow/handoff_model.tcl``, ``make views``) and
in d4fe4c0.

- ``cmp`` of ``build/views`` with the committed ``views/``: ``revelry_sce_ss.lib``, ``revelry_sce_tt.lib``
  and ``revelry_sce_ff.lib`` identical, in all three runs; ``revelry_sce.lef``, ``revelry_sce_func.sdc`` and
  ``revelry_sce_shift.sdc`` identical as well.
- ``make check-views THREADS=4``, after the first and after the last of those runs: passed, with the same
  figures. ``check_lef`` PASS (835 signal pins, outline 281.502 x 187.650 um, 63421 M8 shapes covered);
  ``check_liberty`` PASS at each corner, 153 figures, the model at most 0.2 ps (SS), 0.1 ps (TT) and
  0.1 ps (FF) better than the netlist and at most 10.9, 7.8 and 6.0 ps worse.
- ``make check-views-faults THREADS=4``, after the first run: passed, all eight damaged views caught
  (``pin_moved``, ``pin_layer``, ``pin_missing``, ``open_m3``, ``outline``, ``abstract_as_written``;
  ``ss_scaled``, 2 figures off, ``fwd_valid`` setup 13.8 ps better; ``ff_mixed``, 1 figure off, its
  ``minimum_period`` 1147.5 ps against the netlist's 776.9 ps).

Not done
--------

- The narrowed-halo variant that stopped the views was not rebuilt, so the step was not run on it. On what
  was measured here, the step would write that model with a ``minimum_period`` at or above the least period
  with the arcs (1103.3 ps there). A figure of 1147.45 ps was given for that model's ``minimum_period``; it
  lies 44 ps above that least period, more than the clock slews explain on the release layout (0.01 ps),
  and was not checked.
- ``make check-model-period`` is not among ``make own-checks`` or CI.
