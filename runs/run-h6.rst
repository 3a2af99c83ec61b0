Runs H5 and H6: local advance copies, line ends a cycle ahead, SRAM write clocks
================================================================================

Two clean clones, each started with an empty ``HOME`` on 2026-12-27 and
built by make with no step by hand: first ``make cts``, read, then
``make final``.

- **H5**: ``7b42400`` from 00:22 UTC at 8 threads. Against run H4
  (``runs/run-h4.rst``) it changes two things: the coarse engine takes the
  decision from nine kept local copies of ``advance`` (review row C16),
  and the clock tree is built with ``-repair_clock_nets``, which the
  trunk script's ``CTS_ARGS`` had dropped (row C19).
- **H6**: ``964064b`` from 00:31 UTC at 7 threads. H5's changes, and also:
  the return buffers register their line ends from a frame width one
  cycle ahead (row C17), and ``clk0`` of each SRAM whose write inputs lack
  setup slack after the tree is delayed by a chain of ``clkbuf_2``
  (``flow/sram_skew.tcl``, row C18). The base's sign-off, its own checks
  and ECO 2 ran on H6.

H5 was stopped after its GDS, without sign-off, so that H6's sign-off had
the machine's memory. Figures below are from the flow's logs unless they
name sign-off. Setup is at ss, where paths through the SRAMs rest on their
typical view and are estimates.

After the tree
--------------

Read from each run's ``4_cts.odb`` in a session of its own (the probe
script of this record's runs, not kept in the repository): the project
SDC, the test inputs' setup paths left out as the tree stage leaves them,
and the placement's parasitics with the layer values of
``flow/setRC.tcl``. Worst path groups by setup slack:

.. list-table::
   :header-rows: 1

   * - run
     - worst groups (ns)
     - hold buffers of the tree stage
   * - H4
     - ``u_coarse/advance`` to ``expand_r2_sum`` -0.426 (19 endpoints);
       ``u_level1/width_1`` to ``u_ram_2`` ``csb0`` -0.368; descriptor to
       ``rx_ok`` -0.215
     - 5,038
   * - H5
     - descriptor to ``rx_ok`` -1.000, ``s_band_credit`` -0.957 and
       ``credits_owed`` -0.882; then -0.129 and better. No group starts at
       an ``advance`` flop
     - 997
   * - H6
     - none below 0; the worst, +0.032 ns, ``map_first_delay`` to the
       even band map's ``variance_2``
     - 844

In H6 the tree stage delayed ``clk0`` of five macros (FLW 1008): by 1, 8,
3, 8 and 8 ``clkbuf_2`` on ``u_coarse/u_ram_0``, ``u_coarse/u_ram_2``,
``u_level1/u_ram_0``, ``u_level1/u_ram_1`` and ``u_level1/u_ram_2``, whose
write inputs read 0.824, -1.738, 0.537, -0.792 and -1.763 ns before the
repairs. The five others had 1.8 ns or more.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - H5
     - H6
   * - synthesis to placement
     - 30 min; after the placement repair -2.279 ns, 4,196 endpoints
     - 32 min; -1.527 ns, 2,061 endpoints (H4: -2.663 ns, 2,854)
   * - clock tree
     - 14 min; trunk of 10 stages to x = 5,416 um; 625 balancing buffers,
       group means 0.221 ns apart
     - 12 min; trunk as H5, 15 taps; 525 balancing buffers, group means
       0.176 ns apart
   * - global route
     - 22 min, no overflow, 11,891,680 um; design repair took 6,126 slew
       pins to 267
     - 26 min, no overflow, 11,794,197 um; 6,531 slew pins to 222 (H4:
       764 left)
   * - detailed route
     - 62 min, 0 violations, 1,178,296 vias
     - 69 min, 0 violations (101,257 after the first pass), 1,178,695 vias
   * - post-route stage, first session
     - one attempt, 26 min; routed database -1.289 ns and 616 slew pins with
       sign-off's extraction rules; after the repairs -0.296 ns, hold
       +0.100 ns, 115 slew pins; 304 new and 253 resized or moved cells
     - one attempt, 38 min; routed database -0.573 ns, hold -0.058 ns,
       895 slew pins; after the repairs -0.090 ns, hold +0.100 ns, 31 slew
       pins; 253 new and 253 resized or moved cells, 1,264 nets routed
       again, 0 violations. ``clock_trunk_3_net`` was routed again by the
       detailed router (FLW 989, a warning), the other nine trunk nets
       kept their wiring
   * - post-route stage, antenna session
     - 35 min; diode rounds on 161, 11 and 2 nets
     - 45 min; diode rounds on 184 nets (213 diodes), 11 (12) and 1 (2)
   * - final report and GDS
     - setup -0.22 ns, TNS -0.37 ns (the flow's own extraction)
     - 8 min; setup -0.49 ns, TNS -1.38 ns
   * - in all
     - 3 h 17 min
     - 3 h 53 min

Sign-off of H6
--------------

``make base-signoff NUM_CORES=10`` in the clone from 04:25 UTC, with
ECO 2's stage beside it from 04:36 UTC at 4 threads, and ECO 2's sign-off
from 05:42 UTC. Sign-off's run ended at 06:01 UTC in SIGNOFF FAIL, 24
checks passed: ``antenna`` failed on the pending row alone, and slack,
clocks and electrical were open. ``runs/signoff.csv`` is its record.

.. list-table::
   :header-rows: 1

   * - check
     - H6
     - H4
   * - slack
     - setup -0.806 ns at ss, 5 of 57,443 endpoints, 2.357 ns in all:
       ``u_coarse/map_select[0]`` to ``u_band_map/segment_1[2:0]`` (-0.806
       to -0.725), two more at -0.033 and -0.008; hold passes at every
       corner; tt and ff pass
     - setup -1.046 ns, 79 endpoints, 33.29 ns; hold -0.088 ns at ss and
       -0.012 ns at ff
   * - electrical
     - slew over 0.75 ns on 183 pins at ss (worst 2.564 ns at the ``SCE``
       pins of ``u_coarse/u_bank/g_curve[1].slope``), 29 at tt, 13 at ff;
       no capacitance miss
     - 180 pins at ss, 10 at tt, 6 at ff; one capacitance pin
   * - clocks
     - clock slew over 150 ps at tt on 56 of 20,659 pins (worst 281 ps at
       ``u_regs/u_req_sync/meta``); port registers pass
     - 83 pins (459.52 ps)
   * - antenna
     - 0 nets over the rule; the check fails only because
       ``signoff/pending`` still had H4's row, which is removed since
     - 3 nets
   * - the rest
     - design, size (109,589 cells), bench 16 of 16, structure, equiv 6 of
       6, crossings, coverage (99.8% of lines, 99.2% of branches),
       placement, gatesim 24 of 24, mutants (28 of 30, 17 of 20), rtl 7
       of 7, power (219.9 mW), parasitics, grid, corners, macros,
       exceptions, constrained, sdc, ir (1.65%), lvs, routing, drc and
       goals pass
     - as H6

The own checks of ``make base-signoff`` on H6's final database:

- four-state simulation: PASS, 2,048 of 2,048 output beats known and equal
  to the model, no unknown control output in 18,383 cycles after reset;
- scan shift: PASS, 8 chains, 1,024 bits through in 4,028 shifts, all
  20,659 scan flops on the chains;
- ``make clock-report``: ``clk`` at ss 6.161 ns mean insertion (5.698 to
  7.474 ns), skew 1.776 ns over 20,597 sinks; at ff 2.445 ns and
  0.864 ns. The sinks include the five delayed SRAM write clocks. The 295
  port registers spread 0.231 ns about their mean at ss and 0.093 ns at
  ff (H4: 0.366 ns at ss). The closure targets of 6 ns and 0.6 ns are
  missed;
- ``make check-final``: every floorplan item passes.

``make base-signoff`` exits with an error because sign-off's verdict was
FAIL; the four checks above ran all the same.

The worst path: ``map_select[0]`` drives 31 loads through ``gain4545`` and
then the band map's segment select. Inside the band map, ``_07390_``
(``nand2_2``) drives 137.5 fF with a 1.10 ns edge into an ``o21ai_0``
(0.63 ns); the capture flop is a ``sedfxtp_1`` with 0.945 ns of setup at
that edge. The flow's first post-route session had read -0.090 ns after
its repair, and sign-off read -0.806 ns after the antenna session's three
diode routes, which come after that repair. The same holds for slew: 31
pins after the repair, 183 at sign-off, most of them in the coarse bank
near the diodes' nets. The clock gate taps drive their gates directly:
``clock_tap_5_gates`` drives 13 gates with 656.6 fF and a 0.99 ns edge at
ss, which starts the capture clock of that path.

A second post-route round (run H6b)
-----------------------------------

To repair what the diode routes change, the post-route stage was made to
run twice (``b204816``): round 5_4 as before into ``5_4_route.odb``, and
round 5_5 from there into ``5_route.odb``. Run H6b took hard links of
H6's results, renamed H6's ``5_route.odb`` to ``5_4_route.odb`` and ran
``make final`` at 5 threads with the stamps and that database held old
(``-o``). Its extraction and the read of the routed database gave the
sign-off figures exactly (setup -0.806 ns, hold +0.097 ns, 179 slew
pins), but the repair stopped both times with EST-0104 (inconsistent
parasitics state): once with the global router's estimate for the
changed nets, and once (``b4ea342``) with the placement's. The two
commits were reverted (``f7c6807``), so the stage runs one round as in
H6. The cause was not found; the first round's database lacks a global
route for the nets of its diode rounds, but that was not shown.

Hand-off views of H6
--------------------

``make -j3 handoff`` in the clone once the base's sign-off and its own
checks had ended, 06:19 to 06:25 UTC, with sign-off's SPEF of each corner. Every
view was written and read back: the abstract (6646.54 x 1476.96 um, 331
signal pins, supplies on met5), the GDS (top cell ``mce``), both netlists,
and per corner a SPEF that annotates every loaded net, a timing view with
the netlist's 331 ports and a standalone SDC. Read back in OpenSTA on
``mce.v``: setup WNS -0.806 ns (TNS -2.36 ns) at ss, 3.082 ns at tt and
4.230 ns at ff, sign-off's figures; hold WNS 0.336, 0.057 and 0.004 ns;
the port paths meet their budgets at every corner, the outputs' hold at ff
by 4 ps. The integration notes give the views' latencies and the mean
arrivals.

ECO 2 on H6
-----------

``make eco2 NUM_CORES=4`` in the clone, from 04:36 UTC beside the base's
sign-off: 138 cells added and 94 dead cells removed (FLW 948), 4 cells
from the patch's repair (FLW 1005), 2 base cells resized or moved, 354
nets touched, 0 antenna nets after the first diode round.

Its sign-off (``make eco2-signoff NUM_CORES=6``) ran from 05:42 to
07:04 UTC, beside the base's sign-off and then the hand-off target. It
ended in SIGNOFF FAIL with 25 checks passing:

- pass: design, size, structure, bench 16 of 16, equiv 6 of 6, crossings,
  coverage, frozen 8 of 8 (macros, pins, pin order, grid and clock tree
  as the base's, 2 clock-tree changes within the listed exceptions),
  placement, gatesim, mutants, parasitics, corners, rtl 7 of 7, power,
  lvs, grid, constrained, sdc, exceptions, ir, macros, routing, drc and
  goals (``eco_cells`` 145 of at most 400);
- open: slack and electrical, the base's misses (setup -0.806 ns on 5
  endpoints, hold +0.098 ns; 183 slew pins at ss), on the rows of an
  earlier ECO 2;
- antenna: no net over the rule; failed only on the pending row of run
  H4's ECO 2, removed since;
- clocks: the base's 56 clock pins over 150 ps at tt, with no pending
  row, so failed; a row with this figure is added since;
- record: ``runs/signoff.csv`` has no row for ``mce_eco2``, because the
  ECO's sign-off target ran without ``--record``. The target now passes
  it; no run has written the ECO's rows yet.

The rows for slack, electrical and clocks of ``mce_eco2`` carry these
figures. With the three changes above the same databases would leave only
the three open checks; that was not run again.
