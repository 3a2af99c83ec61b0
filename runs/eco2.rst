ECO 2: rounded output on run F's routed database
================================================

Run: the targets of ``make eco2`` in the ECO worktree, 2026-12-26, on the
routed database of run F's second pass (``584ea59``, same RTL as
``e80d542``), copied into the worktree's build folder with its synthesized
and final netlists. The base was not built again. The database below is
from the run started at 03:33 UTC with 4 threads, beside other engineers'
runs; the earlier runs are under Failures on the way.

The change is the specification's ECO 2 (Revisions section): the two
rounding quarters are added in the register stage that forms ``Z`` in
``mce_collapse``, so ``z_even`` and ``z_odd`` change, and bit 1 of each
lane's EXPAND result gets a flop.

How the patch is found
----------------------

``scripts/eco_cones.py`` compares the base's synthesized netlist with the
patched copy's (same Yosys settings, run from the copy's root) and writes
the edits that ``flow/eco_functional.tcl`` applies:

- The registers that the RTL change touches are listed in
  ``eco/eco2/registers.txt`` (``u_collapse/z_even[*``, ``u_collapse/z_odd[*``).
  Every other register must load the same function as in the base, which
  the script checks on 1,024 random patterns. With ``z_odd`` left out of
  the list it stops: "6 registers change but are not listed".
- Each listed register's inputs, and those of each new register, are
  driven from the patched netlist's cone. A cone stops at registers,
  clock gates, macros and ports, at nets whose structure the base also
  has, and at nets that ABC proves equal (or complementary) to a base net
  in one miter. Patterns alone are not enough here: the upper bits of the
  new and old ``Z`` adders agree on all 1,024 patterns, because a carry
  through six or more bits is rare.
- The new flops are the scan twins of the synthesized ones, on the clock
  leaf of the nearest base register of the same clock, and each is put
  into that register's scan chain behind it.
- Cells left without loads are swept, then the new cells are placed at
  the mean of the cells that they connect to and legalized with every
  base cell locked, the touched nets lose their wires, and the global and
  detailed routers route them incrementally.

The copy is synthesized from its own root, so that Yosys reads the same
relative source names as in the base. Level 0, level 1, the register file
and the band writer then come out as in the base netlist, but the
unchanged coarse engine does not: a comparison by structure alone found
18,348 of its gates without a twin and 3,655 of its register inputs
changed.
Hence the listed registers and the proven matches above.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 2
   * - registers listed, new
     - 32 (``z_even[17:2]``, ``z_odd[17:2]``), 2 (``expand_even[1]``, ``expand_odd[1]``)
   * - nets proven equal to base nets
     - 100
   * - cells added (127 gates, 2 flops)
     - 129
   * - dead cells removed
     - 104 by the stage's count, 102 by sign-off's
   * - base cells moved
     - 0
   * - nets touched, unwired before the route
     - 358, 127
   * - detailed route
     - 0 violations after 7 passes (1,278 after the first: 704 shorts,
       375 spacing, 296 of them on met3)
   * - antenna check of the flow
     - 15 nets over the rule: the base's 7, 5 nets of the new cone, and 3
       nets that the router moved (``net2730``, ``net15643``,
       ``u_level1/u_band_map/net12285``)

Sign-off (``signoff/mce_eco2.toml``)
------------------------------------

We ran the configuration in parts (``--only``), each with its own
output folder, because a whole run takes hours on this block and the
ECO's own checks came first. The groups that were not run are listed
below the table.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - lock, design, size, structure
     - pass; 110,350 cells in the size check (at most 111,000)
     - 2 min
   * - bench (patched copy)
     - 15 of 15 items
     - 18 min at one job
   * - coverage, mutants
     - pass; lines 99.8%, branches 99.1%; mutants 28 of 30 and 17 of 20
     - 20 min
   * - gatesim
     - 22 of 22 items (synthesized and final netlists)
     - 27 min
   * - equiv
     - 6 of 6: 17,356 of 17,356 registers' next states, 147 outputs and
       590 macro inputs proved equal to the patched synthesis
     - 3 min
   * - rtl
     - 7 of 7: 16,749 of 17,667 registers proved; 918 of 53,424 compare
       points rest on 64 random runs of 20,000 cycles, with 0 differences
     - 35 min
   * - frozen
     - first run: ports, pins, pin order, outline, met5 and via4
       unchanged, and ``clock_tree`` failed on the two new flops as added
       sinks. With them under ``except``, 8 of 8. Figures: 129 cells
       added, 102 removed, 0 resized, 0 moved, 540 nets rerouted
     - 10 min, 4 min
   * - goals
     - 4 of 4: ``eco_cells`` 129 (at most 400), line cycles 528, latency
       252.59 lines, die area unchanged
     -
   * - placement
     - 4 of 4
     - 9 min
   * - routing
     - 6 of 6, no open, 10,273,000 um of wire. The base's 231 met3 and 2
       met4 spacing markers are not found. The ECO's detailed route saw
       296 met3 and 5 met4 spacing violations in its first pass and
       cleared them with the shorts; which nets it moved for them was not
       traced
     - 21 min
   * - antenna
     - fails: 15 nets, the base's 7 and 8 that the ECO routed
     - 6 min
   * - lvs
     - 10 of 10: every pin and port on its database net in the GDS
     - 28 min
   * - parasitics
     - 3 of 3
     - 20 min
   * - slack
     - fails, 38 of 45 items, as the base: setup -2.067 ns at ss on the
       coarse band map's ``offset_2`` paths, 118 endpoints, 84.56 ns in all
       (base -2.07 ns, 113, 80.23 ns); hold -0.577, -0.337 and -0.232 ns at
       ss, tt and ff on 24, 85 and 171 endpoints (base -0.499, -0.333,
       -0.233 ns on 26, 78, 153), the worst at ss still into ``din0`` of
       ``u_level1/u_ram_0``. No ``u_collapse`` path is among the reported
       worst; which endpoints are new was not traced
     - 20 min

Not run to an end: crossings (its process ended after about 36 minutes
with no verdict in the log; the cause was not traced), macros, grid, power, ir, drc, corners, clocks, electrical,
sdc, constrained, exceptions and record. The ECO's new cone was placed
and routed without a timing repair.

Failures on the way
-------------------

- The first route (with the cone file before the proven matches, 156
  gates) ended with 0 violations after 9 passes, but 13 nets over the
  antenna rule besides the base's seven, most of them the new cone's.
- The antenna rounds of ``flow/antenna_rounds.tcl`` were then run in the
  same session, after the route. The global router's repair stopped the
  session with a segmentation fault in ``RepairAntennas::setDiodeLoc``
  (``odb::dbInst::getBBox``), after 33 minutes. The swept cells had been
  destroyed while the router's incremental state was open, which is the
  likely cause. The stage now checks antennas only, and a repair in a
  session of its own was not tried.

Checks of the patch
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - base ``make model-check``, ``make bench``
     - pass, 15 of 15 bench items
   * - patched copy: model self-check, ``make eco2-test``
     - pass; bench 15 of 15 items, the case ``rounding`` in the ``widths`` run
   * - patched model self-check with the base model
     - fails (output rounding table, unity bias)
   * - patched bench with the base ``mce_collapse``
     - fails in every run with a case, first beat 00ab60aae against 00ab70aae

Rebase
------

The patches were rebased onto the closure RTL (curve banks on the
configuration bus, shared band squares, relayed ``advance``) without a new
flow run, so every database figure above still belongs to the RTL-freeze
base. The RTL patch applies as it was, 17 lines lower in ``mce_collapse``.
In the model and bench patch, ``rounding`` joins the ``widths`` run, which
in the base now holds only ``wide512`` and ``wide766``. The model keeps a
``collapse`` function (the rounded output of ``collapse_sum``), because the
base's case generator calls it for ``high66``. ``registers.txt`` is
unchanged. ``make eco2-tree eco2-test`` passes: the model check has 0
failures, and the bench passes 16 of 16 items (12 runs, about 22 s in all at
one job). The patched bench on the base ``mce_collapse`` fails in ``widths``
(``wide512`` line 0 beat 1 gives ``010f51100`` against ``010f61100``) and in
``workload``, and the patched model check on the base model fails 5 checks.

Antenna repair in a session of its own (trial, not committed)
-------------------------------------------------------------

Run: a second session after the ECO's own, through the flow's ``run``
target with 2 threads, on a copy of ECO 2's ``5_route.odb`` above with
the fill removed and the trunk's routing rule taken off, 2026-12-26 from
07:38 UTC. Its script loaded the database, applied the list of cells not
to use and ran the antenna rounds of the post-route stage
(``flow/antenna_rounds.tcl``). ``check_antennas`` found the 15 nets, the
global router counted 31 violations, and the repair stopped with a
segmentation fault, both straight after loading and after an empty
incremental global route. Under gdb the fault lies in
``odb::dbInst::getBBox``, called from
``grt::RepairAntennas::setDiodeLoc`` by ``insertDiode``. So the crash is
not caused by the ECO session's swept cells alone, and the ECO stage
still only checks antennas. A repair of the ECO's nets by hand (a diode
beside each gate over the rule, then an incremental route) was not
written.

Whole sign-off on run H1 (stopped for memory)
---------------------------------------------

Run: ``signoff run signoff/mce_eco2.toml -j 5`` in run H1's clone, on its
ECO 2 database (``runs/run-h1.rst``), 2026-12-26 from 17:54 UTC, beside
run H4's detailed route and the ECO 1 trial of ``runs/eco1.rst``. The
kernel killed it for memory after about 38 minutes (its Python process
held 16.8 GB), so it wrote no report and no verdict. The checks that had
ended, from its log:

- pass: design, size, structure, bench 16 of 16, equiv 6 of 6, coverage,
  frozen 8 of 8 (the clock tree with its two allowed changes), placement,
  crossings, gatesim 24 of 24, mutants, power, rtl 7 of 7, grid, parasitics,
  corners, ir;
- open (on ECO 2's pending rows): slack, setup -1.0449 ns at ss on the
  base's path (``u_coarse/advance`` to ``u_coarse/expand_r2_sum[12]``, 78
  endpoints, TNS -33.28 ns) and hold -0.0897 ns at ss and -0.0126 ns at ff
  on one scan input of ``u_coarse/u_bank``, all within 3 ps of the base's
  figures; antenna, 9 nets;
- fail: electrical, 212 slew pins at ss (worst 2.039 ns at
  ``u_level1/g_stored[3][0]`` D, a net with a post-route diode), 46 at tt
  and 6 at ff (clock leaf inputs of ``u_level1/r_clk``) and one
  capacitance pin (``u_level1/_20337_/Y``, 240.1 fF), the base's misses,
  which have no pending row for ECO 2.

Not judged: drc, lvs, routing, layout, antenna's report beyond the count,
goals and the rest of the checks that had not ended.
