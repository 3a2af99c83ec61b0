Placed design
=============

Run: the flow through placement on the uncommitted tree at 20:05 UTC on
2026-12-23 (ABC's area script, no adder map, firm pins), first without and
then with the setup repair of ``flow/repair.tcl`` after the design repair.
Both start from the same floorplan. Slack is from ``estimate_parasitics
-placement`` with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - without placement repair
     - with ``flow/repair.tcl``
   * - setup WNS at ss (ns)
     - -3.416
     - -0.404
   * - setup TNS at ss (ns)
     - -132.2 (223 endpoints)
     - -5.9 (72 endpoints)
   * - hold WNS at ff (ns)
     - +0.365
     - +0.363
   * - setup WNS at ff (ns)
     - +4.822
     - +4.821
   * - utilization (cells, taps, macros over the core)
     - 46.0%
     - 46.0%

The repair resized 173 cells and added 41 buffers::

    [INFO RSZ-0094] Found 257 endpoints with setup violations.
        final |       3 |     173 |       41 |      0 |    19 |    +0.0% |   -0.291 |      -12.2 |      -18.9 |    117 | u_coarse/u_band_map/square_1\[0\]\[69\]$_SDFFCE_PP1P_/D

Worst paths
-----------

Failing endpoints at ss after the repair, by the units of start and end:

.. list-table::
   :header-rows: 1

   * - from, to
     - endpoints
     - worst (ns)
     - stage
   * - ``u_coarse``, ``u_coarse``
     - 13
     - -0.404
     - write address into ``addr0`` of M9 (``u_coarse/u_ram_2/u_sram``), and the band map's squares
   * - ``u_level1``, ``u_level1``
     - 6
     - -0.196
     - band map: squares, breakpoint offset, curve product
   * - ``u_level0``, ``u_level0``
     - 9
     - -0.195
     - both band maps, the same stages
   * - ``test_mode``, ``u_regs``
     - 25
     - -0.106
     - the test-mode select of the configuration reset, into some 4,000 flops
   * - ``scan_en``, ``u_coarse``, ``u_regs``, ``u_level0``
     - 19
     - -0.088
     - scan enable tree (timed in the flow only)

The worst path leaves ``u_coarse/l_p4[23]`` and reaches the address pin
after 3 ns of repeated wire. Of the coarse engine's 42,548 cells, 13,274
were placed in the west region, beside the register file whose curve
outputs it reads, some 3 to 5 mm from M7 to M9::

    1    0.034    0.178    1.023    1.023 v u_coarse/l_p4[23]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
    1    0.045    0.208    0.378    9.442 ^ wire7273/X (sky130_fd_sc_hd__buf_4)
    1    0.107    0.339    0.499   11.873 ^ wire7266/X (sky130_fd_sc_hd__buf_6)
    1    0.011    0.102    0.225   12.425 ^ u_coarse/u_ram_2/u_sram/buffer_addr0_8_/X (sky130_fd_sc_hd__buf_2)
                                    -0.404   slack (VIOLATED)

Without the repair the worst path lay inside the coarse band map, from the
segment count to the breakpoint offset (``segment_1`` to ``offset_2``,
-3.416 ns), through ``o311ai_0`` and ``or2_0`` cells on long nets.

Congestion
----------

A global route of the repaired placement, outside the flow, with the
layer adjustments of ``flow/route.tcl`` (met1 0.45, met2 0.35, met3 and
met4 0.1) ran 50 extra iterations in 36 minutes and kept 48 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            962589        350183           36.38%             1 /  0 /  6
    met2           1054422        398528           37.80%             1 /  1 /  5
    met3           1130306        406201           35.94%             2 /  0 / 17
    met4            715029        165381           23.13%             1 /  1 / 20
    Total          3862346       1320293           34.18%             5 /  2 / 48
    [INFO GRT-0018] Total wirelength: 11896931 um

Every overflowing tile lies in the west region between x = 1530 and
1800 um and y = 730 and 1040 um, where the register file meets the band
maps. Their nets are mostly the curve buses (``cfg_curve_point``,
``cfg_curve_slope``) and the band maps' own logic::

    violation type: Horizontal congestion
        srcs: net:cfg_curve_point\[410\] net:cfg_curve_point\[522\] net:cfg_curve_point\[578\] net:cfg_curve_point\[620\] ...
        comment: capacity:17 usage:18 overflow:1

With parasitics from that global route, setup at ss fell to -7.414 ns
(TNS -963.3 ns, 1,682 endpoints), against -0.404 ns from the placement
estimate. We have not read those paths yet, so the cause of the gap is
open. The channels and the gaps at the macros show no overflow.

Layout
------

``doc/placed.png`` shows the placed block, with the cells of each unit in
one colour: ``u_level0`` red, ``u_level1`` blue, ``u_coarse`` green,
``u_collapse`` purple, ``u_regs`` orange, ``u_apb`` brown, ``u_frame_ctrl``
pink, ``u_band_tx`` cyan, ``u_band_rx`` dark brown, the rest grey, macros
dark grey. The placer packs the logic at its target density of 0.5 around
the stream pins and the register file. The western 1,200 um of the block
hold almost nothing, while level 0, level 1 and part of the coarse engine
crowd the west end of the strip and the region next to it.

Not done
--------

- Hold is read with ideal clocks. No clock tree was built.
- The paths after global route were not read.
- The floorplan check passed on both databases.
