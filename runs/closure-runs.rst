Closure runs
============

These runs of 2026-12-26 judge the closure changes at placement and global
route. The RTL changed three times after run F: one squarer per band sample
(``be0c56c``), a curve bank beside each band map fed over a registered
configuration bus (``c74ccbf``), and the ``advance`` decision made three
cycles ahead through relay chains (``790c317``). The flow gained the
read-capture anchors, the trunk diodes and the relay placement. No run here
reached detailed routing on the closure RTL, and none was signed off. Slack
is at ss with the flow's scaled layer values, from the stage logs.

Anchors on run F's placement (t8)
---------------------------------

``flow/anchors.tcl`` fixes each SRAM read-capture flop under its ``dout1``
pin before global placement. Run F's placement shows why: the repairs had
put a buffer between ``dout1`` and its flop on 175 of the 288 used read
bits, and the coarse memories' flops were up to 1.7 mm away. The floorplan
check's new read-capture item fails on run F's placed database::

    FAIL  288 read-capture flops, 233 dout1 pins that drive more than one pin,
          a cell other than a flop, or a flop farther than 40 um ...
    FAIL  68 read-capture flops not fixed ...

The first placement with the anchors stopped in detailed placement::

    u_coarse/u_ram_1/rd_data\[1\]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) overlaps TAP_TAPCELL_ROW_166_19533
    [ERROR DPL-0033] detailed placement checks failed.

The repair had sized 18 fixed flops up in place from ``sdfxtp_1`` to
``sdfxtp_4`` (9.66 to 11.04 um). Each anchor now keeps room for the widest
drive of its cell, and its net is marked dont_touch. The second placement
passed every floorplan check (288 flops, the farthest 28.2 um from its pin).
Setup after the placement repair read -3.16 ns against run F's -2.00 ns, on
the coarse band map's ``offset_2`` paths. The anchors pull the coarse logic
east, away from the curve registers in the west region, which the curve
banks then remove.

Trunk diodes on run F's placement (t7)
--------------------------------------

The tree stage of run F's placement was run again with a ``diode_2`` beside
every trunk, branch and tap buffer input. The tree builder moved the tap
buffers up to 2.3 mm from their diodes, so the diodes are now brought back
beside their buffers after the tree (``seat_trunk_diodes``). Global routing
ended without overflow. The detailed route ran at four threads on a loaded
machine and was stopped at 05:12 UTC in its third iteration, to free cores
for run G5, with 43,955 violations after its second. Its antenna report on
the trunk's nets is therefore not available.

Closure RTL at two densities (G2, G3)
-------------------------------------

G2 and G3 ran ``make grt`` on the same commit (``70bb393``: squares, curve
banks and relays, before the coarse squarer change) at placement densities
of 0.50 and 0.35. The size check counts 108,581 cells for the squares and
the banks alone (run G1, stopped at placement), against 110,240 for run F.

The relay placement (``flow/relays.tcl``) moved 51 relay registers::

    [INFO FLW-0966] u_advance_level0: 3 stages from (1539, 919) to (4190, 995) um
    [INFO FLW-0966] u_advance_coarse: 3 stages from (1539, 919) to (4970, 479) um

``scripts/advance_reach.tcl`` on G2's placed database still fails on two
hops: 1,590 um from the last level-0 relay to the farthest of level 0's
``advance`` copies, which span M0 to M3, and 1,830 um on the take notice's
last hop. Every other hop is within 1.12 mm.

.. list-table::
   :header-rows: 1

   * - figure
     - G2, density 0.50
     - G3, density 0.35
   * - setup after the placement repair
     - -3.96 ns, TNS -250.8 ns
     - -4.13 ns, TNS -268.6 ns
   * - worst path there
     - ``u_coarse/l_p4`` to ``u_coarse/u_square/square[17]``
     - the same
   * - setup after the tree and its repair
     - -2.45 ns
     - -2.28 ns
   * - global route
     - 0 overflows after 48 extra iterations
     - 0 overflows after 26 extra iterations
   * - wire length at global route
     - 12,214,366 um
     - 12,620,520 um

Run F at 0.50 ended its global route with 468 overflows after 80
iterations, in the patch of the curve buses. With the banks, 0.50 routes,
needs 3% less wire, and the flow now places at 0.50.

The worst path at placement ran from the coarse engine's level register
through a select net buffered across the unit (6.26 ns of arrival) into the
shared squarer. The squarer now takes its sample from a register loaded at
P3 (``5215738``), which takes the select out of the path. Its synthesized
slack went from +3.07 to +5.60 ns, and the placed figure is not measured yet.

G3 then stopped in the global route stage's antenna repair::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net u_level1/u_ram_1/read_word\[10\]

The read-capture nets' dont_touch mark refuses a diode, so it is now lifted
around each ``repair_antennas``. G2's global route stage was run again
with that change. It passed the antenna repair (1,858 violations left after
789 jumpers, then 5,518 diodes) and was stopped 30 minutes later in the
incremental route after the diodes, once run G5 had superseded it. Its
route repair had read setup -3.97 ns (TNS -379.6 ns) on global-route
parasitics, still with the old squarer path.

Region for the coarse engine (G4)
---------------------------------

G2's placed picture still showed the coarse engine between the level-0 and
level-1 macros, with the strip between M7 to M9 nearly empty. G4 held the
coarse engine's 45,420 cells to an inclusive region over the east end of
the strip (x = 4,808 to 6,636 um). Global placement honoured it, but
detailed placement failed::

    [INFO DPL-0035]  u_coarse/wire6859
    [INFO DPL-0035] message limit (1000) reached. This message will no longer print.
    [ERROR DPL-0036] Detailed placement failed.

The design repair's buffers on the coarse engine's long nets could not be
legalized. The region was taken out again, and the placement of the coarse
engine is still open.

Closure RTL in CI's clone (G5)
------------------------------

G5 is CI's clean clone of ``4d6dbdf``, which holds every change above but
the coarse region: the closure RTL with the squarer change, density 0.50,
the anchors, the relays, the trunk diodes and the restructured clock tree.
CI ran ``make place`` there on 15 cores (1,889 s), and ``make grt
NUM_CORES=11`` followed in the same folder.

At placement, with scan enable held low as sign-off's functional mode holds
it, setup reads -2.31 ns and TNS -126.5 ns (run F: -2.00 ns, with the flow's
free scan enable). The worst endpoints are spread over units, not one
select: ``u_band_rx/rx_ok`` (-2.31 ns), ``u_level1/u_ram_2`` ``csb0`` (-2.15
ns, an SRAM input driven through logic), the band maps' stage-2 registers
(-2.0 ns) and ``u_coarse/u_ram_2`` ``addr0[8]`` (-1.96 ns). ``make
advance-reach`` fails on one hop, the take notice's last, at 1,510 um.

After the tree and its repair, ``scripts/clock_report.tcl`` with placement
parasitics reads:

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - ff
   * - ``clk`` insertion, min / mean / max
     - 7.083 / 7.440 / 8.078 ns
     - 2.621 / 2.719 / 2.962 ns
   * - ``clk`` skew
     - 0.995 ns
     - 0.341 ns
   * - port registers (295) about their mean
     - 0.185 ns
     - 0.061 ns
   * - setup / hold slack
     - -1.062 / +0.458 ns
     - +4.081 / +0.107 ns

Against run F's final 9.316 ns mean insertion and 1.845 ns skew at ss,
the tree is 1.9 ns shorter, and the port registers are well within 300 ps.
The targets of 6 ns and 0.6 ns are still missed. The tree carries 5,639
buffers, 2,168 of them dummy loads, and 31 trunk diodes.

The global route of G5 did not converge. After 80 extra iterations it
ended with 384 overflows (307 on met3, 77 on met4) and 12,219,520 um of
wire, and the stage stopped (GRT-0116, global routing finished with
congestion)::

    met3           1225530        413576           33.75%             2 /  1 / 307
    met4            775828        159795           20.60%             1 /  2 / 77

The overflow fell to 16 congestion entries at iteration 50 and rose again
to 160 at 60. Nearly all entries lie in the tile row at y = 455.4 to 462.3
um, which the top edge of the south macros (456.2 um) cuts, on the
``read_word`` nets from ``dout1`` to the anchored capture flops and on
leaf nets of the gated clocks::

    srcs: net:u_level1/u_ram_0/read_word\[13\] net:net10124
    comment: capacity:1 usage:2 overflow:1
    bbox = (3249.9000, 455.4000) - (3256.8000, 462.3000) on Layer -

G2 had the same anchors and routed without overflow. The cells in the
three tile rows above the south macros (x = 2,940 to 5,870 um) are nearly
the same in both runs after the tree (116 capture flops, about 255 buffers
and 28 to 33 delay cells in the first row of cells), so the difference lies
in the demand of nets that cross the row, such as the gated-clock leaf
``clknet_1_0_0_u_coarse/level_clk[3]`` above M4, and not in the cells
placed there. This was not traced further. The next trial places the
capture flops one tile row higher, which frees the pin row's vertical
tracks, and compares G2's and G5's routes through it.

Read-port edge of the south row (probes on G5's tree database)
----------------------------------------------------------------

Run: OpenROAD sessions outside the flow on G5's ``4_cts.odb``, 2026-12-26
from 07:25 UTC, with the global router's layer settings of
``flow/fastroute.tcl`` and ``flow/route.tcl``. Scripts not committed.

The final congestion report of G5 held two entries, and every report from
iteration 10 on lay in the tile row at y = 455.4 to 462.3 um: vertical
congestion, on read-word nets from ``dout1`` to the capture flops, with
capacities of 0 and 1. The 80 iterations ended with overflow, and the
incremental route after the power recovery step then stopped the stage
(GRT-0116). G2's report at iteration 10 had 108 entries in the same row.

A ``dout1`` pin is a met4 rectangle from 1.06 um below the macro's top
edge to the edge (455.14 to 456.2 um), and the macro's met1 and met2
obstruction ends 0.62 um below the edge (455.58 um), 0.18 um into the
pins' tile row. Global routing of the 315 read-word nets alone
(``grt::add_net_to_route``, no iterations) gave:

.. list-table::
   :header-rows: 1

   * - south row's top edge above the tile line
     - met2 resources
     - overflow
   * - 0.8 um (as placed)
     - 1,143,730
     - 64, all met2, all in that row
   * - 0.7, 0.6, 0.5 um (macros moved down by script)
     - 1,147,920
     - 1 (at a north macro's top edge)
   * - 6.8 um
     - 1,148,200
     - 1 (the same)

The whole design, with the south row moved down by 0.2 um and nothing
else changed, then routed with no overflow after 9 extra iterations and
12,045,254 um of wire (G5: 384 overflows after 80). The floorplan
(``eda8419``) now puts the south row's top edge 0.6 um above a tile line,
where the obstruction ends below it. ``grt::set_grid_origin`` was tried
as well and left the origin at (0, 0).

Run G6: G5 continued with the moved row
---------------------------------------

G6 continues G5's clone (``4d6dbdf``) from its tree database with the
south row moved down by 0.2 um by script, and with ``flow/route.tcl`` and
``flow/post_route.tcl`` of ``adbc95c`` copied in, so that the trunk routes
at the default rule. ``make post-route NUM_CORES=7``, from 07:37 UTC.

- Global route: no overflow after 22 extra iterations, 12,049,697 um;
  124 nets lost their non-default rule, the trunk's among them. After the
  design repair there, setup read -1.82 ns (TNS -335.0 ns) and hold -0.17
  ns on global-route parasitics.
- Detailed route: 0 violations after 56 min on 7 threads (99,700 after
  the first pass, 47,640 after the second).
- Post-route stage, repair on the extraction: setup -1.066 ns on the
  routed database, -1.117 ns after the design repair and -1.188 ns after
  the setup repair, which moved the worst endpoint rather than mending it;
  hold -0.102 ns, +0.101 ns after the hold repair; 971 slew pins, 145
  after. 322 new and 252 resized or moved cells; the incremental route
  ended with 0 violations. The first antenna round found 176 nets and
  inserted 817 diodes. The run was stopped there at 09:58 UTC, once run
  H1 had passed it, so G6 has no final database.

The worst path on G6's routed database (the stage's own extraction, ss,
``u_coarse/advance`` to ``u_coarse/expand_r2_sum[16]``, -1.055 ns) spends
about 6 ns in wire buffers from the relay register at the coarse engine's
end to its expand adders across the strip, and its launch clock arrives
1.0 ns after its capture clock (0.27 ns of it given back as common path).
The coarse engine's spread along the strip (``doc/placed.png``) and the
clock skew both stand in this path.

Diode rounds on run H1's routed database
----------------------------------------

Run: the post-route stage's second session (``flow/post_route_antennas.tcl``
of ``c01eea5``) in a scratch copy, on run H1's
``5_4_post_route_routed.odb``, 2026-12-26 from 15:59 to 17:04 UTC, 4
threads, at a lowered priority for its last hour. ``diode_rounds`` gives
each gate pin over the rule a diode and routes those nets again, up to
three rounds:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the rule before it
     - diodes
   * - 1
     - 169
     - 199
   * - 2
     - 19
     - 21
   * - 3
     - 6
     - 7
   * - after round 3
     - 3
     -

Every incremental route ended with 0 violations, at 9,424,737 um of wire.
Each round took 18 to 23 minutes here. Run H1's stage, with one round,
had left 19 nets.

Run H2: the coarse engine held by a region at 0.45
---------------------------------------------------

Run: a clean clone of ``c01eea5``, started with an empty ``HOME`` on
2026-12-26 at 15:59 UTC as ``make final NUM_CORES=8``; ``75973a5``
(capture flops kept FIRM in the route stages) was pulled in during
placement. Stopped during global routing at 16:53 UTC.

``flow/coarse_region.tcl`` held every ``u_coarse`` cell in an exclusive
region between the macro rows during global placement, from the core's
east edge to x = 4,854.6 um, sized for the placement density of 0.50 with
a tenth more (45,353 cells of 456,115 um2, a cell density of 0.45 in the
region). Global placement honoured it (GPL-0032, region
``coarse_region``) and the picture after it showed the engine between its
own macros and level 1 in the strip west of it. But:

- Routability-driven placement inflated the region's cells to 764,518
  um2 against 780,849 um2 of free area there (GPL-1002, GPL-1003) and
  raised the region's target density to 0.98 (GPL-0053, GPL-0057).
- After the placement repair, setup read -1.483 ns (8,598 endpoints)
  against H1's -2.663 ns (2,854); the report after detailed placement,
  -0.63 ns against -1.58 ns.
- The tree stage's repair ended at -1.011 ns with 4 endpoints (H1:
  -0.354 ns, 23), but the legalization after it moved cells up to
  143.3 um (H1: 65.9 um), and on the tree database
  ``u_coarse/u_band_map/variance_2[14]`` read -4.05 ns at ss with
  placement parasitics (H1's tree database, same session script:
  -0.43 ns). On the placed database the same endpoint already read
  -1.488 ns with ideal clocks, behind 36 levels of unsized gates.

The packed region left the repairs no room, so the region is now sized by
``COARSE_REGION_DENSITY`` (``1189dc3``). Runs H3 (region at 0.30, from
x = 3,937 um) and H4 (no region, ``b12c724``) were started side by side
from clean clones at 16:53 UTC.

Run H3: the region at 0.30
--------------------------

Run: a clean clone of ``1189dc3``, started with an empty ``HOME`` on
2026-12-26 at 16:53 UTC as ``make final NUM_CORES=8``, beside run H4 (the
same flow without the region, 7 threads). Stopped during global routing
at 17:53 UTC.

- The region ran from x = 3,937.2 um to the core's east edge (cell
  density 0.30). Global placement kept its target density at 0.50 there
  (626,333 um2 of inflated cells in 1,297,780 um2 of free area) and ended
  after 2,507 iterations (H1: 1,432). The picture after it showed the
  coarse engine filling the strip east of x = 3.9 mm and level 1 in the
  strip west of it.
- After the placement repair: -2.147 ns, 6,210 endpoints (H4, equal to
  H1: -2.663 ns, 2,854).
- After the tree stage's repair: -0.592 ns, 120 endpoints, TNS -18.3 ns
  (H4: -0.354 ns, 23 endpoints, -3.2 ns). The legalization after it moved
  cells at most 21.5 um. On the tree database (propagated clocks,
  placement parasitics, ss) the worst endpoints were no longer in the
  coarse engine's ``advance`` fan-out but in the band maps' own logic:
  ``curve_3[17]`` and ``variance_2[13]`` of the coarse, level-1 and level-0
  maps and the collapse buffer, all at -0.56 to -0.62 ns, TNS -21.25 ns
  (H1's tree database: -0.43 ns at ``u_coarse/expand_r2_sum``).

With the engine held by its macros, the next limit is the depth of the
band maps' curve and variance logic (36 gate levels on the worst path
after placement), which no placement change shortens. H3 was stopped and
H4 carried on as the closure run (``runs/run-h4.rst``).

Not run
-------

- Detailed routing, the post-route stage and sign-off on the closure RTL.
