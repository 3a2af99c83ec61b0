Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added three cases (S1 to S3). Rows C1 to C9 are results of run F
that changed the architecture or the flow after RTL freeze, Q1 to Q4
come from a reading of those changes, and C10 to C19 are results of the
closure runs on the new RTL (G5, G6, H1 to H6); C20 and C21 came from a
reading of the reset and test constraints and went into run H7. Each row gives the failing case, its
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
     - Port registers in the west region on taps of their own, a trunk with
       a tap per stage and group balancing, chains that start and end in the
       west region
     - sign-off ``port_skew_ns`` and ``clock_skew_ns`` after the tree
     - fails: in run F's sign-off the port registers spread 0.849 ns about
       their mean at ss (1 of 294 over). The clock tree closure (finding C6)
       is the fix under way
   * - R4
     - One macro row against the north edge leaves about 7 um for some 60
       nets and their buffers
     - medium
     - Two rows of five with 40 um gaps to the die edges and 60 um channels,
       a buffer at each SRAM input pin
     - global route of the floorplan, floorplan checker in CI
     - passes: floorplan checker in CI, and run F's global route ended with
       0 overflows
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
     - bench runs ``workload`` and ``widths``, with ``W`` = 64 in ``tall``
       and ``pair``
     - passes: 528 cycles a line, 252.59 line times (bench at 0f5c418)
   * - R7
     - A clock gate enabled only in the pass where a level's window completes
       freezes the right edge of that level's work in the next pass
     - medium
     - Gates follow the open work of each stage, not the pass (see S3)
     - bench runs ``widths``, ``tall`` and ``pair`` with gating always on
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
     - One ``advance`` decision, relayed to every unit and registered there,
       freezes every pipeline, slot counter, ring pointer and SRAM port in the
       same cycle. The macro wrapper holds reads in flight, and every buffer
       that can stop the block raises its flag with room for the decision
       delay (see F1)
     - bench runs ``stalls`` and ``holds`` (sinks held after band 2
       writes and after every band take)
     - passes (bench at 0f5c418); ``holds`` passes on the merged RTL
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
     - passes: bench run at 0f5c418, sign-off ``crossings`` in run F
   * - S3
     - At W = 64 passes start every 48 cycles and level 1's right edge runs
       hundreds of cycles later, so a single busy flag is cleared by an old
       pass while newer ones still run
     - medium
     - Each stage's gate follows a count of passes with work left in it,
       incremented at the stage's pass start and decremented after its last
       write. The gate closes only at zero
     - bench runs ``tall`` and ``pair`` at W = 64 against the model
     - passes (bench at 0f5c418), with RTL assertions on the stage counts
   * - C1
     - Every band map squares all five samples of its window for each sample
       it maps, so 20 squarers sit in the four instances. The band maps hold
       about a third of the synthesized cells, and the design passes the
       size check (at most 111,000 cells) by 0.7%, which leaves 760 cells
       for the closure changes and both ECOs
     - medium
     - Each band sample is squared once, where it enters its window, and its
       square travels beside it, so the band map sums five stored squares.
       The two level-0 lanes share two squarers, level 1 has one, and the
       coarse engine one for levels 2 to 5, with four stored squares per
       level. Bit-exact, and the schedule in cycles is unchanged. In run G2
       the coarse squarer's input mux, selected by ``l_p4.level``, was the
       worst setup path (-3.96 ns), so the sample is now picked in P3 into
       ``l_newest`` and the squarer runs from that register alone
     - bench (all runs against the model, band streams bit for bit),
       mutants and coverage, sign-off ``size`` on the flow's synthesis
     - passes: bench 15 of 15, mutants 27 of 30 and 17 of 20, coverage
       99.8% of lines and 99.1% of branches, size 100,850 cells against
       110,240 before (synthesis of 2026-12-26). With ``l_newest``: bench 16
       of 16, mutants 26 of 30 and 17 of 20, size 108,764 cells on the
       flow's synthesis of that RTL. Not yet placed
   * - C2
     - Every gain curve and the noise table sat in ``mce_regs`` in the west
       region and reached the four band maps over about 2,300 wires across
       the 6.6 mm die. In run F these buses overflowed the global route at a
       placement density of 0.50, which had to drop to 0.35, and the coarse
       band map's segment select, fanning out over 800 um of curve
       registers, was the worst setup path
     - high
     - Each band map has its own curve bank beside it (two for the level-0
       lanes, one for level 1, one for bands 2 to 5 in the coarse engine),
       each with its own noise table. ``mce_regs`` keeps the control
       registers and writes the banks over a 44-bit configuration bus with
       four register stages to each unit, so no span exceeds 1.5 mm
     - bench runs against the model with curves and noise tables loaded
       (every case), ``make synth`` and sign-off ``size``; global route at
       0.50 density not run yet
     - bench passes (16 of 16 runs on the merged RTL). With the squares of
       C1 the flow's synthesis gives 108,581 cells for the size check
       (synthesis of run G1). Global route: see runs/README.rst, run G1
   * - Q3
     - With ``mce_regs`` at least 2.4 mm from the coarse bank, a mid-frame
       noise-table write reaches the level-0 banks one edge after it is taken
       and the coarse bank two or more edges later, so the rule of one edge
       for old and new values breaks, and a curve read takes longer than the
       7 ``pclk`` cycles specified
     - low
     - Every unit's bus has the same four stages, so all banks take a write
       at one ``clk`` edge, the eighth after ``T1`` of the interface
       specification. ``mce_regs`` acknowledges a bank write on that edge
       and a bank read when its data is back over a return bus of four
       stages. The interface specification gives the new access times
       (writes 9, reads 12 ``pclk`` cycles isolated) and the mid-frame rule
     - bench runs ``registers`` and ``resets`` (access times, read-back,
       ``presetn`` alone); a mid-frame write to a curve of every band map
       compared with the model at the stated edge
     - bench runs ``registers``, ``resets`` and ``config_bus`` pass on the
       merged RTL. ``config_bus`` checks every access time at four ``pclk``
       phases and a mid-frame write of every band. The write is seen to land
       between two passes, not at the exact edge, because which sample a band
       map holds at a given edge is not visible at the ports
   * - C3
     - In the placed database of run F, ``advance`` and the band-take flags
       of the coarse engine cross about 3 mm of the 6.6 mm die in one cycle,
       from the decision in the west region to the line-memory wrappers of
       M3 and M7 to M9 (3.1 to 3.6 mm) and to the return buffers
     - high
     - The decision is made ``ADVANCE_STAGES`` = 3 cycles before the units
       act, through a relay chain of three registers to each unit, with the
       pass descriptor delayed to match. Coarse take requests, returned
       samples and take notices cross through two relays each way. Every
       flag covers the longer decision delay, as the specification derives
     - ``make bench`` (every run, full rate at every width); placed run with
       ``scripts/advance_reach.tcl``
     - bench passes, 528 cycles a line and 252.60 line times. The script
       fails on run F's database (no relays) and on a placement of this RTL,
       where the placer left each chain beside its unit (first hops 2.6 to
       3.7 mm). Open until the floorplan places the relays
   * - Q1
     - With ``advance`` decided two cycles ahead, a band 2 write ring of two
       beats with one beat waiting on a low ``m_band_tready`` and four samples
       filling takes level 2's pushes of three cycles, and the third writes
       into the waiting beat. One entry more in the threshold
       (``closed_next = 0``) costs a stall per beat, about 545 cycles a line
     - high
     - Each ring's flag counts the beats that the pushes of the whole window
       can fill, from the samples filling and the beats waiting
       (``c + n p <= 5 (ENTRIES - closed)``, ``n`` the ring's pushes per
       window). Band 2 then runs on with one beat waiting and up to two
       samples filling
     - bench runs ``stalls`` (random and long write back-pressure, with the
       rings' overflow assertion), ``workload`` and ``widths``. With the
       window one cycle short, ``stalls`` overflows the band 0 ring
     - passes: 528 cycles a line at ``W`` = 1024, 48, 272 and 399 cycles at
       ``W`` = 64, 512 and 766
   * - Q4
     - One middle register leaves the coarse engine's registers 1.9 to 3.3 mm
       from it, so ``advance`` still crosses more than 1.5 mm between
       registers
     - low
     - Three relays to every unit, set by the farthest consumer (the east
       end of the coarse strip, about 5.1 mm of wire, four hops), two relays
       each way for the coarse take path, and the thresholds of Q1 derived
       from those counts
     - ``scripts/advance_reach.tcl`` on the placed database: every hop of the
       ``advance`` and take chains within 1.5 mm
     - fails on the one placement of this RTL: 4 hops over 1.5 mm, the
       relays not yet placed by the floorplan. With ``flow/relays.tcl``
       every ``advance`` hop is within 1.26 mm on that placement, and the
       take notice's last hop spans 2.5 mm (open)
   * - C4
     - In run F the coarse memories' read-capture flops were placed up to
       1.7 mm from their macros, four ``dout1`` pins drove up to 60.83 fF
       against 27.56 fF, and the placement repairs had put a buffer between
       ``dout1`` and its flop on 175 of the 288 used read bits. The macro
       inputs are driven through logic (``csb0`` and ``csb1`` from an
       inverter in the wrapper, the coarse ``din0`` and part of ``addr0``)
     - high
     - Each capture flop is placed under its pin in the first free row
       outside the pin edge and fixed before global placement, with room
       for its widest drive, and its net is marked dont_touch
       (``flow/anchors.tcl``). A flop on the macro's own clock leaf in front
       of every input needs a schedule change in each unit and is not made
     - floorplan check (read capture), which fails on run F's placement
       (233 misplaced pins, 68 unfixed flops)
     - passes on placements t8, G2 and G3 (288 flops, the farthest 28.2 um
       from its pin). Input registers open
   * - Q2
     - A launch flop beside an SRAM input pin leaves no wire delay to absorb
       the offset between the macro's clock and the flop's, so hold at ff
       rests on the tree alone
     - medium
     - The launch flops share the macro's gated clock leaf, and the clock
       report gives each macro's offset from its pin flops
     - ``scripts/clock_report.tcl`` per macro at ff
     - open, the input registers are not built (C4)
   * - C5
     - The placed picture of run F showed the coarse engine in the strip
       between the level-0 and level-1 macros while the strip between M7 to
       M9 stayed nearly empty, and level 0's logic up to 3 mm west of M1 to
       M3
     - medium
     - The anchors of C4 and the relays of C3 draw each unit to its own
       macros. Fences where the placer still strays, and the placement
       density set again from the global route
     - layout picture and global route of runs G2 (density 0.50) and G3
       (0.35), runs/closure-runs.rst
     - fails: runs G2 and G5 place the coarse engine between the level-0 and
       level-1 macros, and a region over its own strip stopped detailed
       placement (DPL-0036, run G4). A region held during global placement
       only (``flow/coarse_region.tcl``) placed the engine by its macros,
       but at a cell density of 0.45 (run H2) the tree stage's
       legalization moved cells up to 143 um and setup read -4.05 ns after
       the tree, and at 0.30 (run H3) -0.592 ns against -0.354 ns without
       the region, with the band maps' curve and variance logic on the
       worst paths (runs/closure-runs.rst). The block is placed without
       the region
   * - C6
     - The clock reached the registers 9.3 ns after the pin on average at
       ss, with 1.85 ns of skew and 3,514 hold buffers. Every group, however
       small, ends at 9.3 to 10.5 ns, because the tree builder and the group
       balancing pad all groups to the latest, and the 5% derates act on
       every nanosecond that launch and capture do not share
     - high
     - A mean insertion of at most 6 ns and a skew of at most 0.6 ns at ss
       over every ``clk`` register and SRAM clock pin
     - ``scripts/clock_report.tcl``, sign-off ``clocks``
     - fails: on run H1's final database (the flow's SPEF) the tree gives
       6.786 ns mean insertion and 1.242 ns skew at ss, and the port
       registers 0.370 ns at ss and 0.173 ns at ff; sign-off's port check
       passes and 83 clock pins break its slew limit at tt
       (runs/run-h1.rst). On run F's placement the restructured tree
       (trial t10) gave 7.34 ns and 0.786 ns at ss with placement
       parasitics (runs/clock-tree-closure.rst)
   * - C7
     - After detailed routing, the trunk's nets ``clock_trunk_0_net`` and
       ``clock_trunk_2_net`` broke the met3 side-area rule at the next
       buffer's input (ratio 1,320 against 400). The antenna rounds then
       routed parts of the trunk again and opened two of its nets, and
       routing them again whole broke met3 spacing to the straps
     - high
     - A diode beside every trunk, branch and tap buffer input, placed with
       the trunk and brought back beside its buffer after the tree, raises
       the limit to about 2,770, so the trunk is routed once with its rule
       and no antenna round needs to touch it
     - the detailed route of trial t7 (run F's placement, the tree with the
       diodes), checked for antenna violations on the trunk's nets
     - open: the detailed route of trial t7 was stopped unconverged, so the
       diodes' effect after routing is not measured (runs/closure-runs.rst)
   * - C8
     - The flow has no repair on the routed database, so run F's sign-off
       kept 1,355 slew pins, four SRAM read-data loads, hold misses at every
       corner and 7 antenna nets
     - high
     - A post-route stage with sign-off's extraction per corner, design,
       hold and setup repair, incremental routing, antenna rounds and fill
     - the stage on run F's routed database, runs/post-route-repair.rst
     - fails: trial e7 reached setup -1.48 ns, hold -0.294 ns at ss, 214 slew
       pins and no capacitance miss at sign-off, but the detailed router
       routed the trunk's nets again and left seven nets open, and the
       antenna rounds stopped on the trunk (GRT-0183)
   * - C9
     - Sign-off's IR check fed the grid over every met5 strap, which showed
       0.040% and little else
     - medium
     - The sources are both ends of every met5 strap at the west and east
       core edges, where the chip's straps enter the block (specification,
       Power grid)
     - sign-off ``ir``
     - passes on run F's final database: 1.66% VPWR, 1.63% VGND, an
       estimate with the SRAMs at 4 mW each
   * - C10
     - Global routing of the closure RTL (run G5) ended with overflow in the
       tile row that the south macros' top edge cuts, on the read-word nets
       from ``dout1`` to the anchored capture flops. The macros' met1 and
       met2 obstruction ended 0.18 um inside the pins' tile row
     - high
     - The south row's top edge, its read-port edge, 0.6 um above a tile
       line instead of 0.8 um (specification, Floorplan)
     - global routing of the read-word nets alone on G5's tree database
       (64 met2 overflows at 0.8 um, none there at 0.5 to 0.7 um), and the
       global route of run H1
     - passes: run H1 routed globally with no overflow after 19 iterations
       (runs/closure-runs.rst, runs/run-h1.rst)
   * - C11
     - The trunk's double-width routing rule came with every failure on
       the routed trunk: spacing markers to the straps (run F), a global
       router crash after the antenna repair took the rule off trunk nets
       (GRT-0273, GRT-0183; run E, trial e6), and all nine trunk nets
       ripped up and five left open by the post-route route (trial e7)
     - high
     - The trunk routes at the default width and spacing; each stage input
       keeps its diode (C7)
     - sign-off ``routing``, ``drc`` and ``antenna`` of run H1, and the
       post-route stage's comparison of the trunk's wiring (FLW 989)
     - passes: run H1's ``routing`` and ``drc`` found no marker. On run
       H4 all nine trunk nets kept the wiring they were routed with
       through the post-route stage (FLW 989), and ``routing``, ``drc``
       and ``lvs`` found no marker (runs/run-h4.rst)
   * - C12
     - An incremental detailed route on a routed database stopped with
       DRT-1231 at a pin of a cell that the stage had not changed: ECO 1
       on run F, and the post-route stage of run H1
     - high
     - The stage notes the named cell and stops (FLW 938), and the
       Makefile runs it again from its input database with that cell's
       nets unwired, four attempts at most (``flow/neighbours.tcl``). A
       retry in the same session stalled at about 11,900 violations, and
       routing the nets of every cell within 5 um of a changed one did not
       prevent the stop; both were dropped
     - the post-route stage of run H1, the ECO stages of run H1
     - passes: run H1's post-route route passed the noted flop and ended
       with 0 violations; ECO 2's routes did not stop (runs/run-h1.rst).
       On run H4 the first attempt stopped at the same pin and the
       Makefile's second attempt routed to 0 violations with no step by
       hand (runs/run-h4.rst)
   * - C13
     - The flow's antenna repair crashed on ECO 2's routed database, in the
       ECO's session and in a session of its own (segmentation fault in
       ``RepairAntennas::setDiodeLoc``), so ECO 2 kept 15 antenna nets
     - medium
     - The ECO stage puts a ``diode_2`` beside every gate pin that the
       antenna report marks over the rule, legalizes only the diodes and
       routes those nets again, in up to three rounds
       (``flow/eco_diodes.tcl``)
     - trial on ECO 2's database of run F (15 nets, 15 diodes, 0 antenna
       nets and 0 router violations after), sign-off ``antenna`` of run H1
       and of its ECO 2
     - passes on run H6 (at the end of this entry). Before that it
       failed: the same procedure in the post-route stage of run H1 took
       169 nets to 19 (``repair_antennas`` had stopped the detailed route,
       DRT-0352), and ECO 2 of run H1 took those 19 to 9; one diode per
       pin, without the repair's margin, leaves nets over the rule. In
       three rounds (``diode_rounds``) on H1's routed database the stage
       took 169 nets to 3 (runs/closure-runs.rst), and so it did in run
       H4, whose sign-off ``antenna`` reports those 3 nets (one at ratio
       635 against 400, two a little over the limits that their diodes
       raise). In run H6 the rounds took 184 nets to 11 and 1, and
       sign-off ``antenna`` found no net over the rule
   * - C14
     - ``make check-final`` on run H1 found 39 of the 288 read-capture
       flops PLACED instead of FIRM, with their masters and places
       unchanged; the tree database had all 288 FIRM, the global-route
       database 249
     - low
     - The global-route stage's repairs (``flow/route_repair.tcl``) and the
       post-route stage (``flow/post_route.tcl``) record the FIRM cells
       before their repairs and set them FIRM again after them
     - ``make check-final`` on the final database of run H4
     - passes: all 288 read-capture flops fixed, every floorplan item
       passes on run H4's final database (runs/run-h4.rst)
   * - C15
     - ECO 1 on run H1's base, with its new cells placed at the mean of
       their neighbours and no repair, drove nets of up to 0.54 pF from
       unit-drive gates, and the flow's final report read -47.61 ns at ss
     - high
     - The ECO stage repairs slew, capacitance and wire length on the
       patch's nets, with every other net and every cell away from the
       patch held by dont_touch (``flow/eco_functional.tcl``)
     - ECO 1 on run H1's base (scratch run), runs/eco1.rst
     - fails: with the repair the final report read -5.18 ns instead of
       -47.61 ns, but the repair inserted 287 buffers and resized 305
       cells (808 cells in the patch against 400), and the worst path runs
       through a new net that the incremental route laid at 0.49 pF between
       cells 155 um apart
   * - C16
     - In run H4's sign-off 58 of the 79 setup misses at ss started at
       ``u_coarse/advance``, the engine's one copy of the decision. The
       flop stood at x = 4,580 um and its loads spread from x = 1,839 to
       4,603 um, so the worst path (-1.046 ns) crossed the strip three
       times in wire buffers
     - high
     - The coarse engine's G, L and R pipelines, its band mapping and each
       level's storage take the decision from kept flops of their own, all
       fed by ``advance_next``; the stage control keeps ``advance``. The
       assertion ``advance_copies`` holds every copy equal to ``advance``
     - bench (16 of 16 items, the same line cycles and latency as before);
       the assertion fails the bench when one copy is fed a cycle late;
       runs H5 and H6
     - passes: after the tree no path group starts at an ``advance`` flop
       in H5 or H6 (H4: -0.426 ns on 19 endpoints); sign-off of H6 has 5
       setup misses in all, none from ``advance`` (runs/run-h6.rst)
   * - C17
     - In run H4's sign-off the return buffers' ``rx_ok`` missed setup by
       0.476 ns: the path began at the descriptor relay's frame width, took
       2.3 ns of wire to ``mce_band_rx`` and a subtraction before the line
       end compare
     - medium
     - The last positions of a line are registered from the frame width
       one cycle ahead, out of a relay one stage shorter than the
       descriptor's (``u_width_ahead``). The assertion ``last_ahead``
       holds them equal to the positions that ``frame_width`` gives in
       the same cycle
     - bench (16 of 16 items, same figures); the assertion fails the
       bench with a relay as long as the descriptor's; run H6
     - passes: no return-buffer path among the misses after H6's tree or
       at its sign-off (H5, without the change: -1.000 ns after the tree)
   * - C18
     - In run H4's sign-off the write enables of ``u_level1/u_ram_2`` and
       ``u_coarse/u_ram_2`` missed setup by 0.591 and 0.449 ns. Each came
       through long logic and a long wire from a register that the tree
       clocked about 0.8 ns after the macro, while the same macros' read
       paths had 4.9 ns to spare
     - medium
     - After the tree, clk0 (port 0 writes only) of each SRAM whose write
       inputs have less than 1.0 ns of setup slack is delayed by a chain of
       ``clkbuf_2``, at most 1.2 ns (``flow/sram_skew.tcl``). clk1, which
       launches ``dout1``, stays on the tree, and the hold repair after it
       buffers the write inputs
     - trial on run H4's tree database: three macros delayed, the write
       slack of ``u_level1/u_ram_2`` from -0.368 to 0.539 ns with 6
       buffers; run H6
     - passes: in H6 five macros were delayed (1 to 8 buffers), no SRAM
       input is among the setup misses at sign-off, and hold passes at
       every corner
   * - C19
     - In run H4 a ``clkbuf_16`` of ``u_level1/r_clk`` drove 14 pins over
       920 um, and its leaf inputs read 1.72 ns of slew at ss; sign-off
       found 83 clock pins over 150 ps at tt. The flow's ``CTS_ARGS``
       replace the stock arguments and had dropped ``-repair_clock_nets``
     - medium
     - ``flow/clock_trunk.tcl`` passes ``-repair_clock_nets`` with the
       other tree arguments
     - runs H5 and H6, sign-off ``clocks`` and ``electrical``
     - improved, still fails: H6's sign-off has 56 clock pins over 150 ps
       at tt (H4: 83), and the tree stage's hold buffers fell from 5,038
       to 844. The clock-gate taps still drive their gates without a tree
       (656.6 fF on ``clock_tap_5_gates``)
   * - C20
     - ``STATUS[31:16]`` and the sticky flags are on the configuration reset
       and took ``stat_frame_done``, the error flags and ``frame_open``
       through logic from flops that ``rst_n`` clears at once. A core reset
       about 0.2 ns before the edge that counts frame 256 swings the
       counter's input from 0x0100 back to 0x00FF inside its setup window,
       so ``STATUS[31:16]`` could read any mix of the two (0x01FF, 0x0000);
       the flags and ``BUSY`` had the same exposure, one bit each
     - high
     - ``mce_regs`` takes each status signal through one flop without a
       reset (``status_busy``, ``status_frame_done``, ``status_flags``)
       before the counter, the flags and the read data, so only that flop
       can go metastable and it settles to the old or the new value
     - ``make reset-crossings`` (in ``make test`` and CI): no flop on the
       configuration or APB reset takes a flop on ``core_rst_n`` through
       logic; it failed on ``u_regs.flags`` and ``u_regs.frames_done``
       before the change. Bench 16 of 16 items; run H7
     - passes: ``make reset-crossings`` in CI; run H7 laid out and signed
       off with it (``rtl`` 7 of 7, ``equiv`` 6 of 6)
   * - C21
     - ``scan_en`` was timed in no sign-off mode: ``shift.sdc`` held it at 1
       and the functional mode at 0, so its paths to the ``SCE`` pins of
       the scan flops and the 37 clock gates had no setup or hold check,
       and the tester's wait after switching it had no figure
     - medium
     - ``shift.sdc`` times ``scan_en`` as an input on ``clk`` with the
       mode's 10 ns budget; ``test_mode`` stays held in both modes
     - sign-off ``slack`` in the shift mode at ss and ff; the early
       sign-off (sdc, constrained, exceptions) on run H7's placement passes
     - passes: run H7's shift mode times 20,702 setup and 20,620 hold
       endpoints from ``scan_en``, worst 14.864 and 2.329 ns at ss, 23.818
       and 0.882 ns at ff (``make scan-en-paths``)
