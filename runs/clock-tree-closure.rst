Clock tree closure
==================

Runs: the clock-tree stage of the flow (``do-cts`` of the flow's Makefile
with ``flow/config.mk``) on run F's placed database, copied into a scratch
build folder, four threads. Trials t2 to t9 ran the stage with a
``POST_CTS_TCL`` of one line, ``finish_clock_trunk``, so they have no
design or timing repair. Trials t6 and t10 ran the whole stage, with
``flow/cts.tcl`` and its repair; t10 is the committed script. Figures are from
``scripts/clock_report.tcl`` on ``4_cts.odb`` with placement parasitics, one
corner per session, and rest on the SRAM's typical view, so they are
estimates. Run F's placement predates ``flow/anchors.tcl``.

Where the insertion went
------------------------

We traced every group root of run F's tree (each register tap and each
gated net) back through its balancing chain, at ss with placement
parasitics. Every group ended at 11.2 to 11.7 ns, and the latest groups
before any padding were the large gated ones of the west region:

.. list-table::
   :header-rows: 1

   * - group (run F)
     - sinks
     - gate clock input (ns)
     - tree below the gate (ns)
     - without padding (ns)
     - padding (ns)
   * - ``u_level0/band_clk``
     - 1,234
     - 7.83
     - 2.56
     - 11.04
     - 0.28
   * - ``u_level1/l_clk``
     - 912
     - 7.83
     - 2.38
     - 10.85
     - 0.45
   * - ``u_coarse/level_clk[4]``
     - 819
     - 6.10
     - 3.29
     - 10.03
     - 1.29
   * - ``clock_tap_west_registers_net``
     - 5,391
     - (tap) 6.11
     - 3.13
     - 9.24
     - 2.00
   * - ``u_level0/u_ram_0/ram_clk``
     - 30
     - 6.13
     - 0.99
     - 7.79
     - 3.73

Four causes add up, and none of them is in the tree builder's balancing:

- Every stage above the taps was a ``clkbuf_16``, about 0.5 ns at ss, and
  the west taps sat behind eight of them: the trunk to the split at
  x = 2,885 um and a branch of 1,133 um back west.
- The tree builder moves the driver of each net that it is given to the
  root of that net's tree. The five west taps were dragged up to 1.8 mm
  west of the branch's end, so ``clock_branch_west_2`` drove 1.63 pF and took
  1.0 ns.
- The clock gates hung on one gate tap per region, and the tree builder's
  tree over those 14 and 19 scattered gates took 1.4 to 1.8 ns, so the gates
  saw their clock at 6.1 to 7.8 ns before a gated register was reached.
- A few registers were hung by the tree builder straight on an inner net
  of its tree. ``u_cfg_reset/q``, the second flop of the APB reset's
  synchronizer on ``clk`` and a register like any other, sat at x = 31 um
  on ``clknet_6_48_0_clock_tap_west_registers_net``, whose driver stood at
  x = 1,230 um. That is its 579 ps of clock slew at tt in run F's
  sign-off, and such registers also arrive one buffer early.

The balancing then padded every other group to the latest, with 426
``clkbuf_4``: 2 to 4.5 ns on the register taps and 3.1 to 3.7 ns on the
SRAM leaves.

What changed
------------

``flow/clock_trunk.tcl`` now builds a trunk of ten stages every 600 um
from the pin to the easternmost sink, at the pin's height through the
strip. Every direct sink joins the stage nearest to it along x, with one
tap per stage for registers, for clock gates, and for port registers north
and south of the trunk. The taps are held FIRM while the tree builder runs.
The gate taps drive their gates directly. After the tree is built, the
trunk stages become ``clkinv_16`` (about 0.4 ns a stage of 600 um at ss,
where run F's ``clkbuf_16`` stages of 720 um took about 0.6 ns) and so
does every tap behind an odd number of stages. The stages are placed as
buffers because the flow's ``repair_clock_inverters`` clones clock
inverters beside their loads ahead of the tree builder. Registers left on inner tree nets move to the nearest
leaf, and groups that the balancing pushes more than half a buffer past its
target lose buffers again.

The trunk has 16 register and port taps and 9 gate taps. Trial t6, before
any repair::

    [INFO FLW-0952] clock trunk: 10 stages to x = 5416 um, 16 taps, 35 buffers in all
    [INFO FLW-0958] 10 registers moved from inner tree nets to leaf nets
    [INFO FLW-0957] 10 trunk stages and 12 taps made inverters
    [INFO FLW-0959] 1 clock buffers taken out again, group means now 0.239 ns apart
    [INFO FLW-0955] 630 clock buffers added, group means 0.255 ns apart

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion min / mean / max, ss (ns)
     - skew ss, ff (ns)
     - port spread ss, ff (ns)
     - clock buffers
   * - run F ``4_cts.odb``
     - branches of equal length, region taps
     - 10.171 / 10.805 / 11.267
     - 1.096, 0.436
     - 0.400, 0.214 (0.109, 0.061 over the 221 counted before)
     - 5,038
   * - t2
     - inverter trunk, a tap per stage
     - 8.953 / 9.618 / 10.032
     - 1.079, 0.384
     - 0.179, 0.122
     - 5,613
   * - t3
     - taps held FIRM
     - 7.504 / 8.162 / 8.583
     - 1.079, 0.395
     - 0.252, 0.154
     - 5,492
   * - t4
     - gate taps drive their gates
     - 6.683 / 7.300 / 7.711
     - 1.028, 0.367
     - 0.247, 0.114
     - 5,340
   * - t5
     - stray registers to leaves
     - 6.810 / 7.299 / 7.711
     - 0.901, 0.330
     - 0.247, 0.114
     - 5,340
   * - t6
     - late groups trimmed
     - 6.810 / 7.298 / 7.711
     - 0.901, 0.330
     - 0.146, 0.145
     - 5,337
   * - t7 to t9
     - leaf buffers resized, ``clkdlybuf4s50_1`` in the chains
     - 6.829 to 6.880 / 7.422 to 7.439 / 7.926 to 9.518
     - 1.046 to 2.689
     - 0.346 to 1.224
     - 5,009 to 5,058

From t2 on, port registers are counted as sign-off counts them (294).
Trials t7 to t9 were dropped. A delay cell that drives a group's root wire
took over 2 ns, so the first round overshot, and with a ``clkbuf_4`` at the
end of each chain the port groups still drifted 0.4 ns in legalization.

Before and after, with repair
-----------------------------

t6 was run as the whole flow stage, with repair. Its balancing chains,
measured stacked on their drivers, were spread over some 50 um by the
repair's legalization: the register-file groups ended 0.9 ns later than
balanced, skew rose to 1.42 ns at ss and the port registers to 0.35 ns
about their mean. In t10 the balancing legalizes the chains before each
measurement, and the whole stage ran again (23 min at four threads)::

    [INFO FLW-0959] 7 clock buffers taken out again, group means now 0.261 ns apart
    [INFO FLW-0955] 593 clock buffers added, group means 0.179 ns apart
    [INFO RSZ-0045] Inserted 1081 buffers, 1 to split loads.
    [INFO RSZ-0032] Inserted 4310 hold buffers.
    [INFO RSZ-0033] No hold violations found.

    clk   tree    17282 sinks, 5300 buffers (2052 of them dummy loads), insertion 6.884 / 7.342 / 7.670 ns (min / mean / max), skew 0.786 ns
    clk   ports     294 registers, arrival 7.315 / 7.410 / 7.526 ns, spread 0.116 ns about their mean, 0.183 ns about the register mean

.. list-table::
   :header-rows: 1

   * - ``4_cts.odb``, placement parasitics
     - run F
     - t6 with repair
     - t10 with repair
   * - insertion at ss, min / mean / max (ns)
     - 10.171 / 10.805 / 11.267
     - 6.875 / 7.472 / 8.292
     - 6.884 / 7.342 / 7.670
   * - insertion at ff, min / mean / max (ns)
     - 3.595 / 3.824 / 4.031
     - 2.529 / 2.735 / 2.953
     - 2.534 / 2.690 / 2.831
   * - skew at ss, ff (ns)
     - 1.096, 0.436
     - 1.418, 0.425
     - 0.786, 0.297
   * - 294 port registers about their mean at ss, ff (ns)
     - 0.400, 0.214
     - 0.348, 0.090
     - 0.116, 0.129
   * - clock buffers (dummy loads), balancing buffers
     - 5,038 (2,023), 426
     - 5,337 (2,052), 630
     - 5,300 (2,052), 593
   * - hold buffers
     - 3,514
     - 4,293
     - 4,310
   * - setup, hold slack at ss (ns)
     - -1.115, 0.276
     - -0.942, -0.284
     - -0.728, 0.312
   * - setup, hold slack at ff (ns)
     - 3.795, 0.015
     - 3.671, -0.120
     - 3.704, 0.113

Every SRAM clock pin of t10 arrives within 0.09 ns at ff of the mean of
its wrapper's flops (largest ``u_level1/u_ram_1`` ``clk0``, 0.089 ns
early), and ``u_cfg_reset/q`` now hangs on a leaf whose driver stands 2 um
away. Run F's mean fell from 10.8 to 9.3 ns between these estimates and
its routed extraction, so t10 may land near 6.3 ns there. That was not
measured.

Port registers
--------------

``flow/port_registers.tcl`` read only D pins and traced the reset inputs,
which gave 221 registers on ``clk`` against sign-off's 294. Sign-off also
counts the registers that ``m_pix_tready`` and ``m_band_tready`` enable
(95 DE pins), and the first flop of each scan chain, whose SCD pin the
chain's ``scan_in`` reaches (7 on ``clk``). It leaves out the reset inputs,
which carry ``set_max_delay -ignore_clock_latency`` and so no budget from
the clock arrival (this drops ``u_cfg_reset/meta``). The procedure now does
the same, and on run F's database it gives 294 on ``clk`` and 78 on
``pclk``, sign-off's counts. ``u_coarse/u_band_map/segment_1[1]`` is the
head of chain 6: ``scan_in[6]`` has an input delay against the mean
arrival in ``constraints/func.sdc``, so the flop is held to the port
window. It hangs on the coarse engine's gated tree ``u_coarse/l_clk`` but
was placed at x = 1,062 um in the west region, far from most of that
tree's 411 registers, and it arrived 0.85 ns late in run F. In t10 all
294 port registers lie within 0.116 ns of their mean at ss.

Open
----

- Mean insertion at ss is 7.34 ns and skew 0.79 ns at placement
  parasitics after repair, against 6 and 0.6 ns. The latest group is now
  ``u_coarse/level_clk[4]``: its 819 registers spread over about 1.8 mm of
  the strip, and its tree takes 3.3 ns below the gate. Run F's placement
  predates the anchors that should pull the coarse engine together.
- Inside the large trees the leaves still arrive up to 0.55 ns apart,
  which is most of the skew. Resizing the leaf buffers towards the latest
  leaf of each group (t7 to t9) was tried only together with the delay
  cells and was dropped with them, so its own effect is unknown.
- The gate taps drive their gates with up to 0.69 ns of slew at ss
  (``clock_tap_4_gates``), close to the SDC's limit of 0.75 ns, and routing
  will add to it.
- The hold repair added 4,310 buffers, more than run F's 3,514, although
  the skew fell. Not examined.
- No global or detailed route, extraction or sign-off ran on the new
  tree, and clock slew at tt was not measured. The trunk now reaches
  x = 5,416 um through the strip, and its double-width routing there was
  not tried.
