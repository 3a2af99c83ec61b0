Run H1: the closure RTL from a clean clone to sign-off
======================================================

Run: a clean clone of ``eda8419`` in a scratch folder, started with an
empty ``HOME`` on 2026-12-26 at 07:34 UTC as ``make signoff
NUM_CORES=8``. Commits that landed while it ran were pulled into the clone
before the run reached the stage they change, so every stage ran with the
scripts of the commit named below; nothing before a pulled commit's stage
was redone.

.. list-table::
   :header-rows: 1

   * - stages
     - scripts of
     - what the pulled commit changed
   * - synthesis to placement
     - ``eda8419``
     - the south macro row 0.6 um above a tile line
   * - clock tree, global and detailed route
     - ``adbc95c``
     - the trunk at the default routing rule
   * - post-route stage (second attempt) and later
     - ``f85af30``
     - neighbours of changed cells routed again; diodes for the ECOs

Thread count 8 in every stage (``NUM_CORES=8``).

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - figures
   * - synthesis
     - 3 min
     - the closure RTL (108,764 cells in the size check at ``5215738``)
   * - floorplan
     - 2 min
     - south row at y = 39.46 um
   * - placement
     - 21 min
     - ``make check-floorplan``: all checks pass (288 read-capture flops
       fixed within 40 um of their pins); ``make advance-reach``: one hop
       over 1.5 mm, the take notice's third (1,651 um)
   * - clock tree
     - 24 min
     - group means 0.197 ns apart after balancing (642 buffers added);
       setup -0.43 ns (``u_coarse/expand_r2_sum``) with placement
       parasitics after the stage's repair
   * - global route
     - 23 min
     - no overflow after 19 extra iterations, 12,051,512 um; after the
       design repair on global-route parasitics, setup -2.06 ns (TNS
       -313.8 ns), hold -0.52 ns, 764 slew pins; the antenna repair
       inserted 8,463 diodes in five passes and left 2 nets
   * - detailed route
     - 57 min
     - 0 violations after the last pass (101,665 after the first),
       9,437,419 um and 1,185,850 vias
   * - post-route stage, first attempt
     - stopped
     - on the extraction: setup -1.340 ns and hold -0.969 ns on the
       routed database, 1,431 slew pins; after the repairs setup -1.232 ns,
       hold +0.034 ns, 128 slew pins; 489 new and 323 resized or moved
       cells. The incremental detailed route then stopped:
       ``DRT-1231 Pin u_band_tx/g_band\[2\].filling$_DFFE_PN0P_/RESET_B
       does not have access point``, a cell that the repair had not
       changed. ``f85af30`` routes the nets of every cell within 5 um of a
       changed one again, and the stage was run again from its
       extraction with ``make final NUM_CORES=8`` at 09:59 UTC.
   * - post-route stage, second attempt
     - 
     - the same repair figures; 1,857 cells beside new or changed ones had
       their nets routed again, 5,464 nets in all. The incremental route
       stopped with DRT-1231 at the same pin, so the neighbour rule did not
       prevent it. The stage's fallback (``flow/neighbours.tcl``) then took
       the wires off that flop's nets, ran the incremental global route
       and the detailed route again, and the route went on past the point
       where it had stopped.
   * - post-route stage, third attempt
     - 
     - ``fa4e030``: a stop on DRT-1231 notes the cell and the Makefile runs
       the stage again from its input database with that cell's nets
       unwired. The same-session retry of the second attempt had stalled at
       about 11,900 violations from its eighth pass on, and was stopped.
       The run was continued by hand from the noted cell
       (``u_band_tx/g_band\[2\].filling$_DFFE_PN0P_``, written to
       ``5_4_post_route.access`` as the stage's first attempt would have
       written it), without the extraction, whose SPEF files of 09:59 UTC
       were still those of the same routed database. The same repair
       figures; 1,921 nets routed again; the incremental route passed the
       flop and ended with 0 violations (24,604 after its first pass). The
       trunk comparison was not reached. The first antenna round then found
       169 nets, ``repair_antennas`` inserted 742 diodes, and the detailed
       route refused its global route: ``DRT-0352 Input route guides are
       congested``. ``5_4_post_route_routed.odb`` had been written before
       the round.
   * - post-route stage, antenna session
     - 
     - ``c964270`` moves the antenna repair, fill and write into a session
       of its own (``flow/post_route_antennas.tcl``), with a diode beside
       each pin over the rule in place of ``repair_antennas``. It ran by
       hand from the routed database above, with the SDC that the stage
       had read (``5_1_grt.sdc``) as ``5_4_post_route_routed.sdc``, since
       the committed first session writes that file and the earlier one
       did not. 169 nets, 199 pins, 199 diodes.
   * - antenna session, result
     - 
     - the route of the 169 nets ended with 0 violations (5,324 after its
       first pass); 19 nets (21 pins) stay over the rule without the
       repair's margin; 688,863 fill cells
   * - final report and GDS (``make final``)
     - 8 min
     - the flow's own extraction: setup WNS -0.79 ns, TNS -16.32 ns
       (``6_finish.rpt``)

Sign-off and ECOs
-----------------

From 12:28 UTC, side by side in the clone: ``make base-signoff
NUM_CORES=7`` (the base's part of ``make -j3 signoff``), and ``make eco2
NUM_CORES=4`` and ``make eco1 NUM_CORES=4``. The ECOs thus ran at four
threads, the base's stages at eight.

ECO 1's first attempt stopped while its cones were read in: ``FLW-0935
cannot create sky130_fd_sc_hd__nor2_1 for u_coarse/_29211_``.
``scripts/eco_cones.py`` had written that gate twice, once for its output
net and once for a net behind a buffer after it, and likewise an inverter
for two proven nets (``u_regs/_370__inverted``). ``36033dd`` builds each
once, and ECO 1 ran again from 12:33 UTC. Its cone file then names 89
listed registers, 35 added ones, 86 registers to build (the 35 added
and, by count, 51 that the base's flow had removed and a new cone reads)
and 435 new gates: more than the 400 cells that the specification allows
an ECO.

Base sign-off
-------------

``make base-signoff NUM_CORES=7`` (``signoff run signoff/mce.toml
--record -j 7`` and the four checks after it), 12:28 to 13:41 UTC::

    SIGNOFF FAIL mce (not signed off): 21 passed; failed: rtl, routing,
    drc; open: antenna, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - design, size, bench, structure, equiv, coverage, placement,
       gatesim, mutants, crossings, grid, power, macros, lvs, parasitics,
       corners, ir, sdc, constrained, exceptions, goals
     - pass; bench 16 of 16, lines 99.8% and branches 99.1%, mutants 28
       of 30 and 17 of 20, 108,764 cells in the size check, IR drop 1.64%
       (29.6 mV), 219.2 mW at tt, line cycles 528, latency 252.6 lines
   * - routing, drc
     - fail only on their pending rows of run F: ``nothing fails under the
       pending row``. Both checks found no marker; the rows are removed
   * - rtl
     - error: ``[[retimed]] registers: 'u_level1.l_energy_position[1][0]'
       matches no register of the RTL``. The squares change removed
       ``l_energy_position``; the two entries are removed from the three
       sign-off configurations, and the check ran again (below)
   * - slack
     - setup -1.047 ns at ss, 78 of 57,329 endpoints, TNS -32.69 ns,
       ``u_coarse/advance`` to ``u_coarse/expand_r2_sum[12]``; hold
       -0.0877 ns at ss and -0.0119 ns at ff, 1 endpoint each
       (``u_coarse/g_store[4].g_upper.square[1][22]`` to a scan input of
       ``u_coarse/u_bank``); tt passes
   * - clocks
     - the port registers pass; clock slew over 150 ps at tt on 83 of
       20,602 pins (459.58 ps at ``u_coarse/u_band_map/slope_2[10]``)
   * - electrical
     - slew over 0.75 ns on 216 pins at ss (2.039 ns at
       ``u_level1/g_stored[3][0]`` D, on a net that a post-route diode
       joined), 25 at tt and 6 at ff (clock leaf inputs of
       ``u_level1/r_clk``); one capacitance miss, ``u_level1/_20337_/Y``
       240.1 fF against 184; every SRAM read-data pin within its limit
   * - antenna
     - 19 nets (for example net3401 on met2, ratio 710.78 against 400)

The ECO stages beside it were killed by the kernel for memory (see
below). Run F, for comparison: setup -2.07 ns, hold -0.499 ns at ss,
1,355 slew pins, 4 SRAM read-data loads, 7 antenna nets, 233 routing and
181 drc markers, port registers 0.849 ns.

After the base's sign-off
-------------------------

- Netlist simulations: four-state PASS (2,048 of 2,048 output beats equal
  to the model), scan shift PASS (8 chains, 4,020 shifts).
- ``make clock-report`` (the flow's SPEF): ``clk`` insertion 6.427 /
  6.786 / 7.669 ns at ss, skew 1.242 ns; 2.433 / 2.673 / 3.278 ns at ff,
  skew 0.846 ns; 295 port registers spread 0.370 ns at ss and 0.173 ns at
  ff about their mean. The closure targets of 6 ns and 0.6 ns at ss, and
  the port target of 0.3 ns at ss, are missed.
- ``make check-final``: fails, ``39 read-capture flops not fixed`` (for
  example ``u_coarse/u_ram_0/rd_data[2]``) after the post-route stage;
  not traced. Every other item passes.
- ``make -j3 handoff``: every view built and read back; the read-back's
  hold at the outputs against the port budgets is -0.027 ns at ff and
  -0.001 ns at tt, its setup at the inputs 3.116 ns at tt and 4.208 ns at
  ff.
- ``rtl`` again with the two removed registers taken out of
  ``[[retimed]]`` (``--only rtl``): 5 of 6 items, ``82 of 20949
  registers' next states differ``, all behind registers without a
  partner: ``u_level1.map_position[1][0]`` and ``[3][0]``, the closure
  RTL's counterpart of the removed pair, as well as the three listed and
  one more. They join ``[[retimed]]`` with the same reason, and the check
  ran a third time (below).

ECO stages
----------

Both ECO stages were killed by the kernel for memory beside the base's
sign-off (``Out of memory: Killed process ... openroad.bin``): ECO 1 in
its first route at 12:53 UTC, ECO 2 in its last route at 13:10 UTC and
again at 13:31 UTC. ECO 2 ran a fourth time on 7 threads from 13:35 UTC,
once the sign-off's largest checks had ended:

- 141 cells added and 94 dead cells removed, 0 base cells moved, 346
  nets touched; the route ended with 0 violations;
- its antenna report named 19 nets (the base's final database has 19); a diode beside each of
  their 21 pins and a second route left 9 nets;
- 162 cells added in all (with the diodes), within the 400 allowed.

ECO 1 was not run again: its cone file asks for 521 new cells, over the
400 allowed (sign-off ``goals``), so its database would fail that goal.

ECO 2's sign-off, in part
-------------------------

``signoff run signoff/mce_eco2.toml --only
lock,design,bench,size,structure,equiv,frozen,goals,antenna -j 7`` on
ECO 2's final database, 14:10 to 14:15 UTC; the rest was left out for
lack of time::

    SIGNOFF FAIL mce_eco2 (not signed off): 6 passed; failed: goals;
    open: antenna

- design, size, bench (16 of 16 on the patched copy), structure pass;
  equiv 6 of 6 against the patched synthesis; frozen 8 of 8 (ports, pins,
  pin order, outline, met5 and via4, clock tree with the two new flops
  excepted).
- goals: ``eco_cells`` 141 (at most 400), line cycles 528, latency 252.6
  lines pass; ``die_area_um2`` is an error only because the partial run
  measured no die area.
- antenna: 9 nets, for example net4131 on met1 (ratio 526.01) and
  ``u_coarse/u_band_map/net3190`` on met3 (701.80).

The rtl check a third time
--------------------------

``signoff run signoff/mce.toml --only rtl -j 8`` with
``u_level1.map_position[1][0]`` and ``[3][0]`` in ``[[retimed]]``, 14:02 to
14:26 UTC::

    PASS  rtl          7 of 7 items passed, 1440 s
    note: not a full proof: 758 of 63188 compare points rest on 20000
    random cycles

No whole sign-off run with the configuration as committed (retimed
registers and pending rows brought to the closure RTL) was made, so its
verdict is not known.
