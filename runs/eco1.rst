ECO 1: coring threshold on run F's routed database
==================================================

Run: the steps of ``make eco1`` in the ECO worktree, 2026-12-26 from 02:30
UTC, on the same copy of run F's routed database as ``eco2.rst``, beside
ECO 2 with 2 threads. It did not reach a routed database, so of its
sign-off configuration only lock, design and bench were run.

The change is the specification's ECO 1 (Revisions section). Its RTL
patch touches ``mce_regs`` (the register, its write and its read), the
band map (the compare, the ``bright_1`` flop and the clear of
``noise_2``, behind the parameter ``THRESHOLD_ENABLE``), and only the
ports and connections of ``mce``, ``mce_level0``, ``mce_coarse`` and
``mce_level1`` (level 1 ties its unused threshold input high). The
hunks in ``mce_regs`` and the band map are the ones to rebase when the
curve storage moves beside each band map and the squares are shared.

Keeping the base's logic in place
---------------------------------

A first synthesis of the patch changed the noise-table lookup of all
three band maps and the whole read multiplexer of ``mce_regs``, because
ABC maps a changed module afresh. Its cones came to 4,345 new gates,
1,194 after the proven matches of ``scripts/eco_cones.py``. The lookup
result (``noise``) and the base's read word (``read_word``) are now
declared ``(* keep *)`` in the patch, so synthesis leaves them as nets,
which ABC proves equal to the base's. The clear of ``noise_2`` then
reads an inverted base net through one inverter. That gave 210 gates,
and 232 with the registers below.

The flow had removed 51 flops of the base that nothing read (bits 6 to 8
of the local means of level 0 and of the coarse engine's stores, whose
top five bits alone fed the noise lookup), and ECO 1 reads them, so the
script builds them again with their cones from the patched netlist. It
takes the list of cells that the base keeps from the base's final
netlist.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1
   * - registers listed
     - 56 (``rsp_rdata[7:0]``, ``noise_2`` of three band maps)
   * - new flops (RTL), flops built again
     - 11 (``cfg_coring_threshold[7:0]``, three ``bright_1``), 51
   * - nets proven equal to base nets
     - 2,539
   * - cells added (232 gates, 62 flops)
     - 294
   * - dead cells removed
     - 140
   * - base cells moved
     - 0
   * - nets touched, unwired before the route
     - 536, 191

Route
-----

The edits, the sweep and the legalization went through (294 cells added,
140 removed, no base cell moved). The first attempt beside ECO 2 was
stopped by hand during pin access, when the machine's free memory fell
to 1 GB. The second attempt reached the detailed router's third pass and
stopped there::

    [INFO DRT-0199]   Number of violations = 9979.
    [INFO DRT-0199]   Number of violations = 3791.
    [ERROR DRT-1231] Pin u_frame_ctrl/frame_width\[6\]$_DFFE_PN0P_/RESET_B does not have access point

The pin belongs to a cell that the ECO did not touch. The likely remedy
is to take the wires off that cell's nets as well and route again, but
there was no time left for another route of about 40 minutes, so ECO 1
has no routed database, no GDS and no sign-off of its layout. Its
first pass left 9,979 violations against ECO 2's 1,278, 7,455 of them
shorts. We take these to be new cells placed under wires that ran over
the old fill, as in ECO 2, but this was not traced.

Checks of the patch
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - patched copy: model self-check, ``make eco1-test``
     - pass; bench 16 of 16 items, the ``threshold`` run among them
   * - patched model self-check with the base model
     - fails (no threshold register in the model)
   * - patched bench on the base RTL
     - fails: ``registers`` and ``threshold`` read 0 at 0x010 where 255 is due
   * - patched bench with level 1's band map taking a threshold of 0
     - fails in every run on band 1 of the band stream

Rebase
------

The patches were rebased onto the closure RTL without a new flow run, so
the figures above belong to the RTL-freeze patch. Since closure the band
maps take their configuration from curve banks fed by the configuration
bus, and the threshold now travels the same way, as the specification's
Revisions section explains. A write to 0x010 is sent to the banks and
acknowledged like a curve write, the register in ``mce_regs`` answers
reads, and the banks of both level-0 lanes and of the coarse engine keep a
copy. ``mce`` is no longer patched, and ``mce_level0``, ``mce_coarse`` and
``mce_level1`` only connect the copy to the band map. The bench already has
twelve runs, so the threshold test moved to the end of the ``registers``
run (limit 280,000 cycles, done at cycle 171,301), the ``config_bus`` run
times a write to 0x010 as a bus write, and ``design.json`` is no longer
patched. ``registers.txt`` now also lists the rest of the ``mce_regs``
response, bit 42 (write valid) of stage 0 of the three configuration buses
and the three noise-table clock gates, whose next state a threshold write
changes. These names come from a synthesized netlist of the closure RTL.
The list has not been through ``scripts/eco_cones.py``, and the cell count
of the rebased ECO was not measured, because the patched copy was not
synthesized.

``make eco1-tree eco1-test`` passes: the model check has 0 failures, and the
bench passes 16 of 16 items (12 runs, about 22 s in all at one job). The
patched bench was also run on changed copies:

.. list-table::
   :header-rows: 1

   * - copy
     - result
   * - base RTL
     - ``registers`` fails (0x010 reads 0 where 255 is due), ``config_bus``
       fails (a write to 0x010 takes 7 ``pclk`` cycles, 9 expected),
       ``workload`` passes
   * - ``noise_2`` not cleared in the band maps
     - ``registers`` fails in ``threshold_zero`` on band 0
   * - level 1's bank and band map with the threshold
     - ``registers`` fails in ``threshold_zero`` on band 1
   * - the odd lane's bank without a copy
     - ``registers`` fails in ``threshold_zero`` on the odd samples of band 0
   * - ``mce_regs`` not sending threshold writes to the banks
     - ``registers`` fails in ``threshold_zero``, ``config_bus`` fails on
       the access time of 0x010
   * - base model under the patched model check
     - stops with an error (the model has no ``coring_threshold``)

ECO 1 on run H1's base (scratch runs)
-------------------------------------

Run: ``make eco1 NUM_CORES=3`` (then 4) in a scratch clone whose base
folder held hard links to run H1's results, with make told that the base's
GDS was up to date (``-o``), 2026-12-26. The first run used ``c01eea5``,
the second the ECO stage with the patch's repair
(``fadc1b8`` and its two follow-ups, review row C15). Neither base nor
scripts of the base were rebuilt. Run at a lowered priority beside runs
H2 to H4 for part of the time.

- Cones: 89 registers listed, 35 added, 1,607 nets proven equal to base
  nets, 435 new gates; the stage added 521 cells and swept 169 dead ones
  (FLW 948), against the 400 cells that ECO 1 may add or move. By unit:
  ``u_regs`` 157 (the register file's response, whose load cycles a
  threshold write changes), ``u_coarse/u_band_map`` 60, each level-0 band
  map 54, the banks 23 to 32.
- First run, no repair: 0 router violations; diode rounds took 114
  antenna nets to 16, 6 and 3. The flow's final report read -47.61 ns at
  ss: the new compare logic in ``u_coarse/u_band_map`` drove nets of 0.44
  to 0.54 pF from unit-drive gates (slews up to 28 ns).
- Second run, with the repair: it inserted 287 buffers and resized 305
  cells, 58 of them base cells, so the patch came to 808 cells and 100,
  8 and 3 diodes; 0 router violations after each route; 3 antenna nets
  left. The final report read -5.18 ns at ss (TNS -32.54 ns). The worst
  path runs through ``u_coarse/u_band_map/eco1_10552`` (``nand2_1``),
  whose output net to ``eco1_10607`` carries 0.49 pF although the two
  cells stand 155 um apart: the incremental route laid that net with a
  long detour. Not mended.

Sign-off of the second database, in part (``signoff run
signoff/mce_eco1.toml --only
lock,design,bench,size,structure,equiv,frozen,goals,antenna,slack -j 6``,
20:17 to 20:39 UTC): SIGNOFF FAIL, 5 passed.

- pass: design, size, bench 16 of 16, structure, equiv 6 of 6 (the routed
  ECO netlist against the patched RTL);
- lock: not applicable in the scratch folder, which has no locked limits
  beside it;
- frozen: ports, pins, pin order, outline, met5 and via4 unchanged; the
  clock tree failed on 104 changes, 50 of them outside the list of
  ``signoff/mce_eco1.toml`` (the threshold copies in the banks and the
  ``noise_2`` flops that the patch replaces; the list named the threshold
  register by an old name). The list is corrected since; the check was
  not run again;
- goals: ``eco_cells`` 923 against at most 400 (844 added, 21 moved, 58
  resized); ``die_area_um2`` not measured in a partial run;
- antenna: 3 nets; slack: setup -6.014 ns at ss, hold -0.089 ns.
