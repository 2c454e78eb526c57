First routing
=============

We took the clock-tree database through global route, repair on the global routes, detailed route, fillers
and a scripted ECO, and streamed the GDS with the kit's cell layouts. Signals and clocks stay on M2 to M7. On
the first floorplan the core routed cleanly, but every marker that the router left lay at a pin row that the
floorplan sets. Four changes to the floorplan and pin scripts, tried in a scratch copy, cleared them and are
now in the floorplan. The flow from that floorplan routes with no marker, and sign-off's routing, placement,
macros, grid, slack, electrical and clocks checks were run on its final layout. Timing rests on extracted
parasitics and on the memories' typical-only views, so the figures are estimates.

Global route
------------

With the platform's reserve of 25% on every layer, the first global route on the flow's floorplan (293.22 x
195.48 um, 100,785 nets) ended 3,159 tracks over the reduced capacity, 2,426 of them on M6, in a column at x
64 to 81 um and y 61 to 195 um:

.. code-block:: text

   M6               891087        333784           37.46%             3 /  0 / 2426
   Total          5759898       1844756           32.03%             6 /  7 / 3159
   [INFO GRT-9011] Tightest area (76.4, 151.6) (78.7, 153.9) um: 112% of what detailed routing can fill

That column is the first column of count-bank memories. Their obstructions cover M1 to M4, so all traffic
between the west strip and the banks crosses them on M6, the only horizontal layer left below the power mesh.
The pins that need the reserve sit on M1 to M4, so M5 to M7 now keep 10%:

======================================  ================  ==================  ==========================
Reserve                                 Over capacity     M6 capacity         Result
======================================  ================  ==================  ==========================
25% on M2-M7                            3,159 tracks      891,087             column over the memories
25%, 5% on M5-M7 over each memory       11,712 tracks     821,903             region cut capacity, dropped
25% on M2-M4, 10% on M5-M7 (kept)       204 tracks        1,160,950           spread over channels
25% on M2-M4, 5% on M5-M7               184 tracks        1,161,299           whole tracks, no gain
======================================  ================  ==================  ==========================

The router stops once every edge over the reduced capacity still has free tracks (GRT-9010), so the last few
hundred tracks stay over the reserve. Detailed routing closes them, as the later runs show.

Repair on the global routes (slew and load, setup, then hold with the flow's 10 ps margin, both corners
loaded) took SS setup from -37.8 ps (TNS -73.6 ps) to +23.5 ps and FF hold from -10.6 ps to +10.0 ps. The
worst path before repair ran from a count bank's ``miss_state`` to the metadata request register through an
AO332x1 driving 8 fF at 208 ps of slew, which sizing mended.

Detailed route on the flow's floorplan
--------------------------------------

The router stopped at once on the free-list memory, which lies on its side (R270):

.. code-block:: text

   [ERROR DRT-0073] No access point for u_break.u_free_list.u_ram.u_ram/rd_out[0] (fakeram7_256x32).
   71 pins have none ... 71 pins of blocks lie on no track of their layer

Turned, its pin row spans y 8.336 to 8.360 um, between the M4 tracks at 8.316 and 8.364 um. Raised by 16 nm
in a scratch copy, the route ran and left 471 markers after five rounds, none in the core:

=================================================  =======  ==========================================
Place                                              Markers  Cause
=================================================  =======  ==========================================
free-list pin row (y 8.3 um)                       149      turned, each pin is reached by a V4 on the pin,
                                                            whose M4 lies 24 nm from the memory's own
                                                            supply strips
north and south pins over a strap                  173      the edge rows' rails lie on the die's edge, and
                                                            the straps' via stacks to them cross M5 and M7
                                                            under the pins
north pins at the ends of the west strip and       146      pins crowded against the memories' halos,
channels (x 60-62, 83, 179-183 um)                          beside the stacks
elsewhere                                          1
=================================================  =======  ==========================================

Sign-off's routing check on that layout agreed (placement, grid and macros passed):

.. code-block:: text

   FAIL  routing      4 of 22 items passed, 771 s
           fail rules/Corner_Spacing/M4: 19 ... VDD and _016366_ at 119.971 8.340 um ...
           fail rules/Lef58CutSpacingTable/V4: 28 ... meta_req_addr[10] and meta_rsp_rdata[106] at 61.380 195.396 um ...
           fail rules/Metal_Spacing/M4: 58 ... VDD and _016354_ at 113.725 8.340 um ...

None of these can be mended after the floorplan. A scratch copy then changed the floorplan and pin scripts:
the free list stands upright (R0) at the same place, the grid is built before the pins, no pin stands within
0.3 um of an M9 strap on the top and bottom edges, and pins keep 0.5 um from the die's corners. Without the
last change one marker was left, a scan input 18 nm from the southeast corner whose wire left the die. The
floorplan now makes all four changes.

Trial of the floorplan changes
------------------------------

This run used the later netlist with clock gates from synthesis (281.50 x 187.65 um). Global route ended
1,503 tracks over the reduced capacity, again at the first column of memories, and 1,491 after repair, all
with free tracks. Repair left -18.6 ps of setup at SS (TNS -21.4 ps) and -5.6 ps of hold at FF on the global
routes. Detailed route closed with no marker.

Fillers then filled every row (705,226 on the first layout; the taps stay), and the extracted layout met
timing in both modes. Its slew limit was broken at 16 pins, the worst by 122.5 ps at ``_095645_/C2``. The first
ECO on the routed database repaired slew (6 cells resized, 5 buffers), setup and hold at both corners (2,595
hold buffers for 300 ends under the 10 ps margin), rerouted the 5,872 nets on changed cells and closed with no
marker:

=====  ======  ===============  ===============  ================  ===============
Mode   Corner  Setup, finished  Hold, finished   Setup, after ECO  Hold, after ECO
=====  ======  ===============  ===============  ================  ===============
func   SS      +36.4 ps         +12.9 ps         +51.4 ps          +28.5 ps
func   FF      +158.6 ps        +0.3 ps          +158.5 ps         +9.9 ps
shift  SS      +4758.8 ps       +12.9 ps         +4758.7 ps        +28.5 ps
shift  FF      +4845.9 ps       +0.3 ps          +4845.9 ps        +9.9 ps
=====  ======  ===============  ===============  ================  ===============

Sign-off on that layout passed routing (no marker, no open or short, nothing above M7), placement, macros,
grid, slack and clocks, and failed electrical on the four pins that the ECO left over the slew limit:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 502 s
           fail slew/func/SS: 4 pins over; worst u_count_side.u_meta_arb.rsp_counts[50]$_DFFE_PP_/SI 0.3596 ns (at most 0.32)
   PASS  slack        45 of 45 items passed, 503 s
   PASS  routing      6 of 6 items passed, 673 s
   PASS  clocks       16 of 16 items passed, 1284 s

Its figures: setup +45.2 ps at SS and hold +8.7 ps at FF, clock skew 64.9 ps, clock-pin slew 58.7 ps (limit
60), port skew 50.2 ps. The ECO's repair reads slew on its own wire estimates, which came out up to 13% under
the extraction on those nets, so it now aims 20% under the limit. It then found 25 pins over that aim (20
cells resized, 26 buffers) and the flow's extracted report shows no slew violation; setup at SS is +50.9 ps
and hold at FF +9.9 ps.

Routed flow
-----------

``make gds route-timing`` on the floorplan with the four changes and the clock tree that taps each memory by
arrival (82,559 cells before the ECO, 281.50 x 187.65 um) gave:

- Global route: 545 tracks over the reduced capacity before repair and 744 after, all with free tracks, again
  at the first column of memories. Repair took SS setup from -36.2 ps to +17.6 ps and FF hold from -17.9 ps
  to +10.0 ps (3,757 hold buffers).
- Detailed route: no marker, no antenna fault.
- Fillers: 604,363, every row full, taps kept.
- The extracted finished layout met setup and hold in both modes with no slew, load or fanout violation.

The ECO with the flow's 10 ps hold margin padded 2,359 buffers for 34 ends, and rerouted 5,445 nets. On
extracted wires the flow's hold came within 1.2 ps of sign-off's in the trial above (9.9 against 8.7 ps at
FF), so the ECO now keeps 5 ps: 634 buffers and 1,503 rerouted nets, with no marker after routing.

=====  ======  ===============  ================  ===============  ================
Mode   Corner  Setup, finished  Hold, finished    Setup, ECO 5 ps  Hold, ECO 5 ps
=====  ======  ===============  ================  ===============  ================
func   SS      +71.6 ps         +10.5 ps          +71.6 ps         +20.4 ps
func   FF      +162.9 ps        +5.7 ps           +162.9 ps        +9.1 ps
shift  SS      +4733.7 ps       +10.5 ps          +4733.7 ps       +20.4 ps
shift  FF      +4831.9 ps       +5.7 ps           +4831.9 ps       +9.1 ps
=====  ======  ===============  ================  ===============  ================

Sign-off's routing, placement, macros, grid, slack, electrical and clocks checks passed on the final layout
of this flow, first with the ECO at the flow's 10 ps margin and then with the committed ECO at 5 ps:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 52 s
   PASS  grid         7 of 7 items passed, 116 s
   PASS  macros       15 of 15 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 513 s
   PASS  slack        45 of 45 items passed, 514 s
   PASS  routing      6 of 6 items passed, 674 s
   PASS  clocks       16 of 16 items passed, 1265 s
   figures: die_area_um2=52824 core_area_um2=52824 cell_area_um2=12338 wire_length_um=9.6732e+05 period_ns=1.25 setup_slack_ns=0.069826 hold_slack_ns=0.008713

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup, 10 ps    Hold, 10 ps     Setup, 5 ps     Hold, 5 ps
=====  ======  ==============  ==============  ==============  ==============
func   SS      +69.7 ps        +21.4 ps        +69.8 ps        +21.4 ps
func   TT      +144.2 ps       +17.1 ps        +144.1 ps       +15.0 ps
func   FF      +165.8 ps       +10.8 ps        +165.8 ps       +8.7 ps
shift  SS      +4780.0 ps      +21.4 ps        +4779.9 ps      +21.4 ps
shift  FF      +4857.1 ps      +10.8 ps        +4857.1 ps      +8.7 ps
=====  ======  ==============  ==============  ==============  ==============

With the 5 ps ECO the layout holds 83,195 cells (12,338 um2; 1,725 cells fewer than with 10 ps) and 17,811
um2 of memories at 57.5% of the core, with 967,315 um of signal wire and none on M1, M8 or M9. Clock skew was
53.4 ps, port skew 24.7 ps, the worst clock-pin slew 25.8 ps and core_clk's mean arrival at SS 307.4 ps. The
flow's extracted hold at FF (+9.1 ps) again came within 0.4 ps of sign-off's (+8.7 ps).

Not checked
-----------

- DRC and LVS on the GDS were not run. The memories have no layout in the kit and stay empty cells in the
  GDS, which sign-off takes as their LEF pins.
- Global route still ends a few hundred tracks over the reduced capacity at the first column of memories,
  with free tracks under every such edge; detailed routing closes it. Only M6 runs horizontally over the
  memories, so removing it would need room between the memory rows or fewer wires from the west strip.
- The ECO repairs on its own wire estimates for the nets that it changes; a second round after extraction
  was not needed here and is not scripted. DRT-1231 (a pin without access point after an ECO) was not met.
- Area in the table of runs is that of the standard cells, taps and fillers aside, plus the memories.
