Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added three cases (S1 to S3). Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. The status column says whether that test has run on the design.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20 9

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - A band-return "room" flag that lets a fifth beat launch after the buffer
       has four free drops ``s_band_tready`` behind a band-0 beat while
       level 1 waits for band 1, so the first frame deadlocks
     - high
     - Per-band credits on ``s_band_credit[4:0]``, one pulse per freed beat,
       counters starting at the buffer depths. ``s_band_tready`` stays high
       outside reset
     - bench run ``stalls`` (credit and data stages 1 to 3, random return
       latency, assertions on overflow and ``tready``)
     - passes (bench at 0f5c418)
   * - R2
     - A macro rotated by 90 degrees has its met4 supply bars parallel to the
       met5 straps and connects to neither net at any strap offset
     - high
     - Macros only in R0 (south row) and MX (north row)
     - floorplan checker in CI, ``check_power_grid`` at floorplan, sign-off
       ``macros`` and ``grid``
     - CI
   * - R3
     - A one-way clock trunk spreads the port registers' clock arrivals by
       0.85 to 2.0 ns against 300 ps
     - high
     - Port registers in the west region, trunk to the middle of the sinks,
       branches of equal delay, chains that start and end in the west region
     - sign-off ``port_skew_ns`` and ``clock_skew_ns`` after the tree
     - open, the tree is not built yet
   * - R4
     - One macro row against the north edge leaves about 7 um for some 60
       nets and their buffers
     - medium
     - Two rows of five with 40 um gaps to the die edges and 60 um channels,
       a buffer at each SRAM input pin
     - global route of the floorplan, floorplan checker in CI
     - floorplan checker in CI; global route not run yet
   * - R5
     - A core reset between a band's first write and its return lets old
       frame-memory beats be taken as the new frame's
     - medium
     - ``rst_n`` is shared with the frame memory's band interface, and a
       two-bit frame epoch in bits [63:62] lets the block discard and credit
       stale beats
     - bench run ``band_return``
     - passes (bench at 0f5c418)
   * - R6
     - Pacing short lines by the right-edge delay drops throughput to 0.16
       samples per clock at W = 64, and pacing by width breaks 253 line times
     - medium
     - Lines of every width at two samples per clock. The 253-line latency
       holds for line periods of at least 528 cycles, and the specification
       states the reading for faster short lines
     - bench runs ``workload`` and ``widths``
     - passes: 528 cycles a line, 252.59 line times (bench at 0f5c418)
   * - R7
     - A clock gate enabled only in the pass where a level's window completes
       freezes the right edge of that level's work in the next pass
     - medium
     - Gates follow the open work of each stage, not the pass (see S3)
     - bench runs ``widths`` with gating always on
     - passes (bench at 0f5c418), with RTL assertions on the stage counts
   * - R8
     - At W = 64 the levels are one and two samples wide, and single
       reflection reads outside the slot
     - medium
     - Reflection with period 2(N-1) and replication for one-sample levels, in
       the model and the specification
     - cases ``small64``, ``small66``, ``tall`` against the model; four-state
       simulation of the netlist
     - passes (bench at 0f5c418); four-state simulation passes on the placed netlist
   * - R9
     - ECO 2 built on ECO 1 carries the threshold compare whatever the
       clinical review decides
     - medium
     - Both ECOs start from the routed base database, and ECO 2's patch
       applies to the base RTL
     - ECO 2 built from a clean checkout without ECO 1
     - ECO 2 built on run F's routed base database from its own patch, with
       ECO 1 not applied (``runs/eco2.rst``)
   * - R10
     - The locked ``cells = 74000`` read as a ceiling above the size check
     - none
     - ``cells`` is the planned-size setting, twice the estimate. The design
       is held to about 37,000 cells by ``SEGMENTS``
     - first synthesis count in the README
     - see README: 109,656 cells at ``SEGMENTS`` = 8
   * - S1
     - Back-pressure on ``m_pix`` for 300 cycles mid-line while the coarse
       engine runs on a fixed schedule loses the ``R_1`` words read during
       the stall, and a stall registered across the strip reaches the units
       in different cycles
     - high
     - One registered ``advance`` signal, computed a cycle ahead and
       registered once in every unit, freezes every pipeline, slot counter,
       ring pointer and SRAM port in the same cycle. The macro wrapper holds
       reads in flight, and every buffer that can stop the block raises its
       flag with room for the decision delay
     - bench run ``stalls``
     - passes (bench at 0f5c418)
   * - S2
     - An asynchronous clear of the configuration flops by ``presetn`` inside
       the setup window of the line-length sample at a start of frame gives
       a mix of old and reset bits
     - medium
     - ``presetn`` reaches the configuration registers and the bridge's core
       side through a two-flop synchronizer of both edges and resets them
       synchronously, so they change only at ``clk`` edges
     - sign-off ``crossings`` (``presetn`` reaches only synchronizers), bench
       run ``resets``
     - bench run passes (0f5c418); ``crossings`` not run yet
   * - S3
     - At W = 64 passes start every 48 cycles and level 1's right edge runs
       hundreds of cycles later, so a single busy flag is cleared by an old
       pass while newer ones still run
     - medium
     - Each stage's gate follows a count of passes with work left in it,
       incremented at the stage's pass start and decremented after its last
       write. The gate closes only at zero
     - bench runs ``widths`` and ``tall`` at W = 64 against the model
     - passes (bench at 0f5c418), with RTL assertions on the stage counts
