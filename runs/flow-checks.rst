Flow checks at the floorplan
============================

The hook ``flow/checks.tcl`` runs after the power grid and after detailed
placement. It stops the flow on a supply pin on no net, a power grid that
``check_power_grid`` rejects, a macro that is loose, turned or overlapping,
an SDC name that matches nothing, and an incomplete timing setup.

First runs
----------

Floorplan of the uncommitted tree at 18:10 UTC on 2026-12-23 (plan's
outline). The grid check failed on tie cells that the floorplan step had
stacked at the core's corner while the macros still stood at the origin::

    [WARNING PSM-0039] Unconnected instance u_coarse/u_ram_0/u_sram_24/VPWR at location (11.730um, 52.550um).
    [ERROR PSM-0069] Check connectivity failed on VPWR.

The macro script now returns such cells to global placement.

The next floorplan stopped on the timing setup::

    [ERROR FLW-0927] timing setup is incomplete:
    Warning: There are 36298 unconstrained endpoints.

The scan flops' data inputs were open until stitching, and the SDC gave
``scan_en`` and ``test_mode`` no input delay. Each scan flop now shifts from
its own output until the chains are stitched, and both test inputs are timed
on ``clk`` in the flow. One endpoint then remained, the data
input of the synchronizer that ``presetn`` feeds
(``u_cfg_reset/meta$_DFF_PN0_/D``), because a maximum delay from an input
without an input delay has no start. Both reset ports now have a zero input
delay under their maximum delay.

Bad input
---------

The same hook on the floorplan of 18:45 UTC with a copy of the SDC in
which one port name was misspelt (``s_pix_tlst``)::

    [WARNING STA-0366] port 's_pix_tlst' not found.
    [ERROR FLW-0926] constraints that match nothing:
    Error: checks_bad.tcl, 3 FLW-0926

Not shown to fail yet: the placement check after detailed placement, which
relies on ``check_placement`` stopping the flow itself (DPL-0033).
