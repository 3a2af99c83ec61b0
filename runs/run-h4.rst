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
