Runs
====

Every run below is of 2026-12-23, named by the time (UTC) at which its RTL
was read, or by its commit. Slack is from ``estimate_parasitics
-placement`` with ideal clocks, before any setup repair: setup at
ss_100C_1v60, hold at ff_n40C_1v95. Area is the placed design area (cells,
taps and macros) and its utilization of the core. Overflow is from a
global route of the placed design outside the flow. No run has been routed
in detail, so the DRC count is open.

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
