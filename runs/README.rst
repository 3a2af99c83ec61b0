Runs
====

Every run below is of 2026-12-23 or, from ``c4cd7be`` on, of 2026-12-24,
and runs D, E and F and their trials of 2026-12-25, named by the time (UTC) at which its RTL was
read, or by its commit. Up to
``b80593c``, slack is from ``estimate_parasitics -placement`` with ideal
clocks, before any setup repair; later rows name their stage and
parasitics. Setup is at ss_100C_1v60, hold at ff_n40C_1v95. Area is the
design area (cells, taps and macros) and its utilization of the core.
Overflow is from a global route, outside the flow up to ``b80593c``. The
DRC column gives the detailed router's own count where a run got that
far.

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 12 10 8 6 14

   * - run
     - settings
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
   * - 17:51
     - ``SEGMENTS`` = 16, ``-noabc``, ``ABC_AREA = 1``
     - synthesis, 136,159 cells
     -
     -
     -
     -
     -
     - 3.93 mm2
   * - 18:10
     - as above, plan's outline
     - floorplan, failed (PSM-0069)
     -
     -
     -
     -
     -
     - 4.11 mm2, 57%
   * - 18:39
     - ``SEGMENTS`` = 8, stock mapping, timing-driven placement
     - global placement, stopped by hand
     -
     -
     -
     -
     -
     -
   * - 18:39
     - as above, plain placement
     - repair, failed (RSZ-3006)
     -
     -
     -
     -
     -
     -
   * - 18:39
     - as above, gain buffering before repair
     - placed
     - -9.717
     - -5632.0 (3,642 endpoints)
     - +0.252
     -
     -
     - 4.16 mm2, 46%
   * - 19:37
     - as above, through ``make place``
     - placed, floorplan check failed (pins moved)
     -
     -
     -
     -
     -
     -
   * - 20:05
     - ABC's area script, no adder map, firm pins
     - placed, floorplan check passed
     - -3.416
     - -132.2 (223 endpoints)
     - +0.365
     -
     -
     - 4.19 mm2, 46.0%
   * - 20:05
     - as above, setup repair after the design repair
     - placed, floorplan check passed
     - -0.404
     - -5.9 (72 endpoints)
     - +0.363
     - 48
     -
     - 4.19 mm2, 46.0%
   * - b80593c
     - committed tree in a CI clone (``.ci/run``, 15 cores), slack from the flow's report after the placement repair
     - placed, floorplan check and early sign-off passed
     - -0.54
     - -10.57
     -
     -
     -
     - 4.19 mm2, 46%

   * - 23:17 (``e98ba16`` RTL)
     - as ``b80593c``, 8 threads
     - placed; global route of the placement failed
     - -0.545
     - -10.57
     - +0.055
     - 1,140
     -
     - 4.19 mm2, 46.0%
   * - 23:17, stock tree
     - as above, stock clock tree, test inputs timed for setup
     - clock tree, repair stopped by hand at -7.27 ns
     - -9.511 (before repair)
     - -1440.6
     -
     -
     -
     - 4.26 mm2, 47%
   * - 00:08 (``c4cd7be`` settings)
     - routability-driven placement, 4 threads
     - placed
     - -0.355
     - -11.87
     - +0.055
     - 0 (placement alone)
     -
     - 4.21 mm2, 46.2%
   * - 00:08, trunk
     - as above, ``flow/clock_trunk.tcl``, setup from test inputs left out
     - clock tree and repair
     - -0.867 (placement parasitics)
     - -16.3
     - +0.104 (report script)
     -
     -
     - 4.29 mm2, 47.1%
   * - 00:08, 30 iterations
     - as above, stock global route
     - global route failed (GRT-0116)
     -
     -
     -
     - 239
     -
     -
   * - 00:08, 50 iterations
     - as above, ``33b7fba``
     - global route passed, repair with its parasitics stopped by hand; antenna repair stopped (GRT-0183)
     - -1.961 (global route, before repair)
     - -594.4
     -
     - 0
     -
     -

   * - 00:08, ``29c5db9``
     - as above, no repair at global route, clock rules off but the trunk's, one antenna pass with margin
     - global route and antenna repair passed (16 nets over the rule)
     - -2.462 (global route)
     - -413.5
     - -0.445 (global route)
     - 0
     -
     - 4.33 mm2, 47.5%

   * - 00:08, ``29c5db9``, detailed route
     - as above, stock detailed routing, 14 threads
     - detailed route stopped unfinished
     -
     -
     -
     -
     - 48,738 after pass 3
     -

   * - 00:08, ``29c5db9``, detailed route again
     - as above, 10 threads, to the end
     - detailed route passed, then the stock antenna rounds
     -
     -
     -
     -
     - 0 after pass 10
     -

   * - 08:13, ``6dd91b8`` (RTL freeze)
     - freeze outline, setup margin 0.5 ns after the tree, antenna rounds after routing in the post-route stage
     - routed; post-route timing repair stopped by the tool
     - -2.824 (routed, extracted)
     - -138.93
     - -0.261 (routed, extracted)
     - 0 (37 iterations)
     - 0
     - 4.33 mm2, 45%

   * - 17:08, ``3fd890f``, run C
     - clean clone, ``make NUM_CORES=12 signoff`` (``signoff-run.rst``)
     - GDS; sign-off run unfinished at the end of the session (rtl failed, antenna open)
     - -2.89 (final report)
     - -131.38
     - -0.254 (ff, final SPEF)
     - 0
     - 0
     - 4.36 mm2, 45.3%

   * - 17:30, ``6dd91b8``, post-route sizing trial
     - routed database of the row above, ``make eco-sizing`` sessions by hand (``90c3312``), 2 to 3 threads
     - sized; detailed route of the 4,322 nets on resized cells stopped by hand in pass 3 (13,200 violations after pass 2)
     - -1.102 (old routes' parasitics)
     - -36.93
     - -0.261 (old routes' parasitics)
     - congestion left (GRT-0115)
     -
     - 1,489 cells resized

   * - 02:00, run D (``0612876`` to ``a7b2890``)
     - layer values scaled per corner, 20% capacitance margin, design
       repair after the tree and at global route, port taps, stage by
       stage (``scaled-parasitics.rst``)
     - clock tree and repair; global route overflowed (468 after 80
       iterations, GRT-0116)
     - -1.557 (after the tree, scaled placement parasitics)
     - -7.6
     - +0.15 (repair target)
     -
     -
     - 45%

   * - t1 to t3 (``4424d35`` working tree)
     - density 0.40, 0.40 with the router's congestion in placement, 0.35;
       4 threads each (``placement-density.rst``)
     - global route
     - -0.890, -2.760, -0.940 (after the tree, repair table)
     - -17.3, -795.3, -13.1
     - -0.64 (t1), -0.26 (t3) at global route
     - 0 (t1, 27 iterations), 0 (t3, 33 iterations)
     -
     - 46% (t3, global route)

   * - run E (t3 carried on, ``9c73419`` and ``32bdc20``)
     - density 0.35, two post-route antenna rounds, ``make signoff`` from
       the detailed route on, 13 threads (``run-e.rst``)
     - GDS and a whole sign-off run: SIGNOFF FAIL (19 checks pass)
     - -2.29 (sign-off, ss)
     - -58.45 (98 endpoints)
     - -0.350 (ss), -0.241 (ff)
     - 0 (33 iterations)
     - 0; final database: 3 trunk nets open, 7 min-area shapes
     - 46.4% final

   * - t4 (``7a4337f``)
     - t3 with rebuffer chains removed after the placement and tree repairs
     - clock tree
     - -1.12 (after the tree, the stage log's last worst path; t3 read -1.20)
     -
     - +0.150 (repair target)
     -
     -
     -

   * - run F (clean clone of ``cd5474a``)
     - ``make signoff``, 11 threads; chain removal and the post-route stage
       of ``5bccfc4`` (``run-f.rst``)
     - GDS and a whole sign-off run: SIGNOFF FAIL (20 checks pass)
     - -2.07 (sign-off, ss)
     - -85.9 (120 endpoints)
     - -0.936 (ss), -0.386 (ff), trunk open
     - 0 (24 iterations)
     - 0; final database: 2 trunk nets open, 1 min-area shape
     - 46.4% final

   * - run F, second pass (``584ea59``)
     - the same clone moved to ``584ea59``: trunk nets routed again whole,
       with their rule, after the antenna rounds (``run-f.rst``)
     - post-route stage to a whole sign-off run: SIGNOFF FAIL (22 checks
       pass)
     - -2.07 (sign-off, ss)
     - -80.23 (113 endpoints)
     - -0.499 (ss), -0.233 (ff)
     -
     - 0; final database: no open, 181 spacing markers at drc along the
       trunk
     - 46.4% final

   * - e1 to e3 (run E's routed database)
     - slew and hold repair on the extraction, incremental route
       (``post-route-repair.rst``)
     - detailed route, 0 violations (e1, e2)
     - -2.577 (e2, sign-off, ss)
     -
     - -0.909 (e2, ss), trunk open
     -
     - 0
     -
   * - ECO 2 (run F's routed database)
     - rounded output; 129 cells added, 102 removed, none moved
       (``eco2.rst``)
     - GDS; sign-off in parts, equiv, rtl, frozen and routing pass
     - not run
     - not run
     - not run
     - incremental
     - 0
     - unchanged outline
   * - ECO 1 (run F's routed database)
     - coring threshold; 294 cells added, 140 removed, none moved
       (``eco1.rst``)
     - detailed route, stopped in its third pass (DRT-1231)
     - not run
     - not run
     - not run
     - incremental
     - 3,791 after the second pass
     - unchanged outline

   * - relays (uncommitted tree on ``e80d542``, 2026-12-26)
     - ``advance`` decided three cycles ahead through relay chains, coarse
       take path through two relays each way; ``make place``, 3 threads
       (``advance-relays.rst``)
     - placement
     - -1.33 (placement parasitics)
     - -86.77
     -
     -
     -
     - 45% after placement
   * - e5, e6 (run F's routed database)
     - ``flow/post_route.tcl``: extraction in its own session, design,
       setup and hold repair, incremental route (``post-route-repair.rst``)
     - e5: setup repair, stopped (GRT-0013); e6: detailed route 0
       violations, then first antenna round stopped (GRT-0183)
     - -1.464 (flow's view, ss)
     -
     - +0.100 (flow's view)
     -
     - 0 (e6)
     -

   * - e7 (run F's routed database)
     - as e6, routed database kept; antenna round with the trunk nets held
       as supply nets
     - detailed route, 0 violations; antenna round crashed (signal 11)
     - -1.48 (sign-off, ss)
     - -53.15 (112 endpoints)
     - -0.294 (ss), -0.170 (ff)
     -
     - 0; 241 antenna nets (no round ran)
     - 1,081 cells added
   * - t10 (run F's placed database)
     - inverter trunk with a tap per stage, gate taps without a tree,
       balancing legalized (``clock-tree-closure.rst``)
     - clock tree and its repair
     - -0.728 (ss, placement parasitics)
     - -11.2 (the repair's end)
     - +0.312 (ss), +0.113 (ff)
     -
     -
     - 45%
   * - t8 (run F's floorplan)
     - read-capture flops fixed beside their pins (``closure-runs.rst``)
     - placement (the first attempt stopped on DPL-0033)
     - -3.16 (placement parasitics)
     - -440.3
     -
     -
     -
     - 44.3%
   * - t7 (run F's placement)
     - trunk diodes, the tree stage again (``closure-runs.rst``)
     - detailed route, not converged when recorded
     -
     -
     -
     - 0
     - 43,955 after the second iteration
     -
   * - G1 (``9ce15e9``, squares and banks)
     - density 0.50, old ``advance``
     - placement, stopped
     - -5.65 (``u_level1/u_ram_2/advance``)
     - -334.3
     -
     -
     -
     - 108,581 cells for the size check
   * - G2 (``70bb393``)
     - closure RTL with relays, density 0.50
     - global route (0 overflows after 48 iterations, 12.21 m of wire);
       its repair stage run again after G3's stop
     - -3.96 placed, -2.45 after the tree
     - -250.8 placed
     -
     - 0
     -
     -
   * - G3 (``70bb393``)
     - as G2, density 0.35
     - global route (0 overflows after 26 iterations, 12.62 m of wire),
       then stopped in antenna repair (ODB-0373)
     - -4.13 placed, -2.28 after the tree, -3.81 after the route repair
     - -340.2 after the route repair
     - -0.20 (the flow's view)
     - 0
     -
     -
   * - G4 (``a953cd7``)
     - G2's synthesis, an inclusive region for the coarse engine
     - detailed placement stopped (DPL-0036)
     - -2.42 after the placement repair
     - -300.7
     -
     -
     -
     -
   * - G5 (``4d6dbdf``, CI's clone)
     - closure RTL with the squarer change, density 0.50, restructured
       clock tree
     - global route, stopped (GRT-0116) with 384 overflows after 80
       iterations at the south macros' read-port edge (12.22 m of wire)
     - -2.31 placed (functional mode), -1.06 after the tree
     - -126.5 placed
     - +0.458 (ss), +0.107 (ff) after the tree
     - 384
     -
     -
   * - G6 (G5's tree database, south row 0.2 um lower)
     - G5 with the read-port edge of ``eda8419`` and the trunk at the
       default rule
     - post-route stage, stopped in its first antenna round
     - -1.82 at global route, -1.188 after the post-route repair
     - -335.0 at global route
     - +0.101 after the post-route repair (its own view)
     - 0
     - 0
     -
   * - H1 (clean clone of ``eda8419``, see ``run-h1.rst``)
     - closure RTL, read-port edge 0.6 um above a tile line, trunk at the
       default rule, post-route stage of ``c964270``
     - sign-off (SIGNOFF FAIL, 21 checks passed); ECO 2 built on its fourth
       attempt and signed off in part; ECO 1 killed for memory
     - -0.43 after the tree, -2.06 at global route, -1.047 at sign-off
     - -32.69 at sign-off
     - -0.088 (ss), -0.012 (ff) at sign-off
     - 0
     - 0
     - 46.9%
   * - H2 (clean clone of ``c01eea5``, see ``closure-runs.rst``)
     - H1 with the coarse engine in a region at the strip's east end
       during global placement (cell density 0.45), three diode rounds
     - global route, stopped by hand
     - -1.483 placed (after repair), -1.011 after the tree's repair,
       -4.05 on the tree database
     - -219.17 on the tree database (before the tree's repair)
     -
     -
     -
     -
   * - H3 (clean clone of ``1189dc3``)
     - the region at a cell density of 0.30 (x from 3,937 um)
     - global route, stopped by hand
     - -2.147 placed (after repair), -0.592 after the tree's repair,
       -0.62 on the tree database
     - -21.25 on the tree database
     -
     -
     -
     -
   * - H4 (clean clone of ``b12c724``, see ``run-h4.rst``)
     - H1's flow without the region, three diode rounds, FIRM cells kept
       through the repairs, 7 threads
     - base sign-off; ECO 2 built
     - -0.354 after the tree, -1.232 after the post-route repair, -0.78
       in the flow's final report
     - -16.45 in the flow's final report
     - +0.034 after the post-route repair (its own view)
     - 0
     - 0
     -
   * - H5 (clean clone of ``7b42400``, see ``run-h6.rst``)
     - local ``advance`` copies in the coarse engine, tree built with
       ``-repair_clock_nets``, 8 threads
     - GDS; not signed off
     - -2.279 placed (after repair); -1.000 after the tree (return
       buffers); -0.296 after the post-route repair; -0.22 in the flow's
       final report
     - -0.37 in the flow's final report
     - +0.100 after the post-route repair (its own view)
     - 0
     - 0
     -
   * - H6 (clean clone of ``964064b``, see ``run-h6.rst``)
     - H5, and the return buffers' line ends a cycle ahead, SRAM write
       clocks delayed after the tree, 7 threads
     - base sign-off; ECO 2 built
     - -1.527 placed (after repair); +0.032 after the tree; -0.090 after
       the post-route repair; -0.806 at sign-off (5 endpoints)
     - -2.357 at sign-off
     - passes at sign-off, every corner
     - 0
     - 0
     -
   * - H6b (H6's results, ``b204816`` and ``b4ea342``)
     - a second post-route round after the diode rounds
     - post-route round 5_5, stopped twice (EST-0104); reverted
     - -0.806 on H6's routed database with sign-off's extraction rules
     -
     -
     -
     -
     -
   * - H7 (clean clone of ``62b8cb2``, see ``run-h7.rst``)
     - H6, and ``STATUS`` through a flop without a reset, ``scan_en``
       timed in the shift mode, 12 threads
     - base sign-off
     - -1.033 placed (after repair); -0.17 after the tree; -2.10 at global
       route; -0.657 after the post-route repair; -0.534 at sign-off (21
       endpoints)
     - -4.973 at sign-off
     - passes at sign-off, every corner, both modes
     - 0
     - 0
     -

Records
-------

- ``synthesis-mapping.rst``: mapping and the size check, adders
- ``outline.rst``: outline from the first synthesis
- ``flow-checks.rst``: the flow's own checks, first failures and a bad input
- ``placement-timing-driven.rst``: the stalled repair in global placement
- ``pins-moved.rst``: pins moved by the stock pin placer, caught by the
  floorplan check
- ``placement.rst``: the placed design, its worst paths and congestion
- ``own-checks.rst``: the four-state and scan-shift simulations and their bad inputs
- ``ci.rst``: CI from a clean copy, with the time of each step
- ``placement-routability.rst``: the west-region hot spot and routability-driven placement
- ``clock-tree.rst``: stock tree against the planned trunk, the stalled repair, the clock-gate enables
- ``global-route.rst``: overflow along the south macros after the tree, and 50 iterations
- ``detailed-route.rst``: the 29c5db9 route read by rule and place, and run to 0 violations
- ``freeze-run.rst``: the run of the RTL freeze on its outline, and where the post-route repair stopped
- ``signoff-run.rst``: run C, ``make signoff`` from a clean clone, and its sign-off items
- ``post-route-sizing.rst``: sizing against the routed extraction, and the slow incremental route after it
- ``layer-parasitics.rst``: the flow's layer values against sign-off's
  extraction rules, and the repair margins
- ``scaled-parasitics.rst``: run D, the flow with scaled layer values to
  global route; port taps; the curve-bus congestion; the rtl check
- ``placement-density.rst``: placement density against the curve-bus
  congestion; a route setting not adopted; rebuffer chains
- ``run-e.rst``: run E, the density-0.35 flow to GDS and a whole sign-off
  run; the trunk nets opened by the antenna rounds; a post-route hold
  repair trial
- ``run-f.rst``: run F, ``make signoff`` from a clean clone of
  ``cd5474a``; two trunk nets opened by the antenna rounds again; the
  second pass with the trunk routed again whole
- ``advance-relays.rst``: the relay chains of the advance decision and the
  coarse take path, left in one spot beside each unit by the placer
- ``post-route-repair.rst``: trials e1 to e7, slew, capacitance, setup and
  hold repair on the routed database, the estimate source for changed
  nets, the cause of DRT-1010, and the trunk in the antenna rounds
- ``clock-tree-closure.rst``: where run F's insertion delay went, the
  inverter trunk with a tap per stage, and the port registers counted as
  sign-off counts them
- ``closure-runs.rst``: the read-capture anchors, the trunk diodes, the
  closure RTL at densities of 0.50 and 0.35, the south row's read-port
  edge, diode rounds on H1's database, and the coarse region in runs H2
  and H3
- ``eco2.rst``: ECO 2 (rounded output) on run F's routed database, how
  its cones are found, and the antenna repair that crashed
- ``eco1.rst``: ECO 1 (coring threshold), the kept nets that hold its
  patch small, and the flops of the base that it builds again
- ``run-h1.rst``: run H1, the closure RTL from a clean clone to sign-off;
  the post-route stage's stops (DRT-1231, DRT-0352) and the ECO stages
  killed for memory
- ``run-h4.rst``: run H4, the closure run from a clean clone with no step
  by hand, its sign-off, and ECO 2 on its base
- ``run-h6.rst``: runs H5 and H6, the local ``advance`` copies, the line
  ends a cycle ahead and the delayed SRAM write clocks, H6's sign-off and
  ECO 2 on its base; the second post-route round of run H6b
- ``run-h7.rst``: run H7, ``STATUS`` across the core reset and ``scan_en``
  timed in the shift mode, its sign-off and the read-back of the pending
  rows keyed by item
