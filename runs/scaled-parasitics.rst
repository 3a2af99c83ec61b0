Run D: the flow with scaled layer values, to global route
=========================================================

Run: the working tree of 2026-12-25, stage by stage with ``make`` in one
build folder, 12 threads, from 02:00 UTC. The content stamps show which
files each stage read: synthesis and floorplan at ``0612876`` (register
arrays mapped per element), placement and the first clock tree at
``2ca7968`` (scaled layer values, capacitance margin), the second clock
tree and both global routes at ``a7b2890`` (port taps north and south, 80
global-route iterations). Trials named below ran in a scratch copy of the
build from the same placed database. All figures rest on the SRAM's
typical view and are estimates; slack is at ss_100C_1v60 for setup and
ff_n40C_1v95 for hold, with the scaled layer values of ``flow/setRC.tcl``
unless a line says otherwise.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis (3 min)
     - 115,034 cells, 110,240 of them logic (size check: at most
       111,000); 17,576 registers
   * - placement, 20% slew and capacitance margins
     - setup -12.223 ns before the setup repair; stopped by its cause,
       clkbuf_1 repeater chains (``layer-parasitics.rst``)
   * - placement, capacitance margin only (from the same global placement)
     - setup -6.628 ns before the setup repair, -2.778 ns after it (ideal
       clocks); utilization 44.3%; ``scripts/check_floorplan.tcl`` passes
   * - clock tree and repair, shared register taps (21 min)
     - setup -3.737 ns before the repair, -1.521 ns after it (TNS -8.1
       ns over 52 endpoints); 3,578 hold buffers; clock report:
       ``clk`` skew 1.243 ns at ss, port registers spread 0.638 ns at ss and
       0.234 ns at ff about their mean
   * - global route, 50 iterations
     - 599 overflows (427 met3, 160 met4), 13,294,926 um; the stage stopped
       at the flow's own incremental route after it (GRT-0116)
   * - clock tree and repair, port taps north and south (21 min)
     - setup -1.557 ns after the repair (TNS -7.6 ns, 54 endpoints); 3,943
       hold buffers; ``clk`` skew 1.186 ns at ss and 0.462 ns at ff; port
       registers spread 0.383 ns at ss and 0.181 ns at ff
   * - global route, 80 iterations (59 min)
     - 468 overflows (313 met3, 154 met4), 13,374,332 um; stopped as
       above (GRT-0116)

No stage after global routing ran, so this run has no routed database.

Setup after the tree
--------------------

With the scaled values, the placement estimate reads 2.5 ns worse than
with the platform's, as the routed extraction of run C read worse than
its own repairs had seen. The repair after the tree brings setup to about
-1.5 ns and no further. The worst endpoints and their paths, read on the
placed database:

- ``u_coarse/u_ram_2/u_sram/addr0[8]`` and its neighbours: from the
  coarse engine's ``l_p4`` registers through the address arithmetic to the
  SRAM, 14.8 ns of arrival against 12.0 ns, most of it in repeaters on
  wires of 1 to 3 mm.
- ``advance`` of the line-memory wrappers: from ``u_frame_ctrl`` at about
  x = 1,700 um to the wrappers of the coarse engine at x = 4,900 um. The
  frame controller's own cone zig-zags between x = 1,650 and 2,760 um
  before it leaves (9.6 ns of arrival at the frame controller's edge).
- ``u_coarse/u_band_map`` segment and offset registers: a fan-out of one
  register spread over 700 um, then a logic chain 450 um tall.

These are wires, not logic depth: the block is 6.6 mm wide, its cells
take 21% of the free core, and one cycle of the slow corner does not
cross it with logic on both ends.

Timing-driven global placement was tried again in the scratch copy, with
its net reweighting only at 30% and 15% overflow and its repairs kept
virtual (``-timing_driven_net_reweight_overflow {30 15}
-keep_resize_below_overflow 0``). Its first repair, at an overflow of
0.294, reported no progress over 111,269 nets in 11 minutes and was
stopped by hand, as in ``placement-timing-driven.rst``.

Port registers
--------------

The 222 port registers of ``clk`` (data inputs to D, and registers whose
outputs reach an output, found with the test inputs held low) sit in
three clusters: stream outputs along the south edge, the frame
controller's inputs along the north edge, and the scan chains' last
flops with the APB reset's synchronizer by the west edge. On the shared
register taps the north and west ones arrived up to 0.64 ns after the
mean. Figures from ``scripts/clock_report.tcl`` on ``4_cts.odb`` with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - taps for the port registers
     - spread at ss (ns)
     - spread at ff (ns)
     - run
   * - none (shared register taps)
     - 0.638
     - 0.234
     - run D, first tree
   * - one tap
     - 0.552
     - 0.186
     - scratch trial
   * - north and south
     - 0.383
     - 0.181
     - run D, second tree
   * - north, south and west edge (``6aed22e``)
     - 0.185
     - 0.073
     - scratch trial

With one tap the tree builder left the south cluster at 9.75 ns and the
north one at 10.3 ns; with two, the west-edge flops, fed from 900 um away,
were 0.32 to 0.38 ns late. The committed tree has three port taps. Its
skew over all registers is 1.267 ns at ss and its mean insertion 10.78
ns, up from 9.98 ns, since 349 balancing buffers now align the port groups
with the rest.

Congestion
----------

Both global routes overflowed in one patch, x = 1,000 to 1,500 um and
y = 500 to 1,000 um, where the register file's curve buses meet the four
band maps. The congestion reports of the second route held 73, 16, 247
and 201 overflowed tiles after 40, 50, 60 and 70 iterations: the router
did not converge. Cells took 42% of that 600 x 600 um patch after the
tree (152,161 um2: 4,147 cells of the register file, 3,687 of level 0,
2,700 of level 1, 2,609 of the coarse engine, 1,634 top-level repair
buffers and 303 hold buffers). Run C, whose repairs saw lighter loads,
had routed without overflow after 37 iterations.

A third global route, in the scratch copy on the clock tree of
``6aed22e`` (three port taps) over the same placement, ended with 546
overflows after 80 iterations.

The next run holds global placement to 30% in that patch with a partial
blockage (``flow/density.tcl``). The placer's handling of such a
blockage was first checked on the flow's ``gcd`` design: with 10% on the
west half of the core, 25 of 295 cells stayed there, against 160 without
it.

Placement with the blockage
---------------------------

From 05:37 UTC, with ``flow/density.tcl`` (``86001c3``; the detailed
placement again with the fix below), 12 threads:

- Global placement (5 min) left the patch nearly empty: after the
  placement stage the cells there take 26,578 um2, 7% of it.
- Setup before the setup repair of placement -10.325 ns, after it
  -5.153 ns (TNS -652 ns, against -491 ns on the placement without the
  blockage; the repair of this stage works on the worst endpoint only).
- The detailed placer treated the partial blockage as a full one and
  could not place six repair buffers inside it (DPL-0036). The blockage
  is now taken off before legalization (``flow/legalize.tcl``), and the
  detailed placement was run again from the same resized database:
  utilization 44.3%, the floorplan check passes.

The blockage made setup worse and did not cure the congestion:

- After the tree and its repair, setup read -3.824 ns (TNS -51.4 ns over
  76 endpoints), against -1.557 ns without the blockage; the worst path
  again ends at the ``advance`` of a coarse line memory.
- Global routing after 30 iterations held 334 overflowed tiles, against
  about 230 at the same point without the blockage (judged from the size
  of the report), and they had moved east of the patch, to x = 1,500 to
  1,750 um and y = 750 to 1,250 um, where the displaced cells had gone.

- After 80 iterations that route ended with 336 overflows, and the stage
  stopped at the flow's incremental route (GRT-0116), as before.

The blockage was therefore taken out of the flow again (``flow/density.tcl``
removed, ``flow/legalize.tcl`` as before); the congestion of the
curve-bus patch stays open.

The clock tree on that placement ended with its groups 0.968 ns apart:
in the third balancing round one group, whose step the second round had
read at the 0.05 ns floor, took three buffers and overshot by about
0.7 ns. ``6f1d278`` keeps the first step (0.2 ns) where a round reads less
than half of it; a clock-tree trial on the same placement in the scratch
copy then ended with the group means 0.201 ns apart. On that trial the
clock report gave ``clk`` skew 1.347 ns at ss and 0.517 ns at ff, mean
insertion 11.13 ns at ss, and the 222 port registers within 0.096 ns of
their mean at ss and 0.046 ns at ff (placement parasitics).

RTL comparison
--------------

Run C's ``rtl`` check failed with 609 of 17,525 next states differing and
238 RTL and 454 netlist registers without a partner. Synthesis had read
``u_level0.g0_delay`` (16 entries of 28 bits, no reset) as a memory and
widened it into 2 words of 224 bits before mapping it to flip-flops, so
the netlist held ``g0_delay[0..1][0..223]`` where the RTL has
``g0_delay[0..15][0..27]``; names of both forms overlap, and registers that
are different elements were paired. ``flow/canonicalize.tcl`` now maps
every register array to flip-flops before synthesis, one word per
element under the element's name.

``signoff run`` with ``--only rtl``, on a copy of ``signoff/mce.toml``
whose layout is ``2_floorplan.odb`` of this run (the synthesized netlist
with scan flops; 14 and 16 minutes):

- before the listing below: 66 of 17,665 next states differ, all through
  six RTL registers without a partner;
- with bit 0 of ``g_position[1]``, ``g_position[3]``,
  ``l_energy_position[1]`` and ``l_energy_position[3]`` (1 after every
  write, no reset, so Yosys ties them to 1) and ``row_outer[0]`` (only
  bit 0 of the row sum, which the shift by 8 drops) under ``[[retimed]]``:
  ``PASS rtl 7 of 7``, with 919 of 53,418 compare points resting on
  random cycles.

The sixth register without a partner was not named in the first run's
note, and the second run found none. The check has not been run on a
final database of this flow.
