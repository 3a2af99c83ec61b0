Routability-driven placement
============================

Runs: placement of the same floorplan (commit ``e98ba16`` settings, the
synthesis and floorplan of the 23:17 UTC run of 2026-12-23), once as
committed before (``GPL_ROUTABILITY_DRIVEN = 0``, 8 threads) and once with
routability-driven global placement (4 threads). Each placed database was
then routed globally outside the flow, before any clock tree, with the
layer adjustments of ``flow/route.tcl`` and 30 congestion iterations.

Cause
-----

The plain placement packed the register file, the level-0 band maps and
about 13,000 cells of the coarse engine into one patch of the west region
at the target density of 0.5 (``runs/placement.rst``), and global routing
overflowed there on the curve buses. The patch is a wiring hot spot, not a
shortage of tracks: the whole block uses 35% of its routing resource. The
routability mode estimates congestion during placement and inflates the
cells in congested tiles, so the patch spreads out.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - plain
     - routability-driven
   * - global placement time
     - 249 s (8 threads)
     - 949 s (4 threads)
   * - cell inflation at the end of global placement
     - none
     - +42% (``GPL-1012``)
   * - setup WNS / TNS at ss after placement, ideal clocks (ns)
     - -0.545 / -10.57
     - -0.355 / -11.87
   * - utilization (cells, taps, macros over the core)
     - 46.0%
     - 46.2%
   * - global-route overflow
     - 1,140
     - 0
   * - global-route time
     - 24 min 15 s
     - 2 min 23 s
   * - total wire length (um)
     - not read
     - 11,772,421

::

    plain
    met1            962343        368777           38.32%             1 /  1 / 182
    met2           1054422        419185           39.75%             1 /  2 / 266
    met3           1130306        411179           36.38%             2 /  1 / 369
    met4            715029        156396           21.87%             1 /  2 / 323
    Total          3862100       1355537           35.10%             5 /  6 / 1140

    routability-driven
    met1            962635        381633           39.64%             0 /  0 /  0
    met2           1054422        399106           37.85%             0 /  0 /  0
    met3           1130306        419217           37.09%             0 /  0 /  0
    met4            715029        127511           17.83%             0 /  0 /  0
    Total          3862392       1327467           34.37%             0 /  0 /  0

The plain placement's 1,140 overflows differ from the 48 of the earlier
route of ``runs/placement.rst``, which ran 50 extra iterations on another
placement. With routability, most of the coarse engine moves into the
strip between the macro rows (``doc/placed.png``), while the register file,
the stream logic and much of level 0 and level 1 stay in the west region.

``GPL_ROUTABILITY_DRIVEN = 1`` is now in ``flow/config.mk``. Global
placement takes about four times as long.
