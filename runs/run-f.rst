Run F: ``make signoff`` from a clean clone of ``cd5474a``
=========================================================

Run: ``git clone`` of main at ``cd5474a`` into an empty folder, then
``make signoff NUM_CORES=11`` with an empty HOME and only ``PATH``,
``PDK_ROOT``, ``PDK``, ``FLOW_HOME`` and ``PYTHON_EXE`` set, on cores 0
to 10, 2026-12-25 from 17:45 UTC. The flow's stages and the first
sign-off run ended as below. That sign-off run was killed by the kernel's
out-of-memory killer 896 s in (its Python process, 14.5 GB), while a
trial session and a sign-off check of ``post-route-repair.rst`` ran
beside it on the other four cores. The same command in the same clone was then started again at
20:16 UTC: every stamp and database was current, so ``make`` ran only the
sign-off run and the four own checks. All figures rest on the SRAM's
typical view and are estimates.

It is the first clean-clone run that contains the rebuffer chain removal
(``7a4337f``) and the post-route stage that takes the trunk's routing rule
off before the antenna rounds (``5bccfc4``).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (ends, UTC)
     - time
     - figures
   * - synthesis and floorplan (17:50)
     - 5 min
     - scan chains of 2,466 flops (seven on ``clk``) and 82 (``pclk``);
       200 SRAM input buffers beside their pins; 42% utilization
   * - placement (18:09)
     - 19 min (global 6, repair 9, detailed 4)
     - 32 rebuffer cells removed in 1 chain; 44% utilization
   * - clock tree and repair (18:24)
     - 15 min
     - trunk of 4 stages to the split at x = 2,885 um, 16 buffers; the
       repair's table ends at setup -1.053 ns (105 endpoints, placement
       parasitics) and hold +0.150 ns after 3,514 hold buffers; then 134
       rebuffer cells removed in 10 chains (longest 29), and the log's
       last worst path reads -1.12 ns (``u_coarse/u_ram_2`` ``addr0[8]``),
       as in trial t4. The stage's report file reads -6.73 ns, on paths
       from the test inputs, which the flow's constraints leave free and
       sign-off's modes hold by case analysis
   * - global route (18:44)
     - 20 min
     - 0 overflows after 24 extra iterations; design repair at its
       parasitics: 6,496 slew and 23 capacitance violations before, 671
       and 16 after; setup -2.26 ns, TNS -669.49 ns (global-route
       parasitics)
   * - detailed route (19:18)
     - 34 min
     - 0 violations; 10,294,032 um, 1,190,492 vias
   * - post-route stage (19:40)
     - 22 min
     - routing rule taken off 9 nets; antenna rounds: 232, 16 and 7 nets
       over the rule, each route ending with 0 violations
   * - final report and GDS (19:47)
     - 6 min
     - setup WNS -1.50 ns, TNS -51.98 ns, 719 hold violations (the flow's
       final report, its own extraction with the platform's rules); 46%
       utilization

Sign-off (second run, 20:16 to 21:11 UTC, ``-j 11``)
----------------------------------------------------

SIGNOFF FAIL. 20 checks pass, among them design, size, bench, structure,
equiv, coverage, gatesim, mutants, crossings, rtl (147 of 147 outputs and
590 of 590 macro inputs proved equal to the RTL), placement, macros,
grid, power (221.3 mW at tt on the workload), ir (0.040%, fed over the
met5 straps), corners, sdc, constrained, exceptions and goals.

Failed, with no row in ``signoff/pending`` at the time:

- routing: 2 of 135,813 signal nets open, both of the trunk's routing
  rule: ``clock_trunk_3_net`` (``clock_trunk_3/X`` does not reach
  ``clock_trunk_4/A``) and ``clock_branch_west_2_net``
  (``clock_tap_west_registers/A`` does not reach ``clock_tap_west_gates/A``),
  and one met3 shape of ``clock_trunk_3_net`` under the minimum area at
  (2656.27, 738.14) um;
- drc: that shape (m3.6); lvs: the two nets in two pieces each;
  parasitics: the two nets have partial parasitics at every corner;
- record: hold -0.936 ns against the recorded -0.153 ns, and 17,084
  excepted endpoints against 17,052.

Failed, under a pending row (the rows then held run E's figures):

- slack: setup -2.068 ns at ss (120 of 48,699 endpoints, 85.9 ns in all;
  ``u_coarse/u_band_map/band_1[1]`` to ``offset_2[0]``); hold -0.936 ns
  at ss (225 endpoints; into ``u_level1/u_ram_0`` ``din0[4]``), -0.554 ns
  at tt (427) and -0.386 ns at ff (486);
- clocks: port registers of ``clk`` spread 1.172 ns at ss (69 of 294
  over) and 0.673 ns at tt (1 over); clock slew over 150 ps at tt on 89
  of 17,344 pins (579 ps at ``u_cfg_reset/q``);
- electrical: slew over 0.75 ns on 1,343 pins at ss (worst 2.035 ns at
  ``u_regs/g_curve[2].point[5][13]/SCD``), 185 at tt and 59 at ff; 4 SRAM
  read-data pins over 27.56 fF at ss (60.83 fF at ``u_level1/u_ram_0``
  ``dout1[0]``);
- antenna: 7 nets (ratios up to 551.89 against 400).

The hold misses and the port spread follow from the open trunk: with the
driver of ``clock_trunk_3_net`` cut from its load, the extraction gives
the net partial parasitics, and the clock arrivals behind it are no
longer those of the routed tree. The same pattern (hold worse at every
corner by 0.4 to 0.9 ns, port registers' mean arrival moved by about 1
ns) came with the open trunk nets of trial e2 (``post-route-repair.rst``).

Own checks (``make signoff``, after the sign-off run)
-----------------------------------------------------

- four-state: PASS, no unknown control output in 17,865 ``clk`` cycles
  after reset, 2,048 of 2,048 output beats equal to the model;
- scan shift: PASS, 8 chains (7 x 2,466 and 82 flops) shifted 1,024 bits
  through in 3,554 shifts;
- clock report, on the flow's own extraction (``6_final.spef``): ``clk``
  insertion 7.849 / 8.871 / 10.115 ns at ss (min / mean / max), skew
  2.266 ns at ss and 0.909 ns at ff; port registers spread 0.312 ns about
  their mean at ss and 0.217 ns at ff (221 registers);
- floorplan check on the final database: all checks pass, utilization
  46.4%.

Second post-route stage
-----------------------

At 21:34 UTC the clone was fast-forwarded to ``584ea59``, which changes
only ``flow/eco.tcl`` (the trunk's nets routed again whole, with their
rule, after the antenna rounds) and the ``signoff`` target of the
``Makefile`` (``--record``), and ``make signoff NUM_CORES=11`` was
started again. By the content stamps it redoes the post-route stage and
everything after it; the first pass's sign-off report and final database
were kept aside.

- post-route stage (21:34 to 22:03, 29 min): routing rule taken off 9
  nets; antenna rounds 232, 16 and 7 nets over the rule; then the 9 nets
  routed again whole with the rule, one detailed route of 8 min (86
  violations after its first pass, 0 after its second; 10,257,769 um), 7
  nets still over the antenna rule;
- final report and GDS (22:10): setup WNS -1.50 ns, TNS -46.88 ns, 309
  hold violations (the flow's final report);
- sign-off from 22:10, ``-j 11``, with ``--record``.

Sign-off of the second pass:

- parasitics passes (3 of 3) and lvs passes (10 of 10): no net is open;
- routing fails on spacing only, 5 of 7 items: 231 met3 and 2 met4
  ``Metal_Spacing`` markers, nearly all between the trunk's nets and the
  ``VGND`` or ``VPWR`` straps (first at ``clock_branch_strip_west_2_net``,
  (3852.29, 712.54) um). The checker notes that it holds nets of a
  non-default rule to the LEF's spacing, not to the rule's. The detailed
  route that made these wires counted 0 violations;
- slack: setup -2.069 ns at ss (113 endpoints, 80.23 ns in all); hold
  -0.499 ns at ss (26 endpoints; ``u_level1/g_new_even[4]`` to
  ``u_level1/u_ram_0`` ``din0[4]``), -0.333 ns at tt (78) and -0.233 ns at
  ff (153; ``u_level1/u_band_map/value_2[3]`` to the scan input of
  ``u_regs/g_curve[1].slope[5][5]``);
- clocks: port registers of ``clk`` spread 0.849 ns at ss, 1 of 294 over
  (``u_coarse/u_band_map/segment_1[1]``, 0.85 ns late); tt and ff pass;
  clock slew over 150 ps at tt on 89 pins (579 ps at ``u_cfg_reset/q``);
- electrical: slew on 1,355 pins at ss (worst 2.035 ns), 186 at tt, 60 at
  ff; the same 4 SRAM read-data pins over 27.56 fF;
- antenna: the same 7 nets;
- drc fails on the same wires: 179 m3.2 and 2 m4.2 spacing markers
  (first at (2824.86, 741.96) um, on the trunk's path);
- power 221.4 mW at tt; every other check as in the first pass;
- record: not applicable with ``--record``; the run wrote
  ``runs/signoff.csv``, committed as written.

Own checks of the second pass: four-state PASS and scan shift PASS (as
in the first pass); clock report on the flow's extraction: ``clk``
insertion 8.436 / 9.316 / 10.281 ns at ss, skew 1.845 ns at ss and 0.809
ns at ff, port registers spread 0.308 ns at ss and 0.226 ns at ff;
floorplan check on the final database: all checks pass, utilization 46.4%.

Verdict: SIGNOFF FAIL, 22 checks pass; routing and drc fail; antenna,
slack, clocks and electrical are open under ``signoff/pending``. The route
of the trunk's nets closed the opens but put its double-width wires too
close to the straps. Routing those nets whole without their rule, as the
antenna rounds route them, is the next step; it was not run.
