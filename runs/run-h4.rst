Run H4: the closure run from a clean clone
==========================================

Run: a clean clone of ``b12c724`` in a scratch folder, started with an
empty ``HOME`` on 2026-12-26 at 16:53 UTC as ``make final NUM_CORES=7``,
beside run H3 (the coarse region at 0.30, ``runs/closure-runs.rst``) until
17:53 UTC. Nothing was pulled into the clone and no stage was carried on
by hand. Thread count 7 in every stage of the flow.

``b12c724`` is run H1's flow (``runs/run-h1.rst``) with these changes:

- the post-route stage's antenna session gives diodes in up to three
  rounds (``diode_rounds`` in ``flow/eco_diodes.tcl``);
- the cells that were FIRM before the global-route and post-route repairs
  are FIRM again after them (H1's ``make check-final`` had found 39
  read-capture flops no longer fixed);
- the coarse-engine region of ``flow/coarse_region.tcl`` exists but is
  off (``COARSE_REGION_DENSITY`` empty), so placement is H1's;
- the ECO stage repairs its patch (``fadc1b8`` and later; the ECO stages
  below ran with the scripts of the commit they name).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 4 min
     - as H1
   * - floorplan
     - 2 min
     - as H1
   * - placement
     - 25 min
     - ``FLW-1004``: no coarse region. After the placement repair -2.663 ns,
       2,854 endpoints, the same as H1. The floorplan check
       (``scripts/check_floorplan.tcl`` on ``3_place.odb``, run by hand
       with the make target's command): all checks pass
   * - clock tree
     - 24 min
     - 642 clock buffers added, group means 0.197 ns apart; after the
       stage's repair -0.354 ns, 23 endpoints, the same as H1
   * - global route
     - 25 min
     - no overflow after 19 extra iterations, 12,051,512 um (as H1); the
       design repair took 6,902 slew and 14 capacitance misses to 764 and 1
   * - detailed route
     - 67 min
     - 0 violations after the last pass, with the same counts per pass as
       H1 (101,665 after the first); 9,437,419 um and 1,185,850 vias
   * - post-route stage, first session
     - 40 min, two attempts
     - the first attempt's incremental route stopped with DRT-1231 at
       ``u_band_tx/g_band\[2\].filling$_DFFE_PN0P_/RESET_B``, as in H1; the
       stage noted the cell (FLW 938) and the Makefile ran it again from its
       input database. Second attempt: setup -1.340 ns and hold -0.969 ns
       on the routed database with sign-off's extraction rules, 1,431 slew
       pins; after the repairs setup -1.232 ns, hold +0.034 ns, 128 slew
       pins; 489 new and 323 resized or moved cells, 1,921 nets routed again
       with the noted cell's; 0 router violations. All 9 trunk nets kept
       the wiring they were routed with (FLW 989)
   * - post-route stage, antenna session
     - 36 min
     - three diode rounds: 169 nets (199 diodes), 19 (21), 6 (7); 3 nets
       left over the rule; 0 router violations after each round
