Detailed route of the global route of 29c5db9
=============================================

Run: the flow's detailed-route step (``do-5_2_route``) on ``5_1_grt.odb``
of the run of 00:08 UTC (settings of ``29c5db9``: met1 to met4, layer
derating 0.45, 0.35, 0.1 and 0.1, 11,854 diodes), started at 08:10 UTC on
2026-12-24 with 10 threads and ``-drc_report_iter_step 1``. The global
route's settings are those of ``1689ea3`` as well. The earlier attempt,
stopped after three passes, is in the global-route record.

The router's own counts (wall time per pass on 10 threads, with a second
run sharing the machine)::

    pass 0   112,166   18 min 28 s
    pass 1    54,170   23 min 04 s
    pass 2    48,745   19 min 37 s
    pass 3     7,380   21 min 46 s
    pass 4       649    4 min 01 s
    pass 5        97    1 min 44 s
    pass 6        28
    ...
    last           0
    [INFO DRT-0198] Complete detail routing.
    Took 6057 seconds: detailed_route ...

Wire length 9,989,255 um: met1 3,115,412, met2 3,057,957, met3 2,889,007,
met4 926,878; 1,172,367 vias.

Reading the violations
----------------------

The report after pass 1 (``5_route_drc.rpt-1.rpt``, 20,070 markers) was
read by rule, layer and place:

- met1 shorts between signal nets 7,986, met1 spacing 5,881 and 572
  against cells; met3 spacing to the supply via stacks 1,852; met2 1,601;
  the rest under 700.
- Along x, most markers lay in the west region between x = 500 and
  1,500 um (8,577), around the register file and its ``cfg_curve_*``
  buses, and the rest spread over the strip. Few lay east of x = 5,250 um.

Passes 1 and 2 rip up everything in small windows, and pass 3 onwards
rips up only around the markers with higher costs, which is where the
count fell. The slow start is the dense met1 of the west region, not a
failure to converge: the earlier attempt had been stopped after pass 2.

The next step of the flow, the stock antenna round, found 248 violations
after routing, added 473 diodes and started a full route again at 23,883
violations in its first pass. The route stage of ``5e8e954`` skips that
round, and the post-route repair's antenna rounds take it on.

A heavier derating of met1 and met2 (0.6 and 0.45, commit ``edeb0b2``),
meant to move wiring off met1, left 2,930 congested tiles after ten
global-route iterations on the placement of the 08:24 UTC run, 1,952 of
them horizontal, and that run was stopped; ``1689ea3`` went back to the
figures above.
