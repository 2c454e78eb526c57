Crossings at the 20 ps allowance: flow constraints and check
============================================================

The integration notes let ``cfg_clk`` reach its pin up to 20 ps early or late against ``core_clk``. Until
release 1.3 the flow closed the crossings between the two clocks only to the 10 ps hold uncertainty of
``constraints/clocks.sdc``: the ``core_clk``-to-``cfg_clk`` hold at FF on the views was 23.3 ps in release
1.1 and 22.7 ps in release 1.2, and nothing failed a build that ended under 20 ps.

The change
----------

- ``constraints/flow.sdc`` (read by synthesis and every layout stage, not by sign-off or the views) sets the
  hold uncertainty from ``core_clk`` to ``cfg_clk`` and from ``cfg_clk`` to ``core_clk`` to 30 ps: the
  10 ps of ``clocks.sdc`` plus the 20 ps allowance. ``func.sdc`` and ``shift.sdc`` keep 10 ps.
- ``make check-crossings`` (``mk/views.mk``, ``scripts/check_crossings.py``) reads the ``handoff crossing``
  hold lines of ``views_<mode>_ff.log`` in both modes and fails where either direction is under 20 ps, or
  where a log, a direction or a line cannot be read. ``CROSSINGS_LOG_DIR`` points it at another folder.
  ``make check-crossings-faults`` damages copies of those logs and passes only if each damage is caught.

Why these figures: the views' sessions time the final layout and its extraction under the mode's own
constraints, so their slack is the true one, with the 10 ps for jitter already taken; the allowance is the
20 ps left over that. Hold is least at FF on every layout so far (release 1.2: 22.7 ps at FF against 31.1 at
TT and 51.0 at SS). Both modes are read because the notes' rule is stated for the pins whoever drives them;
their hold figures have been equal so far. The logs give 0.1 ps, so a slack of 19.95 ps or more reads as
20.0 and passes.

The timer takes the uncertainty between two clocks
--------------------------------------------------

laypnr on ``5_cts.odb`` of the flow of commit 6e2df1e (placement parasitics, FF), worst hold path of each
crossing, first with the flow constraints of that commit, then with the changed ones:

.. list-table::
   :header-rows: 1

   * - path
     - uncertainty line, before
     - slack
     - uncertainty line, after
     - slack
   * - ``core_clk`` to ``cfg_clk`` (``u_cfg_bridge.core_error_page[20]`` to ``u_regs.s_axi_rdata[20]``)
     - ``10.0 clock uncertainty``
     - 29.4 ps
     - ``30.0 inter-clock uncertainty``
     - 9.4 ps
   * - ``cfg_clk`` to ``core_clk`` (``u_regs.cfg_push_page[8]`` to ``u_cfg_bridge.push_page[8]``)
     - ``10.0 clock uncertainty``
     - 17.8 ps
     - ``30.0 inter-clock uncertainty``
     - -2.2 ps

Setup of the same crossings keeps ``-40.0 clock uncertainty``, and the worst hold paths within
``core_clk`` and within ``cfg_clk`` keep ``10.0 clock uncertainty`` under the changed constraints (10.0 and
10.4 ps of slack). ``repair_timing -hold -hold_margin 10`` in that session added
157 cells and left the crossings at 20.7 and 21.1 ps under the 30 ps. The ``cfg_clk``-to-``core_clk``
crossing had 17.8 ps at this stage under 10 ps of uncertainty, under the allowance before the change.

Synthesis: gatesyn with ``tools/synth.tcl`` and the changed ``flow.sdc`` printed no SDC-002 and the same
warnings as before, and wrote a netlist equal byte for byte to the one of the unchanged constraints.
``flow/checks.tcl`` in the flow mode on ``4_place.odb``: constraints, endpoints, macros and supplies pass.

The flow from the clock tree on
-------------------------------

The stages from ``5_cts`` to ``8_eco`` run again on the placement of commit 6e2df1e with the changed
constraints (4 threads), then the views' sessions at FF in both modes, and func at SS and TT:

.. list-table::
   :header-rows: 1

   * - figure
     - flow constraints of 6e2df1e
     - changed
   * - ``core_clk`` to ``cfg_clk`` hold, FF, func and shift
     - 33.0 ps
     - 45.1 ps
   * - ``cfg_clk`` to ``core_clk`` hold, FF, func and shift
     - 24.0 ps
     - 39.8 ps
   * - the same two at TT (func)
     - 43.5 / 49.6 ps
     - 57.0 / 71.2 ps
   * - the same two at SS (func)
     - 59.0 / 94.0 ps
     - 81.1 / 125.9 ps
   * - hold cells inserted, clock tree / global route / ECO stage
     - 2,803 / 1,419 / 204
     - 2,894 / 1,408 / 205
   * - func setup WNS at SS, final extraction (``flow/route_report.tcl``)
     - 69.4 ps
     - 41.7 ps
   * - cells, area
     - 73,558, 11,481 um2
     - 73,636, 11,486 um2

The new worst setup path lies within ``core_clk`` in count bank 2 (``r_in_w`` to ``chk_rsp_count[13]``),
away from the crossings: the extra hold cells at the clock tree move the later stages. Sign-off was not run
on this layout.

The check on release 1.2 and on damaged logs
--------------------------------------------

``make check-crossings CROSSINGS_LOG_DIR=<release 1.2 build>/eco/logs`` (the ECO'd layout's views)::

   check_crossings: func ff core_clk -> cfg_clk hold slack 22.7 ps PASS (limit 20 ps)
   check_crossings: func ff cfg_clk -> core_clk hold slack 42.0 ps PASS (limit 20 ps)
   check_crossings: shift ff core_clk -> cfg_clk hold slack 22.7 ps PASS (limit 20 ps)
   check_crossings: shift ff cfg_clk -> core_clk hold slack 42.0 ps PASS (limit 20 ps)
   check_crossings: PASS, 4 crossings of .../eco/logs with at least 20 ps of hold

``make check-crossings-faults`` on the same logs (exit 0)::

   check-crossings-faults: as read (exit 0): check_crossings: PASS, 4 crossings of build/views/faults/crossings/as_read with at least 20 ps of hold
   check-crossings-faults: slack_under_limit caught: check_crossings: func ff core_clk -> cfg_clk hold slack 19.9 ps FAIL (limit 20 ps)
   check-crossings-faults: direction_missing caught: check_crossings: shift ff cfg_clk -> core_clk hold: FAIL, missing from build/views/faults/crossings/direction_missing/views_shift_ff.log
   check-crossings-faults: log_missing caught: check_crossings: shift ff: FAIL, no log build/views/faults/crossings/log_missing/views_shift_ff.log
   check-crossings-faults: slack_unparsed caught: check_crossings: func ff: FAIL, unparsed line views_func_ff.log:27: 'handoff crossing: func ff cfg_clk -> core_clk hold slack INF ps'
   check-crossings-faults: corner_mismatch caught: check_crossings: func ff: FAIL, line views_func_ff.log:25 is of func tt: 'handoff crossing: func tt core_clk -> cfg_clk hold slack 22.7 ps'

The check alone on the copy with 19.9 ps (``CROSSINGS_LOG_DIR=build/views/faults/crossings/slack_under_limit``)
ends ``check_crossings: FAIL, 1 failure in 4 crossings`` and make exits 2. With ``CROSSING_HOLD_LIMIT=0``
the fault target itself fails: ``slack_under_limit NOT caught (exit 0)``.
