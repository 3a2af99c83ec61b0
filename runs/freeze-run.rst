First run on the freeze outline
===============================

Run: a clean clone of ``6dd91b8`` (RTL freeze) in its own work folder,
built stage by stage with ``make`` from 08:13 UTC on 2026-12-24. Later
commits were pulled into the clone before the stage that they touch, so
every stage ran on the committed files of its time, and the content stamps
show which: synthesis and floorplan at ``4f47ef9``, placement (4 threads)
at ``b543f42``, clock tree (4 threads) at ``edeb0b2``, global route (5
threads) at ``1689ea3``, detailed route (10 threads) at ``d6d523c``, the
post-route stage at ``1feb12f`` and the final stages and ``make signoff``
(12 threads) at ``a8c1a23``. All figures rest on the SRAM's typical view and
are estimates.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis (5 min)
     - 114,758 cells; each line-memory wrapper keeps its own ``advance``
       flop (ten copies)
   * - floorplan
     - die 6646.54 x 1476.96 um; macro rows at y = 39.66 um (R0) and
       1019.46 um (MX)
   * - placement (45 min)
     - WNS -0.29 ns, TNS -6.14 ns (ideal clocks); 4,215,216 um2, 44%
   * - clock tree and repair (31 min)
     - trunk of 13 buffers, 240 balancing buffers; repair with a 0.5 ns
       setup margin: 374 buffers, 1,084 cells resized, 3,522 hold buffers;
       setup +0.004 ns at ss, hold +0.117 ns at ff (placement parasitics);
       4,288,618 um2, 44.5%
   * - clock report on ``4_cts.odb``
     - ``clk``: skew 0.993 ns at ss and 0.439 ns at ff, mean insertion
       8.552 ns at ss; 221 port registers spread 0.396 ns (ss) and
       0.167 ns (ff) about their mean; ``pclk``: skew 0.025 ns
   * - global route (47 min)
     - 0 overflows after 37 iterations, 12,416,556 um; 11,217 diodes, 14
       nets over the antenna rule; setup WNS -1.29 ns, TNS -183.85 ns with
       global-route parasitics; 4,333,741 um2, 45%
   * - detailed route (1 h 41 min)
     - 0 violations; 9,869,073 um; 248 nets over the antenna rule
   * - post-route stage
     - three antenna rounds: 248, 21, 4 nets, and 1 net left
   * - extraction of the routed database
     - setup WNS -2.824 ns, TNS -138.93 ns; hold WNS -0.261 ns, TNS
       -32.80 ns (both corners in one session, one SPEF)

The worst setup paths after extraction end in the level-1 R stage
(``u_level1/r_value[*]``), which placement and global route had not shown
as worst; the hold misses are shift paths into scan inputs (``SCD``) of
coarse-engine and register-file flops.

Post-route timing repair
------------------------

``flow/eco.tcl`` first extracted the routed database and ran
``repair_timing``. It stopped each way it was run, on the routed database
of ``29c5db9`` and on this one:

- with ``global_route -start_incremental``, the whole move sequence::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_coarse/_26251_/Y' and net 'u_coarse/_24701_' at grid (2915250,
      631350): found route to 1 pins, expected 2

  also after a fresh global route, which routed no net, since the router
  takes every wired net's routes from its wires;
- without it, the router's database callbacks crashed on the first move::

      2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*)
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)   (sizing only)

- with it and sizing and pin swaps only, on this database, after 20
  iterations (WNS -2.824 to -1.290 ns)::

      [ERROR GRT-0029] Pin wire7832/X does not have geometries below the
      max routing layer (met4).

The stage now runs only the antenna rounds and fill, and the setup and
hold misses stay in ``signoff/pending``. A repair that does not go through
the global router (sizing by ``dbInst::swapMaster`` from a session of its
own, then a detailed route of the touched nets) is the next step.

Final report
------------

The first final report stopped with ``[ERROR PSM-0028] Cannot find net VDD
in the design``: the platform's IR-drop step names VDD, which is VPWR in
this block. The Makefile leaves that step out (``a8c1a23``); sign-off
measures IR drop itself.

Sign-off run
------------

``make signoff`` at ``a8c1a23`` (12 threads) built the final database and
GDS and started ``signoff run signoff/mce.toml`` at about 14:52 UTC. The
items that had reported by 15:28 UTC::

    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  structure    4 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    FAIL  crossings    9 of 10 items passed
    PASS  placement    4 of 4 items passed

The lock read N/A in that clone. The
later checks (macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical and the rest), and the
four-state, scan-shift, clock and floorplan scripts that ``make signoff``
runs after them, had not reported when the session ended, so they are not
recorded here. The slack figures above come from the post-route stage's
own extraction, not from sign-off.

The two failures were mended in the sign-off configuration and each item
was run again alone on the same final database:

- structure: 18 unread inputs and 6 constant outputs, all port bits that
  the interface specification fixes (stream padding, ``s_band_tlast``,
  ``paddr[1:0]``, ``penable``, ``pprot``, ``pwdata[31:27]``), now under
  ``[[allow]]`` with their reasons (``dd2f5b6``): ``PASS structure 7 of 7``.
- crossings: the reset entry for ``presetn`` took the crossing into
  ``u_cfg_reset/meta`` before its synchronizer entry; the synchronizer entry
  now comes first: ``PASS crossings 10 of 10``.

``signoff run --early`` on the placed database: exceptions, constrained,
sdc and placement pass. ``make check-floorplan`` passes after the pin
order was recorded for the new outline (``488b38c``).
