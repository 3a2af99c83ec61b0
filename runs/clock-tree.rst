Clock tree
==========

Runs: the flow's clock-tree step on the placed database of the 00:07 UTC
run of 2026-12-24 (stock placement, uncommitted tree of that time), once
with the stock tree builder and once with ``flow/clock_trunk.tcl``, one
thread each. Figures are from ``scripts/clock_report.tcl`` on ``4_cts.odb``
with placement parasitics, one corner loaded per run, in the functional
mode. They rest on the SRAM's typical view and are estimates.

Scan enable in the repair
-------------------------

The first stock run stopped making progress in its setup repair. It found
1,268 failing endpoints, and the worst ones were scan-enable pins of the APB
slave's flops, reached from the ``scan_en`` port across to ``pclk``::

    [INFO RSZ-0094] Found 1268 endpoints with setup violations.
           0* |  ... |   -9.511 |     -296.5 |    -1440.6 |   1268 | u_apb/prdata\[21\]$_DFFE_PN0P_/SCE
         210* |  ... |   -7.275 |     -294.3 |    -1418.6 |   1268 | u_apb/prdata\[21\]$_DFFE_PN0P_/SCE

The flow leaves ``scan_en`` and ``test_mode`` free so that the shift paths
(Q to SCD) get their hold repair. Paths that start at those ports belong to
no mode at 12.5 ns: the functional mode holds both low, and the shift mode
(40 ns, ``constraints/shift.sdc``) times them in sign-off. ``flow/cts.tcl``
now sets ``set_false_path -setup`` from the two ports after it reads the SDC
again. Hold from the ports stays timed. With that, the repair met 100
failing endpoints at -4.785 ns, all in the coarse engine, and ended at
-1.08 ns (clock-gate enable of M7 and the write address of M9).

Stock tree against the trunk
----------------------------

.. list-table::
   :header-rows: 1

   * - ``clk``
     - stock, ss
     - trunk, ss
     - stock, ff
     - trunk, ff
   * - insertion min / mean / max (ns)
     - 8.91 / 9.99 / 10.83
     - 7.79 / 8.40 / 8.74
     - 3.43 / 3.87 / 4.18
     - 3.10 / 3.32 / 3.48
   * - skew over registers and SRAM clock pins (ns)
     - 1.920
     - 0.958
     - 0.749
     - 0.384
   * - spread of the 221 port registers about their mean (ns)
     - 0.626
     - 0.152
     - 0.240
     - 0.061
   * - setup / hold WNS after the tree, before repair (ns)
     - -3.900 / 0.601
     - -0.530 / 0.328
     - 3.773 / 0.149
     - 3.931 / 0.091

The stock builder gave each SRAM pair a tree of its own and put the port
registers 0.63 ns apart at ss, against the 300 ps that the specification
allows. The trunk runs from the west pin along the pin's row to midway
between the two region taps (west region and strip; no ``clk`` sink lies
east of the coarse macros' west edge, so there is no third tap), with
branches of equal length and stage count, and a non-default rule of double
width and spacing. The SRAM clock pins are taken off before the tree is
built and hung on the nearest leaf of their own gated tree after it, with a
``clkbuf_8`` of their own where that leaf is over 200 um away (18 of 20
pins, since the read-capture flops of the coarse macros were placed up to
1.7 mm away). Register taps and gated nets are then balanced at ss with
``clkbuf_4`` chains: 255 balancing buffers and 13 trunk buffers.

pclk keeps the stock tree (82 sinks, skew 0.024 ns at ss).

Open
----

- Skew is 0.96 ns at ss. The balanced groups end 0.113 ns apart, so most of
  it lies inside the large register taps (the west tap has 5,329 sinks).
- Insertion is about 8.4 ns at ss, and the 5% derate acts on all of it.
- The tree builder added 1,672 dummy loads.
- The branch detour code (for taps at unequal distance) has not run on
  this design, since the two branches came out 1,049 um each.

Clock-gate enables of the coarse macros
---------------------------------------

In the flow run of c4cd7be (routability-driven placement, trunk), the
repair after the tree ended at -0.867 ns, 26 endpoints, after 3,530 hold
buffers (``4_cts.odb``, placement parasitics). The worst are the enables of
the clock gates of M7 to M9::

    u_coarse/advance$_DFF_PN0_/CLK (sdfrtp_4)                  9.651
    ... 18 repeaters from the west region into the strip ...
    u_coarse/u_ram_0/u_gate/u_cell/GATE (sdlclkp_2)           17.563  arrival
    u_coarse/u_ram_0/u_gate/u_cell/CLK  (tap strip_east_gates) 17.121
                                                              16.664  required

Two causes add up. The coarse engine's one ``advance`` register was placed
in the west region, where ``advance_next`` comes from, and reaches the
strip through 7 ns of repeaters. The clock gates sit on the gate tap, which
arrives 4.5 ns before the register taps, because the balancing chains of
the gated groups stand below the gates. The next changes are a copy of the
``advance`` register in each line-memory wrapper, beside its clock gate,
and balancing chains above the gates rather than below them.
