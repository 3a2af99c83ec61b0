Run H4: the closure run from a clean clone
==========================================

Run: a clean clone of ``b12c724`` in a scratch folder, started with an
empty ``HOME`` on 2026-12-26 at 16:53 UTC as ``make final NUM_CORES=7``,
beside run H3 (the coarse region at 0.30, ``runs/closure-runs.rst``) until
17:53 UTC. No stage was carried on by hand. One later commit,
``1e9092b``, was merged into the clone at about 20:03 UTC, during the
post-route stage's antenna session, for the ECO stage below; it changed
only ``flow/eco_functional.tcl`` and records, no input of the base's
stages or of its sign-off. Thread count 7 in every stage of the flow.

``b12c724`` is run H1's flow (``runs/run-h1.rst``) with these changes:

- the post-route stage's antenna session gives diodes in up to three
  rounds (``diode_rounds`` in ``flow/eco_diodes.tcl``);
- the cells that were FIRM before the global-route and post-route repairs
  are FIRM again after them (H1's ``make check-final`` had found 39
  read-capture flops no longer fixed);
- the coarse-engine region of ``flow/coarse_region.tcl`` exists but is
  off (``COARSE_REGION_DENSITY`` empty), so placement is H1's.

The ECO stage's repair of its patch (``fadc1b8`` and two follow-ups) came
after ``b12c724``; the ECO stages below ran with the scripts of
``1e9092b``, which holds it.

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
   * - final report and GDS
     - 7 min
     - setup -0.78 ns, TNS -16.45 ns (the flow's own extraction; H1: -0.79
       ns, -16.32 ns)

Sign-off
--------

``make base-signoff NUM_CORES=10`` from 20:48 UTC (``signoff run
signoff/mce.toml --record -j 10``, 65 minutes, then the four own checks),
beside ECO 2's stage until the kernel killed that. Verdict: SIGNOFF OPEN
mce (not signed off), 24 checks passed, the four open checks all on
``signoff/pending``; not applicable: lock (the scratch folder has no
locked limits beside it; ``signoff lock`` in the project passes), frozen,
rebuilt, levels, faults, record. ``runs/signoff.csv`` is this run's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack (open)
     - setup -1.0457 ns at ss, 79 of 57,329 endpoints, TNS -33.29 ns, on
       ``u_coarse/advance`` to ``u_coarse/expand_r2_sum[12]`` (H1:
       -1.047 ns, 78); hold -0.0876 ns at ss and -0.0120 ns at ff, one scan
       input of ``u_coarse/u_bank`` (``g_curve[2].point[4][6]`` SCD); tt
       passes (setup +2.924 ns, hold +0.013 ns)
   * - antenna (open)
     - 3 nets (H1: 19): ``u_coarse/u_bank/_1290_`` on met3 at
       ``_5397_/A``, ratio 635.02 against 400; ``net11562`` on met1 at an
       SRAM address buffer of ``u_level0/u_ram_3``, 3,252 against 3,122;
       ``u_level1/net12495`` on met3 at the SCE pin of
       ``u_level1/u_gate_l``, 3,729 against 3,296
   * - electrical (open)
     - slew over 0.75 ns on 180 pins at ss (H1: 216; worst 2.039 ns at
       ``u_level1/g_stored[3][0]`` D beside ``post_route_r1_diode_63``),
       10 at tt (H1: 25) and 6 at ff (clock leaf inputs of
       ``u_level1/r_clk``); one capacitance miss at ss
       (``u_level1/_20337_/Y``, 240.1 fF against 184)
   * - clocks (open)
     - clock slew over 150 ps at tt on 83 of 20,602 pins (459.52 ps at
       ``u_coarse/u_band_map/slope_2[10]``); port skew 0.298 ns at ss;
       clock skew 1.527 ns and mean arrival 6.927 ns at ss as sign-off
       counts them
   * - routing, drc, lvs
     - pass: 0 opens of 131,702 signal nets, 0 router violations, nothing
       above met4; 236 KLayout rules, 0 markers (SRAMs as black boxes,
       density not checked); 920,231 instances, 134,029 nets and 333
       ports compared, no open, short or port fault
   * - ir (estimate, SRAMs at 4 mW)
     - pass: 1.64% on VPWR (29.5 mV), 1.60% on VGND, fed at the
       ``power.sources`` points where the chip's straps enter
   * - power (estimate)
     - pass: 219.2 mW at tt on the workload (SRAMs 84.4 mW)
   * - rtl, equiv
     - pass: 7 of 7 (147 of 147 outputs and 20,191 of 20,949 registers'
       next states proved, the rest within 64 random runs of 20,000
       cycles), 6 of 6
   * - bench, mutants, coverage
     - pass: 16 of 16; 28 of 30 and 17 of 20; 99.79% of lines and 99.14%
       of branches
   * - size, goals
     - pass: 108,764 cells (at most 111,000); line cycles 528, latency
       252.6 line times, die area 9,816,673.7 um2 (the locked goal)
   * - design, structure, placement, gatesim, crossings, macros, grid,
       parasitics, corners, sdc, constrained, exceptions
     - pass

Own checks of ``make base-signoff``
-----------------------------------

- four-state: PASS, no unknown control output in 18,383 ``clk`` cycles
  after reset, 2,048 of 2,048 output beats known and equal to the model.
- scan shift: PASS, 8 chains shifted 1,024 bits through in 4,020 shifts
  (chains of 2,931 to 2,932 flops and one of 82 on ``pclk``).
- clock report (the flow's SPEF): ``clk`` at ss 20,540 sinks, insertion
  6.427 / 6.785 / 7.671 ns (min / mean / max), skew 1.244 ns; 295 port
  registers spread 0.366 ns about their mean; at ff 2.672 ns mean, skew
  0.841 ns, ports 0.172 ns. ``pclk`` 1.933 ns mean and 0.028 ns skew at
  ss. The closure targets (6 ns, 0.6 ns, 0.3 ns) are missed, as in H1.
- floorplan check on the final database (``make check-final``): all
  checks passed (H1: 39 read-capture flops not fixed).

The subshell that was to write the make's exit status was ended by hand
together with its launcher script, so the exit status of ``make
base-signoff`` was not recorded; its log shows each step above ending as
quoted.

ECO 2 on run H4's base
----------------------

``make eco2 NUM_CORES=4`` with the ECO stage of ``1e9092b`` (the patch's
repair, review row C15), from 20:48 UTC beside the base's
sign-off: 141 cells added and 94 swept (FLW 948), the repair inserted 3
buffers and resized 1 base cell, 353 nets touched and 113 unwired, 0
router violations, 3 antenna nets found and given 3 diodes. The kernel
then killed the stage for memory (12.4 GB) in the first diode round's
route, beside the sign-off's Python process.

It was started again alone at 21:56 UTC, after the base's sign-off, as
``make eco2 NUM_CORES=8``, and built ECO 2's GDS at 22:40 UTC: the same
141 cells, 3 repair buffers and 1 resized base cell; 0 router violations
after every route; diode rounds of 3, 2 and 1 nets, 1 net left over the
rule by the stage's own check. The flow's final report reads -0.78 ns,
TNS -16.45 ns, the base's figures.

Its sign-off in part (``signoff run signoff/mce_eco2.toml --only
design,bench,size,structure,equiv,frozen,goals,antenna -j 14``, 22:40 to
22:47 UTC): SIGNOFF FAIL, 6 passed. design, size, bench 16 of 16,
structure, equiv 6 of 6 (the routed ECO netlist against the patched RTL)
and frozen 8 of 8 (ports, pins, pin order, outline, met5, via4, clock tree
with its two allowed new flops) pass; ``eco_cells`` 145 of at most 400;
antenna open, 1 net (``u_level1/net12495`` at the SCE pin of
``u_level1/u_gate_l``, ratio 5,696 against 3,817); goals ended in an error
only because a partial run measures no ``die_area_um2``. Not run: slack,
electrical, clocks, routing, drc, lvs and the rest.
