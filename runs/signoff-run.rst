Run C: ``make signoff`` from a clean clone
==========================================

Run: a clean clone of ``3fd890f`` with its ``build`` folder linked to an
empty cache folder, ``make NUM_CORES=12 signoff`` started at 17:08 UTC on
2026-12-24 and left alone to the end. ``3fd890f`` carries the RTL of the
freeze (``6dd91b8``) and the flow of the freeze run's last stage
(``freeze-run.rst``). All figures rest on the SRAM's typical view and are
estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (ends, UTC)
     - time
     - figures
   * - synthesis (17:16)
     - 6 min 37 s
     - as the freeze run
   * - floorplan (17:22)
     - 4 min 28 s
     - macro rows at y = 39.66 um (R0) and 1019.46 um (MX)
   * - placement (18:16)
     - 53 min (global placement 21, repair 21, detailed 11)
     - 17,344 scan flops; chains of 2,466 (seven on ``clk``) and 82 (``pclk``)
   * - clock tree and repair (18:42)
     - 24 min 42 s
     - trunk of 13 buffers to the split at x = 2923 um, 240 balancing
       buffers, group means 0.107 ns apart; 4,288,618 um2, 44%
   * - global route (19:25)
     - 43 min 11 s
     - 12,416,556 um, 0 overflows; 4,333,741 um2, 45%
   * - detailed route (21:01)
     - 1 h 36 min
     - 0 violations after the last pass; 9,869,073 um, 1,172,266 vias
   * - post-route stage (23:01)
     - 2 h
     - three antenna rounds on 510, 50 and 12 violations (the global
       router's count); 1 net, 1 pin over the rule after them
   * - final report and GDS (23:16)
     - 15 min
     - setup WNS -2.89 ns, TNS -131.38 ns (the flow's final report,
       its own extraction)

Global and detailed route ended on the same wire length and via count as
the freeze run, which built the same stages from the same files stage by
stage with 4, 5 and 10 threads; the routed databases of the two runs give
the same figures wherever both were read.

Sign-off run
------------

``make signoff`` started ``signoff run signoff/mce.toml`` on the final
database at 23:16 UTC. Items reported, in the order and with the times
that the run printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  bench        15 of 15 items passed, 78 s
    PASS  coverage     3 of 3 items passed, 83 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 353 s
    PASS  crossings    10 of 10 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 574 s
    PASS  gatesim      22 of 22 items passed, 751 s
    PASS  grid         7 of 7 items passed, 1289 s
    PASS  placement    4 of 4 items passed, 1551 s
    PASS  macros       7 of 7 items passed, 2511 s
    FAIL  rtl          5 of 6 items passed, 3426 s
    OPEN  antenna      0 of 1 items passed, 921 s

``rebuilt`` and ``frozen`` read N/A (no ``[[rebuilt]]`` view is listed,
the configuration freezes nothing). ``antenna`` is OPEN because its miss
stands in ``signoff/pending``: 1 net, ``u_coarse/u_ram_1/net9289`` on met4
at ``u_coarse/u_ram_1/u_sram/din0[25]``, ratio 12039.87 against 11676.32.

``rtl`` failed on one item::

    fail registers: 609 of 17525 registers' next states differ from the RTL
    note: compared only with scan_en = 0
    note: 238 registers of the RTL have no partner: u_level0.g0_delay[15][26], ...
    note: 454 registers of the final netlist have no partner: u_level0.g0_delay[0][100], ...

The unmatched names (``g0_delay[15][26]`` in the RTL against
``g0_delay[0][100]`` in the netlist) suggest a register array that
synthesis renamed, so the differing registers may follow from the name
map rather than from a change of logic; ``equiv`` (RTL against the
synthesized netlist) passes. This was not read further.

Not reported when the session ended at about 00:45 UTC, and so not
recorded: routing (its tile runs were still going), drc, lvs, power, ir,
corners, parasitics, slack, clocks, electrical and the rest. The run
ended with the session, before ``make signoff`` reached its own four
scripts; those were run by hand on the same final database
(``own-checks.rst``).

Structure and crossings, which failed in the freeze run's sign-off, pass
with the two fixes of ``dd2f5b6`` and ``d04e7ff``.
