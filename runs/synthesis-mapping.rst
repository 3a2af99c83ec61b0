Synthesis mapping and the size check
====================================

Run: uncommitted tree at 18:14 UTC on 2026-12-23 (``SEGMENTS`` = 8), with
``ABC_AREA = 1`` and ``SYNTH_ARGS = -noabc`` from the first configuration,
against two other mappings. An earlier run at 17:51 UTC, with ``SEGMENTS`` =
16 and the first configuration, gave 136,159 cells.

Cause
-----

Sign-off's size check allows 1.5 times the planned 74,000 cells, buffers and
ties aside (111,000). With Yosys's own ABC pass left out (``-noabc``) and
ABC's area script, the netlist came out at 121,399 logic cells, mostly
``nand2_1``, ``nor2_1`` and ``inv_1``, for the same area as the other
mappings.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - buffers and ties
     - logic cells
     - cell area (um2, macros included)
   * - ``-noabc``, ``ABC_AREA = 1``, no adder map
     - 126,270
     - 4,871
     - 121,399
     - 3,830,000
   * - ``ABC_AREA = 1``, no adder map
     - 113,327
     - 4,623
     - 108,704
     - 3,780,000
   * - stock: ABC's speed script, platform adder map
     - 75,137
     - 4,017
     - 71,120
     - 3,781,404

We tried to rank the three by timing on the synthesized netlist after
``repair_design`` with ideal clocks and no wires at ss. The worst paths of
both netlists that were compared (stock -11.5 ns, ``ABC_AREA`` alone
-14.4 ns) start at ``u_level0/advance`` and run through its unbuffered
fanout of several thousand enable pins, so that reading did not rank the
datapaths, and the stock mapping was kept for its count.

Placed with the stock mapping (run of 19:40 UTC, tree of 18:39 UTC), the
block missed by 9.7 ns at ss. Every worst path lies inside a band map, on
ripple chains of ``fa_1`` cells from the platform's adder map::

    Startpoint: u_level0/u_map_even/slope_2[4]$_DFFE_PP_
    Endpoint: u_level0/u_map_even/curve_3[17]$_DFFE_PP_
        1    0.005    0.174    1.181    4.605 v u_level0/u_map_even/_8039_/SUM (sky130_fd_sc_hd__fa_1)
        1    0.008    0.188    0.933    9.317 v u_level0/u_map_even/_8056_/COUT (sky130_fd_sc_hd__fa_1)
        1    0.007    0.180    0.956   11.239 v u_level0/u_map_even/_8054_/COUT (sky130_fd_sc_hd__fa_1)
                                    -9.717   slack (VIOLATED)

We then synthesized the tree of 19:55 UTC three ways and timed the paths
inside each unit, after a gain-based repair with ideal clocks and no wires
at ss.

.. list-table::
   :header-rows: 1

   * - mapping
     - logic cells
     - band map worst slack (ns)
     - ``u_coarse`` worst slack (ns)
   * - stock: ABC's speed script, platform adder map
     - 72,508
     - -6.88
     - -6.56
   * - ABC's speed script, no adder map
     - 87,010
     - -2.43
     - -3.16
   * - ABC's area script, no adder map
     - 109,656
     - +2.41
     - +2.15

Fix
---

No adder map, and ABC's area script (``ADDER_MAP_FILE`` empty,
``ABC_AREA = 1``), with Yosys's own ABC pass kept. It passes the size check
by 1.2% only (109,656 of 111,000 logic cells), so the count must come down
in the RTL (the band maps take 10,800 cells each at ``SEGMENTS`` = 16) or
the check fails with the next growth.

Not checked: the placed timing of the speed script without an adder map.
