Design and hold repair on the routed database (trials e1 to e7)
===============================================================

Run: sessions of a trial script through the flow's ``run`` target,
4 threads, in a scratch build folder holding a copy of run E's routed
database before its post-route stage (``5_3_fillcell.odb``,
``run-e.rst``), 2026-12-25 from 17:50 UTC, beside run F. The trial
script is not committed and no flow stage runs it; its steps are listed
below. Each result was judged by ``signoff run --only
slack,electrical,clocks`` (with ``routing`` for e3, and in a run of its
own for e2) on a copy of
``signoff/mce.toml`` that names the trial's database. None of the three
ran the antenna rounds or fill, so the antenna check was not run on them.
All figures rest on the SRAM's typical view and are estimates.

Steps common to the three
-------------------------

1. Load the routed database; extract it with the kit's maximum rules for
   the slow corner and its minimum rules for the fast one, one SPEF a
   corner (e1; e2 and e3 read e1's files), and read them with
   ``read_spef -corner``.
2. ``remove_fillers``, note every cell's master, place and orientation,
   ``global_route -start_incremental``.
3. ``repair_design -cap_margin 20 -slew_margin 10``, then ``repair_timing
   -hold -hold_margin 0.05``.
4. Lock the cells whose master did not change, ``detailed_placement``,
   unlock.
5. Take the wires off every net of a new, resized or moved cell,
   ``global_route -end_incremental -congestion_iterations 5
   -allow_congestion``, ``detailed_route``.

Faults found on the way, each by the stop it caused in e1:

- ``DPL-0033``, 78 overlaps: the first version locked resized cells too,
  so the legalizer could not move a cell that had grown in place. Only
  cells with an unchanged master are locked now.
- ``GRT-0029`` on ``u_regs/max_cap22131/X``: the design repair had taken
  ``sky130_fd_sc_hd__probe_p_8`` as a buffer, whose output pin lies on
  met5. ``load_design`` does not apply the platform's list of cells not
  to use; the script now calls ``set_dont_use $::env(DONT_USE_CELLS)``.
  The stop that ended the earlier sizing trial (``post-route-sizing.rst``)
  carried the same message and may have had the same cause; that was not
  checked.

The diagonal wires (DRT-1010) that ended the hold trial of ``run-e.rst``
did not appear: a count of non-orthogonal wire segments over all nets
after the incremental route read 0 in e1.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - flow's view (setup, hold, slew pins)
     - routed
     - sign-off at ss (setup, hold, slew pins, port spread)
   * - run E before its post-route stage
     -
     - -2.297 ns, -0.629 ns, 1,471
     -
     - run E's final database: -2.29 ns, -0.138 ns, 1,387, 0.555 ns
   * - e1
     - steps above
     - after the repairs -2.062 ns, +0.050 ns, 561; 413 new and 195
       resized cells, 1,397 nets routed again
     - 0 violations, 6 passes, about 20 min
     - -4.90 ns (326 endpoints), -0.922 ns (1,101), 1,857, 1.414 ns
   * - e2
     - global-route estimate for changed nets
     - estimate alone -2.993 ns, -0.285 ns, 1,894; with the extraction
       read over it, after the repairs -2.579 ns, +0.050 ns, 200; 526 new
       and 212 resized cells, 1,606 nets routed again
     - 0 violations; 10,259,362 um
     - -2.577 ns (139), -0.909 ns (1,066), 222, 1.308 ns; capacitance
       passes at every corner
   * - e3
     - e2 with the trunk's routing rule taken off first
     - as e2 up to the hold repair (same figures); 526 new and 212 resized
       cells
     - first session killed by the out-of-memory killer in its detailed
       route (it had been set to go first, beside run F's sign-off run);
       routed again from its saved global route in a session of its own:
       0 violations, 10,259,316 um
     - -2.567 ns (122), -0.415 ns (229), 220, 0.992 ns; hold -0.301 ns at
       tt (467) and -0.232 ns at ff (465); routing: 1 trunk net open

e1: the design repair was blind on the nets it made
---------------------------------------------------

The log of e1 reads ``EST-0027: no estimated parasitics. Using wire load
models.`` at both repairs: with no estimate source set, a net that the
repair changed lost its extraction and got no wire at all. The design
repair then hung small buffers on long wires. Sign-off's worst setup path
ran through ``wire22111`` (``clkbuf_1``, 201.8 fF, 3.72 ns slew), and its
worst capacitance was ``load_slew22074`` (``clkbuf_2``, 775 fF).

e2 sets the global router's estimate as the source before the extraction
is read, so that changed nets take the router's estimate and the rest
keep their extraction. Slew fell to 222 pins at ss, 6 at tt and 5 at ff,
and no pin is over its capacitance limit, the SRAM read-data pins
included.

e1 and e2: the trunk opened again
---------------------------------

In both, hold got worse at every corner (e2: -0.909 ns at ss, -0.566 ns at
tt, -0.407 ns at ff, over 1,000 endpoints each), and the port registers'
mean clock arrival at ss fell from 9.614 ns (run E) to 8.518 ns. No cell
of the clock tree was resized (the masters of e2's legalized database
against the routed one: 212 changes, none on a tree cell). Sign-off's
routing check on e2 found 5 of 136,418 signal nets open, all of them nets
of the trunk's routing rule (``clock_trunk_0_net``,
``clock_trunk_1_net``, ``clock_branch_west_1_net``,
``clock_branch_west_2_net``, ``clock_branch_strip_west_2_net``), with 13
met3 and 6 met4 shapes under the minimum area: the fault that run E's
antenna rounds showed, which the post-route stage of ``5bccfc4`` mends by
taking the rule off first. The trials had not taken it off.

Of e2's 222 slew pins, the worst are on the gated clock of a curve
register bank (``clkbuf_leaf_21_u_regs/g_curve[5].curve_clk/A``, 1.994
ns); whether the open trunk causes them was not established.

e3: the rule taken off first
----------------------------

e3 takes the trunk's routing rule off before the repair, as the flow's
post-route stage does before its antenna rounds. One trunk net was still
open (``clock_branch_west_2_net``: ``clock_tap_west_registers/A`` does not
reach ``clock_tap_west_gates/A``), with one met3 shape under the minimum
area: the same net and the same kind of fault as in run F's final
database (``run-f.rst``). Hold improved on e2 (-0.415 ns at ss against
-0.909 ns) and the port spread with it (0.992 ns against 1.308 ns), but
both are still figures of an open trunk, so the repair's own effect on
hold is not known. Slew (220 pins at ss, worst again on the gated clock
of ``u_regs/g_curve[5]``) and setup (-2.567 ns) are as in e2.

What the trials show, and what they do not
------------------------------------------

- With the global router's estimate as the source for changed nets, one
  design repair on the routed database takes the slew misses from about
  1,400 pins to about 220 and clears every capacitance miss. Setup read
  -2.57 ns at sign-off against run E's -2.29 ns, also with the trunk
  open.
- No trial was judged with the trunk closed. ``584ea59`` routes the
  trunk's nets again whole after the antenna rounds; a repair stage would
  need the same step after its own route.
- The worst slew pins left are on the gated clock of ``u_regs/g_curve[5]``
  (2.05 ns at ss), a clock net that the repair does not touch; it was not
  looked into.
- The SPEF written by ``write_spef`` names some SRAM input buffers in a
  form that ``read_spef`` does not find again (STA-1648 and STA-1650 on
  ``u_sram/buffer_addr*`` nets), so those nets keep the router's estimate
  in the repair's view.

e4: the repair in the post-route stage, on run F's database
-----------------------------------------------------------

A draft of the post-route stage with the repair of e3 ahead of the
antenna rounds, and the trunk's nets routed again whole after them (as
``584ea59`` does), ran on a copy of run F's routed database (4 threads,
22:22 UTC, not committed). The repair's view: before it setup -2.153 ns,
hold -0.586 ns, 1,712 slew and 4 capacitance violations; after the design
repair -2.075 ns and 194 slew and 0 capacitance violations; after the
hold repair hold +0.050 ns; 650 new and 229 resized cells, 1,914 nets
routed again. The detailed route then stopped on a diagonal wire::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(6108.11, 40.19) end=(6108.34, 39.1), layer met4 on net u_coarse/u_ram_2/net9082

the stop of the hold trial of ``run-e.rst``, again at an SRAM's input
pins. e1 counted no such segment after any of its steps on run E's
database; on run F's database the step that makes them was not found.

Cause of DRT-1010: the extraction rewrites the wires
----------------------------------------------------

The diagonal is not in the database. A decode of every wire (each point
of each path) counted no non-orthogonal segment in run F's routed
database, after the extraction, after the design repair and after the
hold repair, in a session that repeated e4's steps on the same database
(2026-12-26, 01:17 UTC). What changes is the encoding of the wires. The
detailed router writes each segment as a path of its own. Here is
``u_coarse/u_ram_2/net9082`` (from ``wire9083/X`` to ``din0[12]`` of the
macro) as routed, met4 part, in nm::

    PATH met4   (6108110, 39100) (6108110, 40190) extended
    PATH met4   (6108110, 39100) (6108340, 39100)
    PATH met4   (6108340, 35020) (6108340, 39100)

``extract_parasitics`` orders every wire of the block into one path from
driver to load before it extracts, and writes it back. After it, the same
net reads::

    ... via3 (6108340, 39100) (6108110, 39100) (6108110, 40190) extended, din0[12]

and e4's router stopped with ``begin=(6108.11, 40.19) end=(6108.34, 39.1)``:
the extended end joined to the point before the bend, with the bend point
dropped. The router reads an ordered path wrongly where a bend is followed
(or, at a port, preceded) by an extended end.

The pin explains why SRAM pins are hit. ``din0[12]`` is a met4 rectangle
from x = 6107.92 to 6108.30 um at the macro's bottom edge (y = 39.66 to
40.72 um). The nearest met4 track, x = 6108.34 um, misses it, so the router
jogs 0.23 um west on met4 and ends the wire at the pin's centre
(6108.11, 40.19) with an extension. Every macro pin was reached by such a
planar access (380 of 380 macro access points planar, none by a via).
Ports and some standard-cell pins end the same way, which gives the met3
and met1 diagonals of e4's list. The net's guides (met3 and met4 boxes from x =
6065.1 to 6113.4 um, y = 34.5 to 41.4 um) cover the wire before and after
and played no part.

Counts on the same database:

.. list-table::
   :header-rows: 1

   * - database
     - extended ends
     - extended ends beside a bend in one path
   * - run F, routed (``5_3_fillcell.odb``)
     - 6,475
     - 0
   * - after extraction and e4's repairs, in one session
     - 4,066
     - 1,400

All 148 diagonals that e4's router reported before it stopped are among
those 1,400. The sessions fit the same pattern. e4 and the hold trial of
``run-e.rst`` extracted in the session that then routed, and both stopped
on DRT-1010. e2 and e3 read SPEF files written by an earlier session, and
routed without it.

The stage therefore extracts in a session of its own
(``scripts/rc_rules.tcl``, started by the ``Makefile`` ahead of
``flow/post_route.tcl``) and the repair session only reads the two SPEF
files. The database that is routed keeps the router's own encoding.

e5 to e7: the post-route stage of the flow
------------------------------------------

Run: ``flow/post_route.tcl`` through the flow's ``run`` target, 4 threads,
on a copy of run F's routed database (``5_3_fillcell.odb``) with the SPEF
files of its own extraction session (``scripts/rc_rules.tcl`` with the
kit's maximum and minimum rules, 2 min), 2026-12-26 from 01:26 UTC. Its
steps:

1. Load the routed database, apply the list of cells not to use, and note
   the wiring of the 9 trunk nets, which keep their rule and their wires.
2. ``global_route -start_incremental``, the global router's estimate as
   the source, then both SPEF files by ``read_spef -corner``.
3. ``remove_fillers``; ``repair_design -cap_margin 20 -slew_margin 10``;
   ``repair_timing -setup`` (20 passes at most, 20% of the violating
   endpoints, no buffer removal); ``repair_timing -hold -hold_margin
   0.1``.
4. Lock every cell whose master did not change, ``detailed_placement``,
   unlock.
5. Take the wires off the nets of new, resized or moved cells (trunk nets
   excepted), ``global_route -end_incremental``, ``detailed_route``, and
   write ``5_4_post_route_routed.odb``.
6. Two antenna rounds (``flow/antenna_rounds.tcl``), a comparison of the
   trunk nets' wiring with step 1, fill, ``global_connect``, and
   ``5_route.odb``.

e5 stopped in the setup repair, on a net that the design repair had just
made::

    [ERROR GRT-0013] Net u_coarse/u_band_map/net16006 is not present in FastRouteCore structures when trying to merge with net u_coarse/u_band_map/net1565

Buffer removal merges two nets, and the global router does not hold the
new one until the incremental route ends. The setup repair now skips
buffer removal.

e6 ran steps 1 to 5 to the end (figures below) with no DRT-1010. Its
first antenna round found 558 violations on the global route, inserted
948 diodes, took the rule off two trunk nets and stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_1_net
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_2_net
    [ERROR GRT-0183] Net u_coarse/u_ram_1/net10730: heap underflow during 3D maze routing.

which is how run E's third round ended (``run-e.rst``). In run F's routed
database two trunk nets break the antenna rule (``clock_trunk_0_net`` and
``clock_trunk_2_net``, one pin each, ``check_antennas -net``), so the
repair reaches the trunk. Three ways of keeping the trunk nets out of the
repair were tried on the routed database, and each failed:

- marked ``dont_touch``, the repair stopped on its first diode
  (``ODB-0373 Attempt to connect iterm to dont_touch net
  clock_trunk_0_net``);
- marked special, the global router crashed (signal 11 in
  ``GlobalRouter::mergeSegments``);
- with their signal type set to ``POWER`` for the repair only (e7 below),
  the same crash.

So the stage runs the antenna rounds as before, with the trunk nets in
them, and the trunk must reach it within the antenna rule.

e7 ran steps 1 to 5 again in one session (02:48 to 03:44 UTC, the same
figures as e6 to the last violation count), wrote
``5_4_post_route_routed.odb``, and was stopped by hand at the start of its
first antenna round. A second session from that database (3 threads) ran step 6 with
the trunk nets held as supply nets and crashed as above, so e7 has no
antenna rounds and no fill. Sign-off judged the routed database of step 5.

The repair's own view (e6 and e7 alike, the global router's estimate on
changed nets and the extraction elsewhere):

.. list-table::
   :header-rows: 1

   * - step
     - setup (ns)
     - hold (ns)
     - slew, capacitance violations
   * - routed database
     - -2.153
     - -0.586
     - 1,712, 4
   * - design repair (229 resized, 300 buffers in 250 nets)
     - -2.075
     - -0.586
     - 194, 0
   * - setup repair (156 resized, 100 buffers, 6 clones, 45 pin swaps)
     - -1.464
     - -0.586
     - 202, 0
   * - hold repair (667 endpoints; 12 resized, 28 hold buffers reported)
     - -1.464
     - +0.100
     - 202, 0

The stage counted 1,081 new and 334 resized or moved cells and 2,910 nets
to route again, none of which still had wires (the resizer takes them off
as it changes a net). By name the new cells are 675 ``hold``, 231
``wire``, 100 ``rebuffer``, 55 ``load_slew``, 9 ``fanout``, 6 ``clone``
and 5 ``max_cap`` cells. The 675 hold cells against the 28 that the hold
repair reported were not traced. Legalization moved cells 49 um at most.
The incremental global route ended with congestion reported (GRT-0115),
and the detailed route took 48 min on 4 threads: 33,850 violations after
its first pass and 0 after the last of 14, 10,258,144 um.

Sign-off of e7
--------------

``signoff run --only slack,electrical,clocks -j 1`` (03:45 to 04:09 UTC)
and ``--only routing,antenna -j 2`` (03:55 to 04:10 UTC) on a copy of
``signoff/mce.toml`` naming ``5_4_post_route_routed.odb``::

    OPEN  electrical   13 of 19 items passed, 930 s
    OPEN  slack        38 of 45 items passed, 931 s
    OPEN  clocks       11 of 16 items passed, 1395 s
    OPEN  routing      4 of 7 items passed, 866 s
    OPEN  antenna      0 of 1 items passed, 194 s

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run F, final database, second pass
     - e7, routed database of the stage
   * - setup at ss
     - -2.069 ns, 113 endpoints, -80.23 ns
     - -1.482 ns, 112 endpoints, -53.15 ns
   * - hold at ss, tt, ff
     - -0.499, -0.333, -0.233 ns (26, 78, 153 endpoints)
     - -0.294, -0.242, -0.170 ns (62, 250, 203 endpoints)
   * - slew pins at ss, tt, ff
     - 1,355, 186, 60 (worst 2.035 ns)
     - 214, 15, 7 (worst 1.687 ns)
   * - capacitance pins
     - 4 SRAM ``dout1`` pins (up to 60.83 fF)
     - 0
   * - port registers of ``clk`` at ss
     - 0.849 ns, 1 of 294 over
     - 1.277 ns, 72 of 294 over
   * - antenna nets
     - 7, after two rounds
     - 241, no round run
   * - routing
     - no open; 231 met3 and 2 met4 spacing markers
     - 7 of 136,894 nets open; 13 met3 and 9 met4 shapes under the minimum
       area; every marker on a trunk net

The worst setup path is still ``u_coarse/u_band_map/band_1[1]`` to
``offset_2[0]``. The worst slew pins are clock pins that the repair does
not touch (``clkbuf_leaf_33_u_level0/band_clk/A``, 1.687 ns at ss, on the
gated clock of the level-0 band maps). The four SRAM read-data pins pass.

The trunk was not kept. No step of the stage took a trunk net's wires or
rule off, yet the first detailed route ripped up all nine trunk nets and
routed them again: against run F's routed database, 110 of the 115 merged
shapes of ``clock_trunk_0_net`` are gone, and between 20 of 32 and 387 of
458 on the others, while 259 of 271 sampled other nets (every 500th) kept
their wiring exactly. Five of the seven open nets are trunk nets
(``clock_trunk_0_net`` to ``clock_trunk_2_net``, ``clock_trunk_4_net`` and
``clock_branch_west_1_net``, each with its driver cut from the next trunk
buffer), and the report's other two were not read out. So hold and the
port spread are again figures of an open trunk (mean arrival of the port
registers 8.043 ns at ss, against 9.319 ns at ``segment_1[1]``), and the
hold repair's own effect is still not known. The trunk must be protected
from the detailed router before this stage routes.

What was not run or not checked
-------------------------------

- No trial ran the antenna rounds or fill of the stage to the end, so
  ``5_route.odb`` was never written and the final stages, drc, lvs and the
  whole sign-off were not run on the stage's output.
- The stage as committed (plain antenna rounds with the trunk in them) is
  the one that stopped in e6 with GRT-0183 on run F's database.
- The trunk comparison at the end of the stage (merged segments and vias
  of each trunk net) was run by hand on e7's routed database against run
  F's, where it flagged all nine trunk nets and kept 259 of 271 other
  nets equal. The first version, which compared unmerged segments,
  flagged all nine as well and was replaced, because a route that splits a
  segment differently would also have counted as changed.
- The SPEF names of the SRAM pin buffers (``u_sram/buffer_addr*``) are
  still not found by ``read_spef`` in the hierarchical session (STA-1648),
  so those nets keep the global router's estimate in the repair's view.
- The hold margin of 0.1 ns was not compared with others, and the setup
  repair's bounds (20 passes, 20% of the endpoints) were not varied.
