Outline from the first synthesis
================================

Run: floorplan of the uncommitted tree at 18:10 UTC on 2026-12-23, at the
plan's outline (5777.14 x 1283.84 um), with the first synthesis
(``SEGMENTS`` = 16, 136,159 cells).

Cause
-----

The macros alone take 39% of the plan's core (2,845,385 of 7,263,247 um2).
The floorplan step reported::

    Design area 4040440 um^2 56% utilization.
    [INFO TAP-0005] Inserted 57705 tapcells.
    Design area 4112640 um^2 57% utilization.

At ``SEGMENTS`` = 8 with the stock mapping the synthesized cells take
936,019 um2, and scan adds 103,300 um2, so that outline would still hold
about 55% before placement repair and the clock tree, against the
requirement of 45%.

Fix
---

The outline grows at 4.5:1 to 6463.00 x 1436.16 um (core 9.11 mm2), sized
in the specification's Floorplan section with an allowance of 10% of the
cell area for repair and tree buffers. The macro array keeps its place at the
east end, 40 um from the east, north and south edges, so the strip between
the rows grows from 370 to 522 um and the west region from 2080 to 2766 um.
The outline must be fixed again from the cell area at RTL freeze.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - core (mm2)
     - taps
     - utilization after taps
   * - 18:10 UTC, ``SEGMENTS`` = 16
     - 5777.14 x 1283.84
     - 7.26
     - 57,705
     - 57%
   * - 18:45 UTC, ``SEGMENTS`` = 8
     - 6463.00 x 1436.16
     - 9.11
     - 82,426
     - 43%
