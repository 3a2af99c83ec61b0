Post-route sizing on the freeze run's routed database
=====================================================

Run: ``make eco-sizing`` in the form committed with this record
(``flow/eco_extract.tcl``, ``flow/eco_sizing.tcl``, ``flow/eco_size.tcl``,
``flow/eco_sized_route.tcl``), its sessions run by hand through the flow's
``run`` target on a copy of the routed database of the freeze run
(``5_3_fillcell.odb`` of the clean clone of ``6dd91b8``,
``freeze-run.rst``), from 17:30 UTC on 2026-12-24, with two or three
threads beside the sign-off run of ``3fd890f``. The SPEF that the sizing
session read came from an earlier version of the routing script, which
extracted in its own session with the same rule file and corner; the
extraction script itself was not run in its committed form. All figures
rest on the SRAM's typical view and are estimates.

The trial is a target of its own, outside the chain that ``make final``
and ``make signoff`` build, because its route had not finished when this
record was written (see the end).

Why the flow's repair is not used
---------------------------------

``repair_timing`` stopped on this database each way it was run
(``freeze-run.rst``). A session that read only the liberty, the database,
the constraints and the SPEF crashed in the same place as soon as
``repair_timing`` resized its first cell::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(...)

so the resizer itself starts the router's callbacks. ``replace_cell`` of the
timer, in the same kind of session, resized without trouble.

Cause of the misses
-------------------

Read from the routed database with its extraction (``report_checks``,
``report_check_types``):

- 15,773 pins over the 0.75 ns transition limit of the constraints, on
  1,419 nets. Half the drivers are within 0.08 ns of the limit; the worst
  is ``u_level1/r_band[0][25]`` (``sedfxtp_1``, 12 loads, 0.36 pF, 5.03 ns).
  The worst setup path starts on that flop: 4.22 ns in its clock-to-Q and
  1.83 ns in the next buffer.
- The extracted wire capacitance of 555 nets (every 200th net) is 1.19
  times the placement estimate of the platform's layer values in sum
  (median 1.02, 1.23 on nets over 20 fF by the estimate). The repairs of
  placement, clock tree and global route sized against the estimate, so
  drivers that sat at the limit there are over it once routed.

Sizing
------

``flow/eco_sizing.tcl`` sizes within each cell family (123 families of the
slow library, clock, delay, tie and physical cells left out, and no clock
tree cell), against the SPEF of ``flow/eco_extract.tcl``:

.. list-table::
   :header-rows: 1

   * - step
     - figures
   * - before
     - setup WNS -2.824 ns, TNS -138.93 ns; hold WNS -0.261 ns, TNS
       -32.80 ns
   * - slew round 1
     - 15,773 pins, 1,419 drivers: 1,161 resized, 258 with no larger size
   * - slew rounds 2 to 4
     - 9,076, 8,902 and 8,893 pins; 44 more resized; 500 drivers with no
       larger size left (flops at their largest, ``buf_16``, the tree)
   * - setup, six iterations
     - WNS -1.679, -1.286, -1.190, -1.149, -1.133, -1.099 ns at the start
       of each; 338 cells resized
   * - after, on the old routes' parasitics
     - setup WNS -1.102 ns, TNS -36.93 ns; hold WNS -0.261 ns, TNS
       -33.38 ns; 8,921 pins over the transition limit; 1,489 cells
       resized in all

The worst setup endpoints left are ``u_coarse/u_band_map/offset_2[*]``.

Two faults of the first version, both found by the crash they caused:

- Sizing in a session loaded by the flow's scripts stopped after the slew
  rounds with a failed bounds check in the timer's edge table (signal 6),
  and in a plain session with a crash in ``sta::Path::vertex``. The setup
  loop used the timer's path objects after resizing a cell, which the
  timer does not keep valid. The loop now reads each path's endpoint and
  stages out before the first trial.
- The same first version resized after ``remove_fillers``; the order was
  changed before the cause above was found, and the sizing session now
  does not remove fillers at all.

Routing of the resized cells
----------------------------

``flow/eco.tcl`` sets the kept sizes once incremental global routing is
on, legalizes the 1,489 resized cells with every other cell locked (max
displacement 36.7 um, HPWL unchanged), takes the wires off the 4,322 nets
on them and routes those nets again:

- ``global_route -end_incremental`` with the flow's default settings ran
  for over 50 minutes on one thread, still in its maze router, and took
  the non-default rule off ``clock_trunk_1_net`` (GRT-0273); it was
  stopped by hand.
- With ``-congestion_iterations 5 -allow_congestion`` it ended after about
  42 minutes with congestion left (GRT-0115).
- The detailed route that followed (two threads) did not stay local: pass
  0 ended with 59,736 violations, pass 1 with 15,420 and pass 2 with
  13,200, about 55 minutes a pass. The run was stopped by hand at 23:17
  UTC in pass 3, to leave the cores to the sign-off run, so the trial has
  no routed result, no antenna rounds and no extraction after sizing.

For comparison, the detailed route from scratch on 12 threads took 1 h 36
min (``signoff-run.rst``), and each antenna round of the post-route stage
started at 22,002 and 7,902 violations in its pass 0.

Next steps, not taken here
--------------------------

- Route the trial to the end on 10 threads and extract it; if it closes,
  wire ``make eco-sizing`` into the chain to GDS in place of ``make eco``.
- The 500 drivers with no larger size need buffering, which this stage
  cannot do without the resizer.
- The cause lies before routing: the flow sizes against layer values that
  read wire capacitance about 16% below the extraction. Scaling the flow's
  layer capacitances to the extraction (by ``LAYER_PARASITICS_FILE``)
  would let the repairs of the clock-tree and global-route stages see the
  loads that routing gives. That needs a new run from placement.
