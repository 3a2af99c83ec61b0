Design and hold repair on the routed database (trials e1 to e4)
===============================================================

Run: sessions of a trial script through the flow's ``run`` target,
4 threads, in a scratch build folder holding a copy of run E's routed
database before its post-route stage (``5_3_fillcell.odb``,
``run-e.rst``), 2026-12-25 from 17:50 UTC, beside run F. The trial
script is not committed and no flow stage runs it; its steps are listed
below. Each result was judged by ``signoff run --only
slack,electrical,clocks`` (with ``routing`` for e3, and in a run of its
own for e2) on a copy of
``signoff/mce.toml`` that names the trial's database. None of the three
ran the antenna rounds or fill, so the antenna check was not run on them.
All figures rest on the SRAM's typical view and are estimates.

Steps common to the three
-------------------------

1. Load the routed database; extract it with the kit's maximum rules for
   the slow corner and its minimum rules for the fast one, one SPEF a
   corner (e1; e2 and e3 read e1's files), and read them with
   ``read_spef -corner``.
2. ``remove_fillers``, note every cell's master, place and orientation,
   ``global_route -start_incremental``.
3. ``repair_design -cap_margin 20 -slew_margin 10``, then ``repair_timing
   -hold -hold_margin 0.05``.
4. Lock the cells whose master did not change, ``detailed_placement``,
   unlock.
5. Take the wires off every net of a new, resized or moved cell,
   ``global_route -end_incremental -congestion_iterations 5
   -allow_congestion``, ``detailed_route``.

Faults found on the way, each by the stop it caused in e1:

- ``DPL-0033``, 78 overlaps: the first version locked resized cells too,
  so the legalizer could not move a cell that had grown in place. Only
  cells with an unchanged master are locked now.
- ``GRT-0029`` on ``u_regs/max_cap22131/X``: the design repair had taken
  ``sky130_fd_sc_hd__probe_p_8`` as a buffer, whose output pin lies on
  met5. ``load_design`` does not apply the platform's list of cells not
  to use; the script now calls ``set_dont_use $::env(DONT_USE_CELLS)``.
  The stop that ended the earlier sizing trial (``post-route-sizing.rst``)
  carried the same message and may have had the same cause; that was not
  checked.

The diagonal wires (DRT-1010) that ended the hold trial of ``run-e.rst``
did not appear: a count of non-orthogonal wire segments over all nets
after the incremental route read 0 in e1.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - flow's view (setup, hold, slew pins)
     - routed
     - sign-off at ss (setup, hold, slew pins, port spread)
   * - run E before its post-route stage
     -
     - -2.297 ns, -0.629 ns, 1,471
     -
     - run E's final database: -2.29 ns, -0.138 ns, 1,387, 0.555 ns
   * - e1
     - steps above
     - after the repairs -2.062 ns, +0.050 ns, 561; 413 new and 195
       resized cells, 1,397 nets routed again
     - 0 violations, 6 passes, about 20 min
     - -4.90 ns (326 endpoints), -0.922 ns (1,101), 1,857, 1.414 ns
   * - e2
     - global-route estimate for changed nets
     - estimate alone -2.993 ns, -0.285 ns, 1,894; with the extraction
       read over it, after the repairs -2.579 ns, +0.050 ns, 200; 526 new
       and 212 resized cells, 1,606 nets routed again
     - 0 violations; 10,259,362 um
     - -2.577 ns (139), -0.909 ns (1,066), 222, 1.308 ns; capacitance
       passes at every corner
   * - e3
     - e2 with the trunk's routing rule taken off first
     - as e2 up to the hold repair (same figures); 526 new and 212 resized
       cells
     - first session killed by the out-of-memory killer in its detailed
       route (it had been set to go first, beside run F's sign-off run);
       routed again from its saved global route in a session of its own:
       0 violations, 10,259,316 um
     - -2.567 ns (122), -0.415 ns (229), 220, 0.992 ns; hold -0.301 ns at
       tt (467) and -0.232 ns at ff (465); routing: 1 trunk net open

e1: the design repair was blind on the nets it made
---------------------------------------------------

The log of e1 reads ``EST-0027: no estimated parasitics. Using wire load
models.`` at both repairs: with no estimate source set, a net that the
repair changed lost its extraction and got no wire at all. The design
repair then hung small buffers on long wires. Sign-off's worst setup path
ran through ``wire22111`` (``clkbuf_1``, 201.8 fF, 3.72 ns slew), and its
worst capacitance was ``load_slew22074`` (``clkbuf_2``, 775 fF).

e2 sets the global router's estimate as the source before the extraction
is read, so that changed nets take the router's estimate and the rest
keep their extraction. Slew fell to 222 pins at ss, 6 at tt and 5 at ff,
and no pin is over its capacitance limit, the SRAM read-data pins
included.

e1 and e2: the trunk opened again
---------------------------------

In both, hold got worse at every corner (e2: -0.909 ns at ss, -0.566 ns at
tt, -0.407 ns at ff, over 1,000 endpoints each), and the port registers'
mean clock arrival at ss fell from 9.614 ns (run E) to 8.518 ns. No cell
of the clock tree was resized (the masters of e2's legalized database
against the routed one: 212 changes, none on a tree cell). Sign-off's
routing check on e2 found 5 of 136,418 signal nets open, all of them nets
of the trunk's routing rule (``clock_trunk_0_net``,
``clock_trunk_1_net``, ``clock_branch_west_1_net``,
``clock_branch_west_2_net``, ``clock_branch_strip_west_2_net``), with 13
met3 and 6 met4 shapes under the minimum area: the fault that run E's
antenna rounds showed, which the post-route stage of ``5bccfc4`` mends by
taking the rule off first. The trials had not taken it off.

Of e2's 222 slew pins, the worst are on the gated clock of a curve
register bank (``clkbuf_leaf_21_u_regs/g_curve[5].curve_clk/A``, 1.994
ns); whether the open trunk causes them was not established.

e3: the rule taken off first
----------------------------

e3 takes the trunk's routing rule off before the repair, as the flow's
post-route stage does before its antenna rounds. One trunk net was still
open (``clock_branch_west_2_net``: ``clock_tap_west_registers/A`` does not
reach ``clock_tap_west_gates/A``), with one met3 shape under the minimum
area: the same net and the same kind of fault as in run F's final
database (``run-f.rst``). Hold improved on e2 (-0.415 ns at ss against
-0.909 ns) and the port spread with it (0.992 ns against 1.308 ns), but
both are still figures of an open trunk, so the repair's own effect on
hold is not known. Slew (220 pins at ss, worst again on the gated clock
of ``u_regs/g_curve[5]``) and setup (-2.567 ns) are as in e2.

What the trials show, and what they do not
------------------------------------------

- With the global router's estimate as the source for changed nets, one
  design repair on the routed database takes the slew misses from about
  1,400 pins to about 220 and clears every capacitance miss. Setup read
  -2.57 ns at sign-off against run E's -2.29 ns, also with the trunk
  open.
- No trial was judged with the trunk closed. ``584ea59`` routes the
  trunk's nets again whole after the antenna rounds; a repair stage would
  need the same step after its own route.
- The worst slew pins left are on the gated clock of ``u_regs/g_curve[5]``
  (2.05 ns at ss), a clock net that the repair does not touch; it was not
  looked into.
- The SPEF written by ``write_spef`` names some SRAM input buffers in a
  form that ``read_spef`` does not find again (STA-1648 and STA-1650 on
  ``u_sram/buffer_addr*`` nets), so those nets keep the router's estimate
  in the repair's view.

e4: the repair in the post-route stage, on run F's database
-----------------------------------------------------------

A draft of the post-route stage with the repair of e3 ahead of the
antenna rounds, and the trunk's nets routed again whole after them (as
``584ea59`` does), ran on a copy of run F's routed database (4 threads,
22:22 UTC, not committed). The repair's view: before it setup -2.153 ns,
hold -0.586 ns, 1,712 slew and 4 capacitance violations; after the design
repair -2.075 ns and 194 slew and 0 capacitance violations; after the
hold repair hold +0.050 ns; 650 new and 229 resized cells, 1,914 nets
routed again. The detailed route then stopped on a diagonal wire::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(6108.11, 40.19) end=(6108.34, 39.1), layer met4 on net u_coarse/u_ram_2/net9082

the stop of the hold trial of ``run-e.rst``, again at an SRAM's input
pins. e1 counted no such segment after any of its steps on run E's
database; on run F's database the step that makes them was not found.
