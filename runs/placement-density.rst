Placement density and the curve-bus congestion
==============================================

Trials of 2026-12-25 from 09:35 UTC. Each ran in a scratch copy of the
working tree of ``4424d35`` with its own build folder, from the synthesis
and floorplan databases of run D (``0612876``), through placement, the
clock tree and global routing with ``make grt``, 4 threads each, pinned to
cores of its own. Only the settings named in the table differ from
``4424d35``. All figures rest on the SRAM's typical view and are
estimates; setup is at ss_100C_1v60 and hold at ff_n40C_1v95, with the
scaled layer values of ``flow/setRC.tcl``.

Cause
-----

At ``PLACE_DENSITY`` = 0.50 the register file, the four band maps and the
curve buses between them packed into one patch at x = 1,000 to 1,500 um,
y = 500 to 1,000 um, while the west 700 um of the core held almost no
cells (``doc/placed.png`` of the freeze run shows the same). Global routing
did not converge in that patch (run D, ``scaled-parasitics.rst``). The
placer's own congestion estimate read 30% of its tiles overflowed at the
end of its routability iterations, and it met its target in none of them.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - setup after placement repair (ns)
     - setup after the tree and repair (ns, TNS)
     - global route
     - after the design repair at global route (ns)
   * - run D (``a7b2890``)
     - density 0.50
     - -2.778
     - -1.557 (-7.6)
     - 468 overflows after 80 iterations
     -
   * - t1
     - density 0.40
     - -2.701
     - -0.890 (-17.3)
     - 0 overflows after 27 iterations, 12,672,691 um
     - setup -3.25 (TNS -720.6), hold -0.64
   * - t2
     - density 0.40, ``-routability_use_grt`` (the placer's congestion
       from the global router)
     - -4.703
     - -2.760 (-795.3)
     - stopped by hand, setup too far off
     -
   * - t3
     - density 0.35
     - -2.003
     - -0.940 (-13.1)
     - 0 overflows after 33 iterations, 12,900,667 um
     - setup -2.74 (TNS -555.7), hold -0.26

The setup figures after placement and after the tree are the final rows of
the flow's own repair tables (placement parasitics; TNS after the tree is
the repair's endpoint TNS). The figures at global route are from
``flow/route_repair.tcl`` after its design repair, with global-route
parasitics, which carry the scaled layer values on routed lengths and so
count the detours twice (``layer-parasitics.rst``); they are read as an
upper bound.

t3's databases, in utilization: 44% placed, 45% after the tree (411 clock
buffers, 4,580 hold buffers), 46% after global routing and its antenna
pass (9,497 diodes). t3 is the setting of ``9c73419`` and of run E.

A route setting, not adopted
----------------------------

Before the placements above were done, one global route ran on the
database of the blockage run (``scaled-parasitics.rst``, 336 overflows after
80 iterations) with the met3 and met4 adjustments at 0.0 instead of 0.1,
3 threads: 0 overflows after 28 iterations, 12,680,040 um. The change was
not taken into the flow, because the density alone cures the congestion
and the adjustment leaves the detailed router its 10% on met3 and met4.

Hold at global route
--------------------

On that database the route stage's report read hold -0.92 ns with
global-route parasitics against +0.04 ns with placement parasitics. A
second session that routed it again and read global-route parasitics
listed scan shift paths into ``SCD`` pins of the level-0 band maps at -0.27
to -0.36 ns as the worst. The routed extraction of run E gives the figure
that counts.

Buffer chains of the timing repair
----------------------------------

The worst path of t3 after the tree (-1.20 ns in a session of its own,
placement parasitics) ended at ``u_frame_ctrl/slice_count[1]`` through 26
buffers in series, ``rebuffer16269`` to ``rebuffer16294``, each driving only
the next and all within 20 um of each other, about 6 ns together. The
placement repair had left a chain of 32 on one net of the coarse band map.
Over the whole database, 11 chains of three or more ``rebuffer`` cells held
116 cells. Removing them in that session (``flow/buffer_chains.tcl``) took
setup from -1.20 to -1.02 ns and its TNS from -17.18 to -15.31 ns; the worst
path is then the coarse band map's ``offset_2`` at -1.02 ns.

A first version passed the cells to ``remove_buffers`` as one list, which
matched nothing and removed all 25,062 buffers of the database, the clock
tree's too (setup -440 ns). The procedure now expands the list and stops if
the count removed differs from the count named. A copy with the old call,
run on the same database, stopped with ``FLW-0993`` after removing the
25,062 buffers.

Trial t4 (4 threads, pinned to 2 cores, from 11:15 UTC) ran the flow of
t3 with the removal after the placement repair (``flow/repair.tcl``) and
after the repair of the tree (``flow/cts.tcl``, followed by a hold repair,
which found no violation). Placement up to the repair was identical to
t3 (the same final row of the repair table); the removal then took out 32
cells in one chain after placement and 134 in 10 chains after the tree.
The flow's report after the tree, placement parasitics:

.. list-table::
   :header-rows: 1

   * - endpoint
     - t3 (ns)
     - t4 (ns)
   * - worst
     - -1.20 (``u_frame_ctrl/slice_count[1]``)
     - -1.12 (``u_coarse/u_ram_2/u_sram/addr0[8]``)
   * - ``u_coarse/u_band_map/offset_2[0]``
     - -0.98
     - -0.78
   * - ``u_coarse/u_ram_2/u_sram/addr0[8]``
     - -0.84
     - -1.12

The gain is small: the chains sat on a few paths, and the coarse SRAM
address paths, which no chain touched, came out worse after the second
repair. t4 was not routed.

