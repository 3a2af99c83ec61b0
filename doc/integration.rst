Integration notes
=================

``mce`` is the multiscale contrast-enhancement block of the detector
processor. It sits between the panel-correction pipeline and the frame-memory
block, takes two 14-bit log-domain samples per ``clk`` cycle, parks bands 0 to
4 in frame memory and returns the enhanced frame on its output stream. It is
one flat hard block of 6646.54 x 1476.96 um in sky130hd, with ten
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside, signals on met1 to met4
and its supply pins on met5.

The design is not signed off. The misses of the last sign-off run, run
H7's, are listed under Sign-off state below. The hand-off views were built
and read back on run F's and run H1's final databases, and again on run
H6's (``make -j3 handoff``), from which the hand-off figures below come;
they were not built on run H7, whose layout differs from H6's.

Ports
-----

Every output is driven from a flop and every input goes into a flop or a
synchronizer, so no path runs combinationally through the block. The
protocols, widths and flags are those of the interface specification, which
is the reference for verification. Pins are placed by the project's pin
script and the pin order it wrote is part of the hand-off.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - edge, layer
     - clock
     - protocol
   * - ``s_pix_*`` except ``s_pix_tready``
     - in
     - north, met2
     - ``clk``
     - AXI4-Stream slave (Interface specification, Pixel streams)
   * - ``s_pix_tready``
     - out
     - north, met2
     - ``clk``
     - as above
   * - ``m_pix_*`` except ``m_pix_tready``
     - out
     - south, met2
     - ``clk``
     - AXI4-Stream master (Interface specification, Pixel streams)
   * - ``m_pix_tready``
     - in
     - south, met2
     - ``clk``
     - as above
   * - ``m_band_*`` except ``m_band_tready``
     - out
     - south, met2
     - ``clk``
     - band write stream to frame memory (Interface specification, Band streams)
   * - ``s_band_*`` and ``m_band_tready``
     - in, except ``s_band_tready`` and ``s_band_credit[4:0]``
     - south, met2
     - ``clk``
     - band return stream and its credits (Interface specification, Band streams)
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - in
     - west, met3
     - ``pclk``
     - APB4 slave (Interface specification, APB registers)
   * - ``pready``, ``prdata``, ``pslverr``
     - out
     - west, met3
     - ``pclk``
     - as above
   * - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - in
     - west, met3
     -
     - clocks and resets, below
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, in, out
     - west, met3
     - ``clk``, chain 7 on ``pclk``
     - scan (Specification, Scan chains)

``scan_en`` and ``test_mode`` must be tied low, or driven low by the chip's
test controller, in functional operation. Unread input bits and constant
output bits are listed in the interface specification (pixel bits [15:14] and
[31:30], band bits [61:60]).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - setup, hold uncertainty (ns)
     - notes
   * - ``clk``
     - 80 MHz (12.5 ns)
     - 0.375, 0.05
     - datapath, configuration registers, core side of the APB bridge
   * - ``pclk``
     - 40 MHz (25 ns), asynchronous to ``clk``
     - 0.75, 0.05
     - APB slave only
   * - ``clk`` and ``pclk`` in scan shift
     - 25 MHz
     - 1.2, 0.05
     - driven by the tester on both clock ports

No clock groups are declared. Every path between the two clocks belongs to
the APB bridge and is bounded by one ``clk`` period with
``-ignore_clock_latency``, with no hold check. APB accesses need ``clk``
running.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - datapath, stream interfaces, band rings and epoch
     - 4 ``clk`` cycles
   * - ``presetn``
     - APB slave, and through a synchronizer on ``clk`` the bridge's core
       side and the configuration registers
     - 50 ns, and 2 cycles of each clock

Both resets are active low, assert asynchronously and release through
two-flop synchronizers inside the block (Specification, Clocks, resets and
test). A core reset alone keeps the configuration, and an APB reset alone
never changes the geometry of a running frame.

Band interface to frame memory
------------------------------

The frame memory keeps one FIFO ring per band and returns each band in the
order written. Returned beats are flow-controlled per band by credits, as
the interface specification's Band streams section defines:

- The frame memory's credit counters start at the return buffer depths that
  section gives, and it sends a band-k beat only while it holds a band-k
  credit.
- The block pulses ``s_band_credit[k]`` once for every band-k beat that
  leaves its return buffer, used or discarded.
- These depths cover a credit round trip of 19 ``clk`` cycles at full rate:
  a beat on ``s_band_tdata`` at most 19 cycles after the cycle in which its
  credit pulse is on ``s_band_credit``. A longer round trip slows the block
  down but never overflows a buffer.
- ``s_band_tready`` rises at the third ``clk`` edge after ``rst_n`` rises and
  stays high until the next reset, so the shared return stream never waits
  on one band.

The frame memory's band side must share ``rst_n`` with the block, so that
credits and rings restart together. The two-bit frame epoch in bits [63:62]
of every beat lets the block discard, and credit, beats of an older frame.
The epoch steps when the block starts a frame, at the earliest for beats on
``s_band_tdata`` in the fifth cycle after the start of frame is taken, and
after the end-of-frame passes for one that waits; returned beats are compared
with the epoch of the last frame started. The frame memory must send only
beats that it holds: a beat of the running epoch that it does not hold is
kept as band data.

Power
-----

The block's supply pins are its met5 straps, VPWR and VGND, 1.60 um wide at
the chip's pitch of 27.20 um. They run west to east between the core edges,
11.04 um inside the die's west and east edges, with VGND centred at
y = 24.48 um and VPWR at y = 38.08 um above the die's south edge and every
27.20 um after that. The chip's met5 straps must land on them. The abstract
also shows short VPWR pieces on met5 at y = 18.70 um, between x = 3,050 and
6,444 um along the south edge of the macro array, which the chip's met5 must
keep clear of. Below met5 the
block has met4 straps and met1 rails, and every SRAM's ``vccd1`` and
``vssd1`` bars join met5 through the macro grid.

We assume that the chip feeds the block only where its straps enter, at the
west and east core edges. With both ends of every met5 strap taken as ideal
sources and nothing in between, run F's final database (second pass) drops
1.66% on VPWR and 1.63% on VGND (29.9 mV) at the typical corner, at 221.4 mW
with each SRAM taken as 4 mW (Specification, Power grid). The SRAM power
rests on that figure and on the SRAMs' typical-only views, so the drop is an
estimate. The chip's own drop to the strap ends comes on top of it, and must
stay within the 1.34% (VPWR) and 1.37% (VGND) that remain of the
specification's 3% per rail.

Hand-off views
--------------

``make -j3 handoff`` writes the views of one routed database into
``build/handoff/base``. The database, the project SDC, the sign-off
parasitics and the output folder are make variables (``HANDOFF_ODB``,
``HANDOFF_SDC``, ``HANDOFF_PARASITICS``, ``HANDOFF_OUT``), so the same target
serves each ECO.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mce.gds``
     - the flow's final GDS
   * - ``mce.lef``
     - abstract (``write_abstract_lef -bloat_occupied_layers``), 331 signal
       pins and VPWR and VGND on met5
   * - ``mce.v``
     - netlist without supply pins and without filler, tap and decap cells.
       This is the one to use with the SPEF and the timing views, and for
       simulation
   * - ``mce.pg.v``
     - netlist with supply pins and every cell, for LVS against the GDS
   * - ``mce_<corner>.lib``
     - timing view at one corner
   * - ``mce_<corner>.spef``
     - parasitics of that corner
   * - ``mce_<corner>.sdc``
     - standalone constraints of that corner, port budgets as numbers

Each view is written in an OpenROAD session of its own, one corner per
session, because with several corners loaded the fast view takes the slow
corner's clock-to-output and hides hold misses at the top. The views are
written from constraints without ``set_driving_cell``, because
``write_timing_model`` would count the clock port's driver into every arc.
The tree builder escapes the slashes in some buffer and net names, which the
sign-off extraction writes plain, so every session makes those names plain
first and the netlist, the SPEF and the views name the same nets.

On run F's final database the whole target took 4 min 30 s with three
threads and under 3 GB a session. The longest sessions were the SDC of each
corner (about 70 s), its timing view and its read-back (about 60 s each).

Timing views and parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - cell library
     - extraction rules
     - ``clk`` latency, min and max (ns)
     - ``pclk`` latency, min and max (ns)
     - ``clk`` to ``m_pix_tvalid`` at 0.5 fF (ns)
   * - ss_100C_1v60
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - maximum
     - 5.406, 7.228
     - 0.709, 0.741
     - 7.043
   * - tt_025C_1v80
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - nominal
     - 2.973, 4.052
     - 0.410, 0.432
     - 3.794
   * - ff_n40C_1v95
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - minimum
     - 1.989, 2.697
     - 0.283, 0.297
     - 2.483

The SPEF of each corner is sign-off's own extraction when it is newer than
the database, and otherwise an extraction in the hand-off session with the
same rules (the kit's OpenRCX rules, maximum at the slow corner and minimum
at the fast one, and the kit's nominal via resistances). The base views
above use sign-off's. The target's own extraction of the ff corner of the
same database matched sign-off's SPEF line for line below the header. Its
header names ``|`` as the divider, as sign-off's does, because the block is
flat and every slash in the file belongs to a name.

Notes for the top:

- The arcs carry no derate. ``write_timing_model`` leaves out the SDC's 5%
  derates (a view written without them came out identical), so the top must
  apply its own on-chip variation to the ``mce`` cell, at least the
  specification's 5%. No port path passes an SRAM, so the SRAMs' extra 10%
  does not enter the views.
- The latencies above are the views' ``min_clock_tree_path`` and
  ``max_clock_tree_path`` on ``clk`` and ``pclk``, over all the block's
  registers. The chip's tree must allow for them.
- VPWR and VGND are ``pg_pin`` entries with the corner's voltage, since
  ``write_timing_model`` writes them as plain inputs.
- The abstract has no antenna values. Every input port drives a buffer
  inside the block, but the chip must still check the antenna ratio of the
  nets it routes to the block's pins.
- Every figure rests on the SRAMs' typical-only views and is an estimate.

Standalone SDC
~~~~~~~~~~~~~~

``constraints/func.sdc`` counts every port budget from the mean ``clk`` or
``pclk`` arrival at the block's registers. The hand-off SDC of each corner
gives the same budgets as plain delays from the clock port. A script
measures the mean arrival on the routed database with that corner's SPEF,
adds it to each input delay and takes it from each output delay. The SDC
keeps the clocks, uncertainties, derates, driving cell, load, slew limit,
case analysis on the test inputs and the reset and crossing bounds of
``func.sdc``, and each interface has its own comment.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, output budget after the mean arrival (ns)
   * - pixel streams
     - ``clk``
     - 5.0, 5.6
   * - band streams
     - ``clk``
     - 6.2, 6.2
   * - chains 0 to 6 (``scan_en`` and ``test_mode`` are held low)
     - ``clk``
     - 5.0, 5.0
   * - APB
     - ``pclk``
     - 10.0, 10.0
   * - chain 7
     - ``pclk``
     - 5.0, 5.0

In scan shift (sign-off's ``shift`` mode, not in the hand-off SDC) every
port but the clocks, resets and ``test_mode`` has 10.0 ns at 25 MHz.
``scan_en`` is timed there as an input on ``clk``, up to the ``SCE`` pins of
the scan flops and clock gates; ``test_mode`` is held and timed in no mode.

.. list-table::
   :header-rows: 1

   * - clock
     - mean arrival at ss, tt, ff (ns)
   * - ``clk``
     - 6.289, 3.505, 2.326
   * - ``pclk``
     - 1.824, 1.019, 0.659

So at ss the pixel inputs read ``set_input_delay -max 11.289`` and the pixel
outputs ``set_output_delay -max -0.689``. Hold budgets are 0 ns from the mean.

Note that ``func.sdc`` ties each budget to the register nearest the mean,
and OpenSTA applies that register's late arrival to maximum delays and its
early arrival to minimum delays (6.603 and 5.974 ns at ss, against a mean of
6.289 ns). The hand-off SDC uses the mean itself. At ss it therefore asks up
to 0.31 ns more of the chip's paths into the block, and of the block's own
output paths, than sign-off timed. The block still meets it at every corner,
as the read-back below shows.

Read-back
~~~~~~~~~

The target reads every view back and fails on a mismatch, so a broken view
never takes its final name:

- each SPEF, whether copied from sign-off or extracted, must close every net
  it opens and annotate every loaded net of the database;
- the abstract is compared with the database (outline, signal pins, supplies
  on met5), the GDS is read in KLayout (one top cell ``mce`` of the
  abstract's size), and ``mce.pg.v`` is parsed;
- each corner is timed in OpenSTA alone, as a top would read the views, on
  ``mce.v`` with the corner's cell library, its SPEF and its SDC
  (``check_setup`` must be clean), and the corner's timing view must have
  exactly the netlist's ports;
- across the three timing views, clock latency and clock-to-output must fall
  from ss to tt to ff.

On run H6's final database (``make -j3 handoff`` in its clone after its
sign-off) the read-back gives sign-off's own slack, as it did on runs F and
H1, which shows that the netlist, the SPEF and the standalone SDC agree
with what sign-off timed. The port paths meet the hand-off budgets at
every corner, with 4 ps of hold to spare at the outputs at ff (run H1:
-0.027 ns).

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS, TNS (ns)
     - hold WNS (ns)
     - input paths, setup and hold slack (ns)
     - output paths, setup and hold slack (ns)
   * - ss_100C_1v60
     - -0.806, -2.36
     - 0.336
     - 0.857, 0.664
     - 3.464, 0.336
   * - tt_025C_1v80
     - 3.082, 0
     - 0.057
     - 3.082, 0.424
     - 5.076, 0.057
   * - ff_n40C_1v95
     - 4.230, 0
     - 0.004
     - 4.230, 0.258
     - 5.389, 0.004

The setup misses at ss are those of sign-off (Sign-off state below) and
lie on internal paths.

Revisions
---------

Two functional ECOs follow the base. Each is a script on the routed base
database, to be proved equivalent to its changed RTL and signed off again
with its own configuration. Macros, pins, power grid and clock tree stay frozen,
each ECO adds or moves at most 400 cells, and neither changes a port, so
the abstract's pins and the pin order stay those of the base.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - built by
     - sign-off
     - figures
   * - ECO 1
     - 8-bit coring threshold at APB address 0x010 (reserved in the base).
       Where the local mean's top eight bits exceed it, coring gain is unity
       on both level-0 lanes and on the coarse levels
     - ``make eco1``
     - ``signoff/mce_eco1.toml``
     - not yet run
   * - ECO 2
     - the collapse output rounds to nearest in place of truncation,
       saturating at 16383
     - ``make eco2``
     - ``signoff/mce_eco2.toml``
     - not yet run

Both start from the routed base database, and ECO 2's RTL patch applies to
the base RTL, so each revision stands whatever is decided about the other.
The RTL and test changes of each are patches that make applies to a copy of
the project. The changed registers' logic is synthesized from that copy and
brought into the routed base database, and the final stages write the
revision's GDS. Its views then come from the same target, for example::

   make -j3 handoff HANDOFF_ODB=build/eco1/results/sky130hd/mce/base/6_final.odb \
       HANDOFF_PARASITICS=build/signoff/mce_eco1/parasitics HANDOFF_OUT=build/handoff/eco1

Sign-off state
--------------

The base is not signed off. The last whole sign-off run is run H7's
(``signoff run signoff/mce.toml --record`` and the own checks of ``make
base-signoff`` on a clean clone of ``62b8cb2`` taken through the flow by
``make`` with no step by hand, ``runs/run-h7.rst``). It ended in
SIGNOFF FAIL with 26 checks passing: ``slack``, ``clocks`` and
``electrical`` failed, and their items stand in the pending list. Every figure rests on the SRAMs' typical-only views and
is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - function (bench, coverage, mutants, netlist simulation, equivalence)
     - pass (``rtl`` 7 of 7, ``equiv`` 6 of 6)
     - run H7, sign-off
   * - size, structure, crossings, placement, macros, grid, antenna, power,
       static IR drop, lvs, corners, parasitics, sdc, constraints,
       exceptions, routing, drc, the locked outline goal
     - pass (static IR drop 1.62%, power 219.7 mW, estimates)
     - run H7, sign-off
   * - setup at ss
     - misses by 0.534 ns (21 endpoints in the coarse engine)
     - run H7, sign-off ``slack``
   * - hold
     - passes at ss, tt and ff in both modes
     - run H7, sign-off ``slack``
   * - ``scan_en`` in the shift mode
     - setup and hold met at ss and ff (worst 14.864 and 2.329 ns at ss,
       23.818 and 0.882 ns at ff)
     - run H7, ``make scan-en-paths``
   * - clocks
     - port registers pass; 45 clock pins over 150 ps slew at tt
     - run H7, sign-off ``clocks``
   * - electrical
     - 102 pins over 0.75 ns slew at ss, 2 at tt, none at ff; no
       capacitance miss
     - run H7, sign-off ``electrical``
   * - ECO 2
     - on run H6's base: routed database and GDS, ``eco_cells`` 145 of at
       most 400, no antenna net; whole sign-off SIGNOFF FAIL with 25
       checks passing (equiv, frozen, rtl, drc, lvs among them), the
       base's open misses, and three failures of the project's pending
       list and record that are mended since (``runs/run-h6.rst``).
       Earlier on run H1's base (whole sign-off killed for memory) and
       run H4's (sign-off in part)
     - runs H1, H4 and H6 (``runs/eco2.rst``, ``runs/run-h4.rst``,
       ``runs/run-h6.rst``)
   * - ECO 1
     - routed database on run H1's base in a scratch run only; 923 cells
       added, moved or resized against 400, setup -6.014 ns at ss;
       equivalence to the patched RTL passes
     - ``runs/eco1.rst``
   * - hand-off views of the base
     - built and read back on run H6's final database; the port paths meet
       the hand-off budgets at every corner (hold at the outputs 0.004 ns
       at ff). Not built on run H7
     - ``make -j3 handoff``, run H6
