Global and detailed route after the clock tree
==============================================

Run: the flow's global-route step on the clock-tree database of commit
``c4cd7be`` (routability-driven placement, trunk, 3,530 hold buffers),
10 threads, first with the flow's 30 congestion iterations and then with 50.

The first route failed::

    met3           1130306        448576           39.69%             2 /  1 / 199
    met4            715029        146270           20.46%             1 /  1 / 39
    Total          3862315       1435456           37.17%             3 /  3 / 239
    [ERROR GRT-0116] Global routing finished with congestion.

The placed database alone had routed without overflow in 2 min 23 s
(``runs/placement-routability.rst``). The tree and the repair added about
7,500 cells, and the reports of iterations 10 to 30 put nearly every
congested tile in the row of tiles along the top edge of M4 to M9
(y = 455.4 to 462.3 um), on the read data ``read_word`` and on nets of the
new buffers beside the SRAM clock pins, with a vertical capacity of zero::

    violation type: Vertical congestion
        srcs: net:u_level1/u_ram_0/read_word\[17\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (3111.9000, 455.4000) - (3118.8000, 462.3000) on Layer -

That tile row holds the top 0.8 um of the south macros, the offset that the
floorplan chose from an earlier block, and their port-1 pins. The north
row, whose strip edge lies 5.16 um above a tile line, shows no overflow.

With 50 iterations (``GLOBAL_ROUTE_ARGS`` in ``flow/config.mk``) the route
ended without overflow in 651 s::

    met1            962558        412308           42.83%             0 /  0 /  0
    met2           1054422        429178           40.70%             0 /  0 /  0
    met3           1130306        446255           39.48%             0 /  0 /  0
    met4            715029        139682           19.54%             0 /  0 /  0
    Total          3862315       1427423           36.96%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 12639758 um

Open: the south row's offset to the tile grid. Moving its strip edge to
the north row's offset is the next floorplan change, to be judged at global
route.

Antennas and the clock rules
----------------------------

The next run, with setup repair skipped (``SKIP_INCREMENTAL_REPAIR``),
reached the stock antenna repair and stopped::

    [INFO GRT-0015] Inserted 234 diodes.
    [ERROR GRT-0183] Net clknet_0_u_regs\/g_curve\[2\].curve_clk: heap underflow during 3D maze routing.

The net is a root net of the tree builder, which carries the builder's own
non-default rule. ``flow/route.tcl`` now takes every such rule off before
routing and keeps only the trunk's (14 nets). The stock antenna pass is
skipped and ``flow/antennas.tcl`` runs one pass with a 30% margin. The run
of ``29c5db9`` then ended in 33 min 36 s (14 threads)::

    Total          3862315       1418794           36.73%             0 /  0 /  0
    [INFO GRT-0012] Found 3244 antenna violations.
    ...
    [INFO GRT-0012] Found 57 antenna violations.
    [INFO GRT-0015] Inserted 268 diodes.
    [INFO ANT-0002] Found 16 net violations.
    [INFO ANT-0001] Found 22 pin violations.

.. list-table::
   :header-rows: 1

   * - figure, global-route parasitics
     - value
   * - setup WNS / TNS at ss (ns)
     - -2.462 / -413.5
   * - hold WNS / TNS (ns)
     - -0.445 / -44.8
   * - wire length (um)
     - 12,613,255
   * - design area, utilization
     - 4.33 mm2, 47.5%
   * - antenna diodes
     - 11,854

The slack figures in the table come from the flow's report before the
antenna pass, with every corner loaded in one session. A session of our own
on ``5_1_grt.odb`` with one corner loaded and global-route parasitics read
the worst paths. At ss (WNS -2.63 ns, TNS -410.0 ns) they lie in the
datapath itself, which placement estimates had shown 2 ns better: the
level-1 sample pipeline, the band maps' curve and offset stages, and the
write address of M9::

    u_level1/g2_sample[13]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)   20.95   23.58   -2.63 (VIOLATED)
    u_level1/u_band_map/curve_3[17]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)   20.72   22.67   -1.96 (VIOLATED)
    u_level0/u_map_odd/offset_2[7]$_SDFFCE_PP0P_/D (sky130_fd_sc_hd__sedfxtp_1)   21.20   23.07   -1.87 (VIOLATED)
    u_coarse/u_ram_2/u_sram/addr0[5] (sky130_sram_2kbyte_1rw1r_32x512_8)   21.10   22.84   -1.74 (VIOLATED)

At ff the hold misses (-0.31 ns) are on shift paths into the scan input of
curve registers behind their clock gates, which sign-off times in the
``shift`` mode::

    u_regs/g_curve[1].slope[1][33]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sedfxtp_1)    3.99    3.67   -0.31 (VIOLATED)

Both are left to a repair on the routed database, which has not been
written yet.

Detailed route
--------------

Detailed routing of that global route started at 04:22 UTC with 14
threads (``make route``, the flow's stock settings, up to 64 iterations).
It had not finished when the session ended, and its database was not
written. The router's own counts::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 97201 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 54165 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 48738 violations.

Iteration 0 took about 18 minutes and each later one about 15. The third
pass removed only 10% of the violations, and the route was judged not to
converge. That was wrong: the same route, run again to the end, fell to
7,380 violations in its fourth pass and to 0 in its tenth (the
detailed-route record).
