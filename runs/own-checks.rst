Netlist simulations: four-state reset and scan shift
====================================================

Two scripts of the project simulate a netlist in Icarus Verilog with the
kit's functional cell models (``-DFUNCTIONAL -DUNIT_DELAY=#1``, so flops
switch 1 ns after their clock and gates have no delay) and the kit's SRAM
model. Each takes a netlist or a database (default
``build/mce/results/sky130hd/mce/base/6_final.odb``), works in
``build/sims/``, prints one result line and exits nonzero on a failure, a
missing file or a crash. The SRAM model is copied into the work folder with
its read messages off and its memory declaration moved ahead of its first
use, which Icarus needs.

- ``scripts/four_state_sim.sh NETLIST [CASE]`` starts from unknown state
  (every flop and every SRAM word X), gives ``rst_n`` 4 ``clk`` cycles and
  ``presetn`` 50 ns together, the specification's minimum lengths, and holds
  the inputs idle. It reports every X or Z on the control outputs for 300
  ``clk`` cycles, then writes the registers of ``tests/cases/small64``, sends
  its 64x64 frame against a frame-memory model that returns each band
  against credits (counters starting at the interface's buffer depths of
  12 and 6), and compares every output beat with the model. Band beats and
  output beats must carry no unknown bit, and the control outputs are
  checked through the frame as well. Pass ``""`` as the case to skip the
  frame.
- ``scripts/scan_shift_sim.sh NETLIST`` traces the chains from the netlist
  with ``scripts/scan_chains.py`` (back from ``scan_out[k]`` through buffers
  and the ``SCD`` pin of each scan flop to ``scan_in[k]``), then shifts
  ``0011 0101`` and a 1016-bit pseudo-random tail into every chain at
  25 MHz on both clocks with ``test_mode`` and ``scan_en`` high, and expects
  each bit at ``scan_out[k]`` after exactly the traced length. The trace
  fails on a missing or broken chain, a chain on the wrong clock, a scan
  flop on no chain, a flop without scan, a chain that ends on a
  synchronizer's first stage, or ``clk`` chains that differ by more than one
  flop.

The four-state check holds ``s_pix_tready``, ``m_pix_tvalid``,
``m_pix_tlast``, ``m_pix_tuser``, ``m_band_tvalid``, ``m_band_tlast``,
``m_band_tdest``, ``m_band_tuser``, ``s_band_tready`` and ``s_band_credit``
on ``clk``, and ``pready`` and ``pslverr`` on ``pclk``. It leaves out
``scan_out``, because in functional mode each bit shows the last flop of its
chain, which may be a datapath flop without reset. The scan shift
simulation covers those ports.

Netlists
--------

The flow had not reached the final database, so we ran the scripts on the
placed databases that existed, copied into ``build/sims`` first because the
flow rewrites its results. In both, the chains were stitched by the
flow's own placement hook (``flow/place.tcl``), so no chains had to be
stitched by hand. The synthesized netlists were made with the flow's
synthesis step in a scratch folder.

.. list-table::
   :header-rows: 1

   * - netlist
     - made from
   * - flow ``3_place.odb``
     - the flow's own build through placement, from commit 03c5d6d with the
       uncommitted RTL edits of that moment
   * - earlier ``3_3_place_gp.odb``
     - a flow run on RTL older than commit 930a655
   * - tree ``1_2_yosys.v``
     - synthesis of the working tree (commit 03c5d6d with uncommitted edits
       of ``mce_coarse.sv`` and ``mce_level1.sv``)
   * - 930a655 ``1_2_yosys.v``
     - synthesis of commit 930a655
   * - floorplan ``2_floorplan.odb``
     - the flow's floorplan, scan flops in place and chains not yet stitched

Results
-------

.. list-table::
   :header-rows: 1

   * - command
     - result line
   * - ``scripts/scan_shift_sim.sh build/sims/flow_3_place.odb``
     - ``scan shift: PASS, 8 chains shifted 1024 bits through in 3558
       shifts, lengths 2469 2470 2470 2469 2470 2470 2470 82, clk balance 1``
   * - ``scripts/four_state_sim.sh build/sims/flow_3_place.odb``
     - ``four-state: PASS, no unknown control output in 17865 clk cycles
       after reset, 2048 of 2048 output beats known and equal to the model,
       1140 band beats known``
   * - ``scripts/four_state_sim.sh build/sims/tree_1_2_yosys.v``
     - ``four-state: PASS, no unknown control output in 17865 clk cycles
       after reset, 2048 of 2048 output beats known and equal to the model,
       1140 band beats known``
   * - ``scripts/scan_shift_sim.sh build/sims/planb_3_3_place_gp.odb``
     - ``scan shift: PASS, 8 chains shifted 1024 bits through in 3403
       shifts, lengths 2314 2314 2315 2314 2315 2314 2315 82, clk balance 1``

The trace of the placed database found 17,370 scan flops, all on chains
and none without scan, seven chains on ``clk`` and one on ``pclk``.
The lengths agree with the flow's own line
``[INFO FLW-0942] scan chains stitched, lengths 2469 2470 2470 2469 2470 2470 2470 82``,
and the simulation measured each chain at its traced length. Each run takes
3 to 4 minutes on one thread.

Bad inputs
----------

Every failure below was seen once. The mutants are copies of the netlists
above with one connection changed.

.. list-table::
   :header-rows: 1

   * - input
     - result line
   * - earlier ``3_3_place_gp.odb``, whose RTL did not reset the output
       register's ``m_pix_tlast`` and ``m_pix_tuser``
     - ``four-state: FAIL, 600 unknown control output values after reset
       (m_pix_tlast m_pix_tuser)``
   * - tree ``1_2_yosys.v`` with ``RESET_B`` of the ``m_pix_tlast`` flop
       tied to ``1'b1``
     - ``four-state: FAIL, 300 unknown control output values after reset
       (m_pix_tlast)``
   * - 930a655 ``1_2_yosys.v`` against the regenerated ``small64`` case
     - ``four-state: FAIL, 2048 of 2048 output beats arrived, 1923 differ
       from the model``
   * - earlier ``3_3_place_gp.odb`` with ``SCD`` of
       ``u_coarse/u_ram_1/rd_data[4]`` (chain 3) left open
     - ``scan shift: FAIL, chain 3 broken: SCD of
       \u_coarse/u_ram_1/rd_data[4]$_DFF_P_ is open (and 1 more)``
   * - earlier ``3_3_place_gp.odb`` with ``SCE`` of ``u_collapse/out_ok``
       (chain 5) tied low
     - ``scan shift: FAIL, 1 of 8 chains did not shift the pattern
       through, lengths 2314 2314 2315 2314 2315 2314 2315 82, clk balance
       1``, and in its log ``chain 5: 2314 flops, 650 of 1024 bits wrong
       from bit 0``
   * - floorplan netlist, chains not stitched
     - ``scan shift: FAIL, chain 0 does not exist (scan_out[0] is tied to
       0) (and 8 more)``
   * - no argument, while ``6_final.odb`` does not exist
     - ``four-state: FAIL, no netlist at ...`` and ``scan shift: FAIL, no
       netlist at ...``
   * - tree ``1_2_yosys.v`` with a case folder that does not exist
     - ``four-state: FAIL, case tests/cases/nonexistent could not be read``
   * - a netlist cut off halfway
     - ``four-state: FAIL, Icarus could not compile the netlist`` and
       ``scan shift: FAIL, cannot read ...``

The first row is a real fault of the older RTL, which registered the output
flags without reset. Commit 930a655 resets them in ``mce_collapse.sv``, and
no netlist made since shows an unknown control output. The 930a655 netlist
still differs from the regenerated ``small64`` case in most pixels, while
the netlists made from the working tree after commit 03c5d6d match it. We
did not look for the cause. Note that the frame check needs the regenerated
cases (``SEGMENTS`` = 8, 130 register writes in ``small64``), which were
not committed when these runs were made.

Not checked
-----------

- The final database (``6_final.odb``). Neither script has run on a routed
  netlist with its clock tree, hold buffers and fill cells, so the cell
  removal before the simulation (taps, fill, decap, diodes) is untried on
  fill and decap cells.
- Timing. The models have no cell delays, so the runs say nothing about
  hold on the shift paths or about clock skew between chains.
- Resets alone, resets in mid-traffic, and a random start state other than
  all X. Those are the testbench's.
- In shift mode the line memories run, because ``scan_en`` opens their
  clock gates, and their chip selects and addresses follow the shifting
  flops. The kit's model warned once in the shift run of the earlier
  database about a read and a write of one address. It does not affect the
  shift.

On the placed database of the CI run of ``b80593c``, after the two scripts
took their common setup from ``scripts/sim_inputs.sh``::

    four-state: PASS, no unknown control output in 17865 clk cycles after reset, 2048 of 2048 output beats known and equal to the model, 1140 band beats known
    scan shift: PASS, 8 chains shifted 1024 bits through in 3553 shifts, lengths 2464 2465 2464 2465 2464 2465 2465 82, clk balance 1

Clock-tree database of the trunk
--------------------------------

Both simulations ran on ``4_cts.odb`` of the 00:08 UTC run of 2026-12-24
(trunk, SRAM clock buffers, 3,530 hold buffers), not on a routed netlist::

    four-state: PASS, no unknown control output in 17865 clk cycles after reset, 2048 of 2048 output beats known and equal to the model, 1140 band beats known
    scan shift: PASS, 8 chains shifted 1024 bits through in 3553 shifts, lengths 2464 2465 2464 2465 2464 2465 2465 82, clk balance 1

``scripts/clock_report.tcl`` was seen to fail on the placed database, which
has no tree::

    FAIL clk: no clock buffer between clk and its sinks, so there is no tree

and exits 1 there. On ``4_cts.odb`` it reported, one corner per run:

.. list-table::
   :header-rows: 1

   * - ``clk``
     - ss
     - ff
   * - insertion min / mean / max (ns)
     - 8.560 / 9.040 / 9.390
     - 3.421 / 3.601 / 3.747
   * - skew (ns)
     - 0.830
     - 0.326
   * - port registers (222), spread about their mean (ns)
     - 0.438
     - 0.180

``scripts/check_floorplan.tcl`` on the same database failed only on
utilization (47.5% against the 47% that it allows a placed design).

On the final database of run C
------------------------------

Run by hand on ``6_final.odb`` of run C (``signoff-run.rst``) while its
sign-off run was going, from 23:17 UTC on 2026-12-24.

- ``scripts/four_state_sim.sh`` (about 16 minutes)::

      four-state: PASS, no unknown control output in 17865 clk cycles after reset, 2048 of 2048 output beats known and equal to the model, 1140 band beats known

- ``scripts/scan_shift_sim.sh`` (about 16 minutes)::

      scan shift: PASS, 8 chains shifted 1024 bits through in 3554 shifts, lengths 2466 2466 2466 2466 2466 2466 2466 82, clk balance 0

- ``scripts/clock_report.tcl`` first failed with 194 lines ``FAIL no
  timing pin for ANTENNA_.../DIODE``: after routing, antenna diodes hang on
  clock nets, and the script took them for sinks. It now counts them apart
  for each clock (193 on ``clk``, 1 on ``pclk``). With the fix, on the run's own SPEF:

  .. list-table::
     :header-rows: 1

     * - ``clk``
       - ss
       - ff
     * - insertion min / mean / max (ns)
       - 7.011 / 7.638 / 8.618
       - 2.755 / 2.974 / 3.414
     * - skew (ns)
       - 1.607
       - 0.659
     * - port registers (221), spread about their mean (ns)
       - 0.601
       - 0.188
     * - setup / hold WNS (ns)
       - -2.889 / -0.161
       - +3.971 / -0.254

  ``pclk``: 82 sinks, skew 0.021 ns at ss. The last line of the report
  said "placement parasitics" although it had read the SPEF; it now names
  the SPEF.

- ``scripts/check_floorplan.tcl`` (``make check-final``) first stopped in
  its routing-layer section (``Invalid method`` on ``dbWire``): on a
  placed database no net has wires, so that section had never read one.
  It now walks each wire's paths. Two more faults showed on the routed
  database and were mended: utilization counted the 706,516 filler cells
  (98.6%), which it now leaves out, and the chain tracer took the
  resizer's ``bufinv`` (an inverting buffer that drives Y) for a buffer
  with X and stopped on it. With the fixes: ``check_floorplan: all checks
  passed``, utilization 45.3%. On the placed database of the same run it
  passes as before (utilization 43.7%).
- Bad input for the routing-layer section: a copy of the final database
  with one net's wire replaced by a met5 path::

      FAIL  1 signal wire shapes above met4

These runs used the scripts as now committed; ``make signoff`` runs the
same four after its sign-off run.
