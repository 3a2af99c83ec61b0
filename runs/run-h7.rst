Run H7: STATUS across the core reset, scan_en timed in the shift mode
=====================================================================

A clean clone of ``62b8cb2`` with an empty ``build`` folder, started at
16:10 UTC on 2026-12-27 by ``make final NUM_CORES=12`` with no step by hand,
then signed off from the project at ``f6adb6a``, whose later commits change
documents, the pending list and own scripts, none of them an input of a
flow stage. Against run H6
(``runs/run-h6.rst``) it changes two things (review rows C20 and C21):

- ``mce_regs`` takes ``BUSY``, the flag events and the frame close through
  one flop without a reset before ``STATUS``, so that a core reset inside
  the setup window of the frame counter or a flag can no longer leave a mix
  of old and new bits in them.
- ``shift.sdc`` no longer holds ``scan_en`` at 1: the shift mode times it as
  an input on ``clk`` with its 10 ns budget. ``test_mode`` stays held.

The thread count is 12, against H6's 7, so placement and routing differ
from H6's beyond what the RTL change alone would give. Figures below are
from the flow's logs unless they name sign-off. Setup is at ss, where paths
through the SRAMs rest on their typical view and are estimates.

Checks of the two changes
-------------------------

``make reset-crossings`` (``scripts/reset_crossings.py``) reads the RTL
with Yosys (memories mapped to flops) and fails on any flop on the
configuration or APB reset that takes a flop on ``core_rst_n`` through
logic. On the RTL of ``42d208d``, with the script of ``62b8cb2``::

    reset-crossings: 925 flop cells on core_rst_n, 42 registers on the configuration or APB reset
      u_regs.flags <- stat_band_error; stat_epoch_discard; stat_frame_error; stat_line_error
      u_regs.frames_done <- stat_frame_done
    reset-crossings: FAIL, 2 flops on another reset take flops on core_rst_n through logic

On ``62b8cb2``::

    reset-crossings: 925 flop cells on core_rst_n, 42 registers on the configuration or APB reset
    reset-crossings: PASS, no flop on another reset takes a flop on core_rst_n through logic

The bench passes 16 of 16 items on ``62b8cb2`` with the same figures as
before (528 cycles a line, 252.6 line times), and ``make mutants`` passes
(coverage 3 of 3, mutants 2 of 2).

``make scan-en-paths`` (``scripts/scan_en_paths.tcl``) prints the worst
setup and hold slack of the paths from ``scan_en`` in the shift mode, one
corner per session, and fails when ``scan_en`` starts no timed path. Before
the change no mode timed those paths: on H7's tree database with
placement parasitics, the ``shift.sdc`` of ``42d208d`` gives no path from
``scan_en`` (both sides fail). With the new ``shift.sdc`` on the same
database: 20,702 setup and 20,620 hold endpoints; worst setup 14.887 ns
and hold 2.283 ns at ss, 23.670 ns and 1.042 ns at ff. On the final
database with sign-off's extraction, see the sign-off below.

The early sign-off on H7's placement (``signoff run --early``, the CI
step) passes sdc 21 of 21, constrained 19 of 19 and exceptions 3 of 3 in
both modes with the new ``shift.sdc``.

Stage by stage
--------------

.. list-table::
   :header-rows: 1

   * - stage (ends, UTC)
     - time
     - figures
   * - synthesis and floorplan (16:21)
     - 11 min
     -
   * - placement (17:00)
     - 39 min
     - after the placement repair -1.033 ns on 2,344 endpoints (before the
       tree the flow still times ``scan_en`` for setup at 12.5 ns)
   * - clock tree (17:17)
     - 17 min
     - trunk of 10 stages to x = 5,416 um, 15 taps; 551 balancing buffers,
       group means 0.234 ns apart. ``clk0`` of five macros delayed by 1, 8,
       3, 8 and 8 ``clkbuf_2`` (``u_coarse/u_ram_0``, ``u_coarse/u_ram_2``,
       ``u_level1/u_ram_0`` to ``u_ram_2``); after the repairs the worst
       path read -0.17 ns (``u_level0/u_map_even/variance_2``)
   * - global route (17:47)
     - 30 min
     - no overflow, 11,964,496 um; design repair left 405 slew pins; setup
       -2.10 ns (``u_coarse/r_p2`` to ``r_band[3]``)
   * - detailed route (18:58)
     - 71 min
     - 0 violations at the end (96,624 after the first iteration),
       9,342,375 um and 1,174,010 vias
   * - post-route stage, first session
     - 32 min with the extraction (19:30)
     - routed database -1.074 ns, hold 0.030 ns, 466 slew pins with
       sign-off's extraction rules; after the repairs -0.657 ns, hold
       0.100 ns, 77 slew pins; 155 new and 261 resized or moved cells,
       1,066 nets routed again
   * - post-route stage, antenna session
     - 43 min (20:13)
     - diode rounds on 179 nets (236 diodes), 10 (11) and 1 (1); 0 nets
       and 0 pins over the rule after them
   * - final report and GDS (20:28)
     - 15 min
     - setup -0.29 ns, TNS -1.22 ns (the flow's own extraction)
   * - in all
     - 4 h 15 min (15,307 s)
     -

Sign-off
--------

``signoff run signoff/mce.toml --record -j 14`` on H7's final database,
from 20:28 UTC, run in the project at ``f6adb6a`` (so that ``lock`` compares the locked
limits) with ``build/mce`` linked to H7's build folder; then the own
checks of ``make base-signoff``. Items as the run printed them, in order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        16 of 16 items passed, 63 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  gatesim      24 of 24 items passed, 566 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  crossings    13 of 13 items passed, 1452 s
    PASS  grid         7 of 7 items passed, 1490 s
    PASS  placement    4 of 4 items passed, 1492 s
    PASS  antenna      1 of 1 items passed, 2256 s
    PASS  macros       7 of 7 items passed, 2390 s
    FAIL  electrical   15 of 22 items passed, 3175 s
    PASS  parasitics   3 of 3 items passed, 3177 s
    FAIL  slack        44 of 46 items passed, 3183 s
    PASS  corners      12 of 12 items passed, 3186 s
    PASS  lvs          10 of 10 items passed, 3197 s
    PASS  rtl          7 of 7 items passed, 3474 s
    PASS  exceptions   3 of 3 items passed, 4286 s
    FAIL  clocks       14 of 17 items passed, 4287 s
    PASS  constrained  19 of 19 items passed, 4287 s
    PASS  sdc          21 of 21 items passed, 4288 s
    PASS  power        4 of 4 items passed, 4506 s
    PASS  routing      6 of 6 items passed, 5714 s
    PASS  ir           2 of 2 items passed, 6150 s
    PASS  drc          3 of 3 items passed, 7193 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

Verdict: SIGNOFF FAIL, 26 passed; failed: slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record. 2 h 1 min (7,236 s).

- ``slack`` failed on ``setup/func/ss_100C_1v60``: -0.534 ns, 21 of
  57,455 endpoints, 4.973 ns in all, worst from ``u_coarse/r_p2[23]`` to
  ``u_coarse/r_band[2]`` in the coarse engine (H6: -0.806 ns on 5). The
  flow's post-route repair had left -0.657 ns with sign-off's extraction
  rules; the diode rounds after it did not make it worse this time. Hold
  passes in both modes at every corner, the paths from ``scan_en`` in the
  shift mode among them.
- ``electrical`` failed on slew at ss (102 pins, worst 1.4 ns at
  ``u_coarse/u_bank/_7603_/A`` and the diode on its net) and at tt (2
  pins), in both modes, since slew does not depend on the mode; none at
  ff and no capacitance or fanout miss (H6: 183, 29 and 13 pins).
- ``clocks`` failed on clock slew at tt in both modes: 45 of 20,665 pins
  over 150 ps, worst 201.15 ps at ``u_coarse/g_p1[10]/CLK`` (H6: 56
  pins, 281.12 ps).
- The pending rows of this run were keyed by item but named the corners
  ``ss``, ``tt`` and ``ff``, where sign-off's items carry the full corner
  names (``setup/func/ss_100C_1v60``). No row matched, so each failing item
  was one that no row names, and each of the three checks failed, with a
  request to remove each row under which nothing failed. That is the
  second half of the read-back that the rows ask for: a failing item that
  no row names makes the verdict SIGNOFF FAIL. The rows were then written
  again with the items and figures of this run (``signoff/pending``), and
  read back as below.

Paths from ``scan_en`` in the shift mode (``scripts/scan_en_paths.tcl``,
as ``make scan-en-paths`` runs it, on sign-off's copy of the database and
its SPEF; before this run no mode timed them). Sign-off's worst setup
slack of the shift mode at ss, 14.864 ns, is this path:

.. list-table::
   :header-rows: 1

   * - corner
     - setup endpoints, worst slack (ns)
     - hold endpoints, worst slack (ns)
   * - ss_100C_1v60
     - 20,702; 14.864 at the ``SCE`` pin of
       ``u_level0/u_bank_even/u_noise_gate`` (a clock-gating check)
     - 20,620; 2.329 at ``u_width_ahead/stage[18]`` ``SCE``
   * - ff_n40C_1v95
     - 20,702; 23.818 at the same clock-gating check
     - 20,620; 0.882 at ``u_width_ahead/stage[18]`` ``SCE``

Sign-off's own shift-mode reports list paths from ``scan_en`` among the
worst setup paths of their groups (``timing/shift/*/setup.rpt``: 10 at ss,
the first at 15.843 ns; 5 at ff, the first at 24.836 ns) and none among the
worst hold paths, whose groups have tighter paths.

Read-back of the pending rows
-----------------------------

With the rows of ``signoff/pending`` at ``bf32fe7`` (the ``mce`` rows as
committed there), ``signoff run signoff/mce.toml --only
slack,clocks,electrical -j 8`` ran from 21:45 UTC on H7's final database,
from a clone with ``build/mce`` linked to H7's build folder::

    OPEN  electrical   15 of 19 items passed, 3257 s
            fail slew/func/ss_100C_1v60: 102 pins over; worst u_coarse/u_bank/_7603_/A 1.4 ns (at most 0.75), post_route_r1_diode_134/DIODE 1.4 ns (at most 0.75) [open: slew over 0.75 ns on 102 pins at ss, worst 1.4 ns at u_coarse/u_bank/_7603_/A and the diode post_route_r1_diode_134 on its net; on the final database of run H7]
            fail slew/func/tt_025C_1v80: 2 pins over; worst u_coarse/u_bank/_7603_/A 0.8626 ns (at most 0.75), post_route_r1_diode_134/DIODE 0.8626 ns (at most 0.75) [open: slew over 0.75 ns on 2 pins at tt, 0.863 ns at u_coarse/u_bank/_7603_/A and its diode; on the final database of run H7]
            fail slew/shift/ss_100C_1v60: 102 pins over; worst u_coarse/u_bank/_7603_/A 1.4 ns (at most 0.75), post_route_r1_diode_134/DIODE 1.4 ns (at most 0.75) [open: the same 102 pins in the shift mode, worst 1.4 ns at u_coarse/u_bank/_7603_/A; on the final database of run H7]
            fail slew/shift/tt_025C_1v80: 2 pins over; worst u_coarse/u_bank/_7603_/A 0.8626 ns (at most 0.75), post_route_r1_diode_134/DIODE 0.8626 ns (at most 0.75) [open: the same 2 pins in the shift mode, 0.863 ns at u_coarse/u_bank/_7603_/A; on the final database of run H7]
    OPEN  slack        44 of 45 items passed, 3260 s
            fail setup/func/ss_100C_1v60: -0.53397 ns (at least 0), u_coarse/r_p2[23]$_DFFE_PN0P_/Q to u_coarse/r_band[2]$_DFFE_PP_/D; 21 of 57455 endpoints miss, by 4.973 ns in all [open: setup WNS -0.534 ns at ss in func, 21 of 57,455 endpoints, 4.973 ns in all: u_coarse/r_p2[23] to u_coarse/r_band[2] in the coarse engine; on the final database of run H7 (runs/run-h7.rst)]

and, at 4,638 s::

    OPEN  clocks       14 of 16 items passed, 4638 s
            fail slew/func/tt_025C_1v80: 201.15 ps (at most 150), u_coarse/g_p1[10]$_DFFE_PN0P_/CLK; 45 of 20665 pins over [open: clock slew over 150 ps at tt on 45 of 20,665 pins, worst 201.15 ps at u_coarse/g_p1[10]/CLK; on the final database of run H7]
            fail slew/shift/tt_025C_1v80: 201.15 ps (at most 150), u_coarse/g_p1[10]$_DFFE_PN0P_/CLK; 45 of 20665 pins over [open: the same 45 clock pins in the shift mode, worst 201.15 ps at u_coarse/g_p1[10]/CLK; on the final database of run H7]

Verdict of this partial run: SIGNOFF PARTIAL, open: slack, clocks,
electrical. Every failing item of the three checks is OPEN under the row
that names it, and no row is left without a failing item. The whole run above showed
the other half: with no row naming them, the same items failed their
checks and the verdict was SIGNOFF FAIL.

Own checks of ``make base-signoff``
-----------------------------------

- ``make clock-report`` (the flow's SPEF): at ss, 20,603 sinks, mean
  insertion 6.262 ns (5.851 to 7.559 ns), skew 1.708 ns; the 295 port
  registers spread 0.182 ns about their mean. At ff: mean 2.486 ns, skew
  0.802 ns, port registers 0.145 ns about their mean. The flow's own
  extraction reads setup -0.293 ns at ss and hold 0.020 ns at ff.
- ``make check-final``: every item passes (chains of 2,940 and 2,941
  flops on ``clk``).
- ``make scan-en-paths``: as above.
- ``scripts/four_state_sim.sh``: PASS, no unknown control output in
  18,383 ``clk`` cycles after reset, 2,048 of 2,048 output beats known and
  equal to the model.
- ``scripts/scan_shift_sim.sh``: PASS, 8 chains shifted 1,024 bits
  through in 4,029 shifts (lengths 2,940 and 2,941 on ``clk``, 82 on
  ``pclk``).
