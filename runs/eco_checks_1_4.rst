Release 1.4 ECO checks
======================

Three project checks for the metal-only ECO of release 1.4, in ``mk/eco_checks.mk``. Each reads the start
(``ECO_START_DIR``, default ``build/flow``: its ``final/revelry_sce.*`` and ``8_eco.odb``) and the ECO's layout
(``ECO_DIR``, default ``build/eco``: ``final/revelry_sce.*`` and ``8_eco.odb``); logs, dumps and the bad inputs
of the ``-faults`` targets go to ``ECO_CHECKS_DIR`` (default ``build/eco_checks``). The first runs, before the
ECO's layout existed, are in Runs; the runs on the ECO's layout follow them (Runs on the ECO layout).

The checks
----------

Start (``make eco-start-check``)
   ``scripts/eco_start_digest.py`` recomputes the sha256 of ``$(ECO_START_DIR)/final/revelry_sce.v``, ``.def``
   and ``.gds`` and compares them with the committed ``eco/start_1_3.sha256``, naming each file that differs.
   The netlist and the DEF are hashed whole: the DEF holds no date or tool-version line (its lines are the
   DEF syntax ``VERSION 5.8``, the header and the design's sections; no ``HISTORY`` and no comment line), so
   nothing is stripped, and a DEF that has a ``HISTORY`` or comment line stops the script (status 2) rather
   than being hashed or stripped unread. The GDS is hashed with the twelve date values of its ``BGNLIB``
   record and of every ``BGNSTR`` record (228 in release 1.3) set to zero; every other byte as written.
   ``make eco-start-digest`` wrote the committed file from the clean-checkout release build of commit 855dbd5
   (``/var/cache/rel13_build/flow/final``, ``ECO_RELEASE_FINAL``, read only).

Supply shapes (``make eco-check-supply``)
   ``scripts/supply_shapes.tcl`` (laypnr) reads each DEF with the kit's LEF, finds the supply nets by their
   signal type (POWER, GROUND: VDD and VSS) and writes one line per shape or connection: the ports' shapes,
   every special wire (layer, wire and shape type, box) and special via (cut layer, via, origin) on every
   layer, any regular wiring of those nets (segments and vias), the definition of every via those shapes use
   (each box on its layer), and every instance's supply pins with the net each connects to.
   ``scripts/compare_supply.py`` compares the start's and the ECO's lines as multisets, prints the counts by
   kind, net and layer in both layouts and every difference (``-`` in the start only, ``+`` in the ECO only;
   the make target shows the first ``ECO_SUPPLY_SHOWN`` = 200, the log ``supply_check.log`` all of them).
   Variables: ``ECO_SUPPLY_START_DEF`` (``$(ECO_START_DIR)/final/revelry_sce.def``) and ``ECO_SUPPLY_DEF``
   (``$(ECO_DIR)/final/revelry_sce.def``).

ECO spares (``make eco-check-spares``)
   ``scripts/check_spares.tcl`` with ``CHECK_SPARES_USED=$(ECO_SPARES_USED)`` (``eco/spares_used.csv``, written
   by the ECO stage) on ``ECO_SPARES_DEF`` (the ECO's final DEF) and on ``ECO_SPARES_DB``
   (``$(ECO_DIR)/8_eco.odb``, which alone carries dont_touch); both must pass. A listed spare is held to the
   spare table (present, same master, place and orientation, LVT) and to the list: the listed master, every
   signal pin listed, each on exactly its listed net (names compared without DEF escapes). Every spare not in
   the list keeps every release 1.3 rule of the check, dont_touch included; a tie may drive only its own
   group's spare inputs, and no pin of a used spare. Without ``CHECK_SPARES_USED`` the script is the release
   1.3 check: ``make check-spares`` and ``make check-spares-faults`` on the start wrote the same logs, byte for
   byte, before and after the change.

Runs
----

All on commit 134c4e7 unless said, on the start in ``build/flow`` rebuilt as below.

Rebuild of the start. ``/var/cache/rel13_build`` copied to the build folder (``cp -a``), its ``6_1_global*``,
``6_route*``, ``7_finish*``, ``8_eco*`` and ``final/`` deleted, and ``make gds THREADS=4 ROUTE_THREADS=4`` run
at commit 4953f6b (whose flow inputs equal 855dbd5's): make started at ``6_1_global`` (no synthesis, no
earlier stage) and ended in 90 s. The final netlist, DEF and SPEF are byte-identical to the release build's;
the GDS differs in its dates only. ``make eco-start-check`` on it: **PASS** (3 of 3 equal). This rebuild at
other thread counts than the release's 8 is therefore not a failing case: the router gave the same layout.
The same held for a second copy of stages 1 to 5 routed with ``make gds FLOW_DIR=build/flow_r2 THREADS=2``
(the route logs say 2 threads; ``ROUTE_THREADS`` alone does not reach the routed stages when ``THREADS`` is
given on the command line, since that overrides their target-specific value): **PASS**, netlist, DEF and SPEF
byte-identical. The failing case of the start check is the damaged copy below.

==========================  ==============================================================  ===================
target                      case                                                            result
==========================  ==============================================================  ===================
eco-start-check             rebuilt start (THREADS=4 ROUTE_THREADS=4)                       PASS
eco-start-check (script)    ``build/flow_r2/final`` (THREADS=2)                             PASS
eco-start-check-faults      DEF copy with ``_062797_`` (INVx1) moved one site (54) east,    check FAIL on the
                            netlist and GDS linked                                          DEF alone; target
                                                                                            PASS
eco-check-supply            ECO layout absent                                               FAIL, cannot run
eco-check-supply-faults     start against itself                                            PASS (1,603,484
                                                                                            lines equal)
eco-check-supply-faults     VDD ``via5_6`` at (135200, 70704) moved one M5 track (48)       check FAIL on that
                                                                                            via alone
eco-check-supply-faults     regular M3 wire and VIA34 added to VSS (a NETS entry)           check FAIL on those
                                                                                            alone; target PASS
eco-check-spares            ``eco/spares_used.csv`` absent                                  FAIL, cannot run
eco-check-spares-faults     start with ``tests/cases/eco_spares_none.csv``, DEF and         PASS, PASS
                            database
eco-check-spares-faults     test layout with ``tests/cases/eco_spares_used.csv``            PASS
eco-check-spares-faults     list copy: ``spare_0_nand2_1/A`` listed on ``_031862_``         check FAIL on that
                                                                                            pin alone
eco-check-spares-faults     list copy: the ``spare_0_nand2_1/Y`` row left off               check FAIL on that
                                                                                            pin alone
eco-check-spares-faults     list and layout with ``spare_0_nand2_1/B`` left on              check FAIL on
                            ``spare_0_lo``                                                  ``spare_0_tielo``
                                                                                            driving a used
                                                                                            spare, alone
eco-check-spares-faults     test layout with the unlisted ``spare_0_nand2_0/A`` cut from    check FAIL on that
                            its tie                                                         input alone;
                                                                                            target PASS
check-spares                start, DEF and database (the release 1.3 check)                 PASS, as before
check-spares-faults         the release 1.3 fault cases                                     PASS, as before
==========================  ==============================================================  ===================

The start's supply nets, from the supply check's counts: VDD and VSS, 688,147 instance supply pins each;
special vias V1 1,464 / 1,463, V2 and V3 7,388 / 7,244, V4 to V7 10,394 / 10,423, V8 10,814 / 10,877 (VDD /
VSS); special wires M1 and M2 1,464 / 1,463, M5 and M6 10,394 / 10,423, M8 10,450 / 10,463, M9 39 / 39; no
regular wiring; 41 via definitions used. The test layout (``scripts/eco_spares_test_layout.tcl``) is the
start's DEF with ``spare_0_nand2_1``'s A and B moved from ``spare_0_lo`` to ``_031299_`` (output of the AND2
``_077331_``) and ``_031862_`` (output of the OAI22 ``_077894_``), and its Y on a new net ``eco_test_nand2_y``;
the connections only, not routed.

A start built otherwise
-----------------------

The digest check runs first in the ECO stage's recipe (``mk/eco.mk``), so the stage itself refuses a start
that is not release 1.3's. Seen once on a start built from a changed flow input: in a scratch worktree of
commit 1ab69bd with ``flow/settings.tcl``'s ``setup_margin`` set to 110 ps in place of 100 (the margin that
the clock-tree, global-route and ECO stages aim setup repair at), the copy of the release build above was
rebuilt from ``5_cts`` with ``make gds THREADS=4 ROUTE_THREADS=4``. ``make eco-start-check`` then failed on all
three files (``revelry_sce.v``, ``revelry_sce.def`` and, dates set to zero, ``revelry_sce.gds`` differ from
``eco/start_1_3.sha256``), and ``make eco`` stopped in its first step with the same three lines (make exit 2),
before the ECO script ran.

Runs on the ECO layout
----------------------

On the ECO's layout of eco/urgent_exempt.tcl (commit 9f3eb5a, written to ``build/eco_b``): ``make
eco-check-spares``: **PASS** on the DEF and on the database, 18 used spares (55 pins) held to
``eco/spares_used.csv`` and 1,206 others to the release 1.3 rules, 68 groups, chain lengths 944 or 945
(``core_clk``) and 133 (``cfg_clk``) as in release 1.3. ``make eco-check-supply``: **PASS**, the supply nets
equal the start's in 1,603,484 shapes, via definitions and connections, with no regular wiring on either.
The release runs are in ``runs/release_1_4.rst``.

Open
----

- A used spare's dont_touch flag is not checked either way (the ECO lifts it only while it rewires, and
  puts it back); the used spares' own rules beyond their connections (a used flop's clock or scan links) are
  covered by sign-off's ``[frozen]`` clock tree and the ECO's scan flush, not by this check. The chain rules
  stay as in release 1.3: 16 chains ending at their ports, the core_clk chains balanced within one flop.
- A listed pin on no net fails; the list has no way to say that a used spare's pin is left open.
