Multiscale contrast enhancement block: specification
=====================================================

The block ``mce`` takes log-domain X-ray samples from the panel-correction
pipeline, splits each frame into a seven-level Laplacian pyramid, maps every
band through a programmable gain curve and a noise-adaptive coring stage,
keeps the fine bands in frame memory until the coarse levels catch up, and
collapses the pyramid into the output stream. It is one flat physical level in
sky130hd at 80 MHz with ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.

The ports, the band streams and the register map are in the interface
specification. The Python model in ``model/`` fixes every width and rounding,
and the RTL must match it bit for bit on the output stream and on the band
write stream.

Algorithm
---------

Sample grid
~~~~~~~~~~~

A frame has ``W`` samples per line and ``H`` lines. ``W`` is even, from 64 to
1024, and comes from the ``LINE_LENGTH`` register. ``H`` is from 64 to 1024 and
is set by the stream (``tuser[1]`` ends a frame). Level ``k`` (0 to 6) has
``W_k = ceil(W / 2^k)`` samples and ``H_k = ceil(H / 2^k)`` lines. Every sample
of ``G_k`` is a 14-bit unsigned integer.

Index extension
~~~~~~~~~~~~~~~

Every read of a level outside its grid uses whole-sample mirror extension,
repeated with period ``2(N-1)``, and replication where the level is one sample
wide. With ``N`` the number of samples (or lines) of the level::

    reflect(i, N) = 0                          if N == 1
                    r = i mod 2(N-1)           (non-negative remainder)
                    r if r < N else 2(N-1) - r otherwise

So ``reflect(-1, N) = 1``, ``reflect(-2, N) = 2`` and ``reflect(N, N) = N-2``
for ``N >= 3``. Rows and columns are extended alike and independently.

REDUCE
~~~~~~

``G_0`` is the input. For ``k = 0..5`` and every ``(j, n)`` of level ``k+1``::

    V(r, c) = G_k[r-2][c] + 4 G_k[r-1][c] + 6 G_k[r][c] + 4 G_k[r+1][c] + G_k[r+2][c]   rows reflected on H_k
    S       = V(2j, 2n-2) + 4 V(2j, 2n-1) + 6 V(2j, 2n) + 4 V(2j, 2n+1) + V(2j, 2n+2)   columns reflected on W_k
    G_k+1[j][n] = (S + 128) >> 8

``V`` needs 18 bits and ``S`` 22 bits. The result never exceeds 16383.

EXPAND
~~~~~~

``EXPAND`` of a level ``X`` with ``N_r`` rows and ``N_c`` columns onto the grid
of the level above, at row ``y`` and column ``x``::

    m = y >> 1,   p = x >> 1
    U(c) = X[m-1][c] + 6 X[m][c] + X[m+1][c]   if y is even     rows reflected on N_r
           4 X[m][c] + 4 X[m+1][c]              if y is odd
    T    = U(p-1) + 6 U(p) + U(p+1)             if x is even     columns reflected on N_c
           4 U(p) + 4 U(p+1)                    if x is odd
    EXPAND(X)[y][x] = (T + 32) >> 6

For a 14-bit ``X``, ``U`` needs 17 bits and ``T`` 20 bits. The same formula
applies to the reconstruction ``R``, which carries two fraction bits.

Bands and local mean
~~~~~~~~~~~~~~~~~~~~

For ``k = 0..5``::

    E_k = EXPAND(G_k+1)                 14 bits, the local mean
    L_k = G_k - E_k                     15-bit two's complement, -16383..16383

``G_6`` is the residual.

Band mapping
~~~~~~~~~~~~

Each band ``b = 0..5`` has ``SEGMENTS`` curve segments ``i``, each with a
breakpoint ``P[b][i]`` (14 bits), a value ``Y[b][i]`` (11 bits) and a slope
``K[b][i]`` (12 bits, eight fraction bits). For one band sample ``L = L_b[y][x]``
with local mean ``E = E_b[y][x]``::

    a   = |L|                                                  14 bits
    i   = number of j in 1..SEGMENTS-1 with a >= P[b][j]
    d   = a - P[b][i] if a >= P[b][i] else 0
    M   = min(Y[b][i] + ((K[b][i] * d) >> 8), 2047)             gain curve

    s(c) = min(|L_b[y][reflect(c, W_b)]|, 4095)^2
    q   = (s(x-2) + s(x-1) + s(x) + s(x+1) + s(x+2)) >> 11       16 bits, five-sample energy
    Nz  = NOISE_TABLE[E >> 9] >> NOISE_SHIFT[b]                  16 bits
    c   = [q >= Nz] + [q >= 2 Nz] + [q >= 3 Nz] + [q >= 4 Nz]    coring gain in quarters, 0..4
    Lm  = (M * c) >> 2
    L'_b[y][x] = -Lm if L < 0 else Lm                             12-bit two's complement

The breakpoint search counts, so breakpoints that are not ascending still give
a defined result. With a zero noise level every sample passes at unity coring
gain. The energy window runs along the line only and reflects at its ends like
every other read.

Collapse
~~~~~~~~

The reconstruction ``R_k`` is unsigned with two fraction bits (16 bits)::

    R_6 = G_6 << 2
    R_k = clamp(4 L'_k + EXPAND(R_k+1), 0, 65535)        k = 1..5
    Z   = 4 L'_0 + EXPAND(R_1)                           signed, 18 bits
    out = clamp(Z >> 2, 0, 16383)                         truncation

``>>`` on a negative ``Z`` is an arithmetic shift (floor). The output line ``y``
of the frame is ``out[y][0..W-1]``.

Schedule
--------

We use one wavefront schedule. The block runs *passes* ``t = 0, 1, ...`` for
each frame, one for each input line (``t < H``) followed by 252 passes on
extended lines (``H <= t < H + 252``) that run from the block's own memories
and hold ``s_pix_tready`` low, after at most four beats for a frame that does
not end with ``tuser[1]``. In pass ``t`` every level does the work whose
window completes on input line ``t``:

.. list-table::
   :header-rows: 1

   * - work
     - row produced in pass ``t``
   * - ``G_k`` (``k >= 1``)
     - ``j = (t - 2^(k+1) + 2) / 2^k`` where an integer ``>= 0``
   * - ``L_k``, ``L'_k``
     - ``y = j - 4`` where ``G_k`` row ``j`` is produced (``G_0`` row ``j = t``)
   * - ``R_k`` (``k = 1..6``)
     - ``y = (t - 254 + 2^(k+1)) / 2^k`` where an integer ``>= 0``
   * - output (``R_0``)
     - ``y = t - 252``

Rows that lie beyond a level's last line are extended rows: they are never
written to the band or output streams, and they are formed by reflection from
the rows the level already holds. The ``R_k`` rows of the table give
``R_6`` row ``y`` in the pass that produces ``G_6`` row ``y``, ``R_5`` row ``y``
in pass ``32y + 190`` (the pass of ``L_5`` row ``y``, so band 5 waits only
inside the pass), and ``R_k`` row ``y`` of ``k = 1..4`` in the pass that needs
it first as row ``m+1`` of the ``EXPAND`` for ``R_k-1`` row ``2y - 2``.

The band delays follow. ``L_k`` row ``y`` is written in pass
``2^k (y + 4) + 2^(k+1) - 2`` and read back in the pass that produces ``R_k``
row ``y``:

.. list-table::
   :header-rows: 1

   * - band
     - written in pass
     - read in pass
     - delay (passes)
   * - 0
     - y + 4
     - y + 252
     - 248
   * - 1
     - 2y + 10
     - 2y + 250
     - 240
   * - 2
     - 4y + 22
     - 4y + 246
     - 224
   * - 3
     - 8y + 46
     - 8y + 238
     - 192
   * - 4
     - 16y + 94
     - 16y + 222
     - 128
   * - 5
     - 32y + 190
     - 32y + 190
     - 0

The kernel supports alone force 252 lines (output row ``y`` with ``y = 2 mod 64``
needs input row ``y + 252``), so the whole pipelining budget is the rest of the
line time.

Passes and the advance signal
-----------------------------

Within a pass, level ``k`` streams its row at ``2^(1-k)`` samples per cycle, a
fixed number of cycles behind the level above on the way down and behind the
level below on the way up. A pass lasts at least ``W/2 + 16`` cycles. Pass
``t + 1`` starts when that time has passed and, for ``t + 1 < H``, the first
beat of input line ``t + 1`` is present. The right edge of a pass (its last
output sample) may run into later passes. Its delay ``P_end``, from the last
input beat of line ``t`` to the last output beat of line ``t - 252``, is
budgeted at 400 cycles and stated by the RTL in the schedule table below.

Every pipeline register, slot counter, ring pointer and SRAM port of the
datapath moves only in cycles where the single registered signal ``advance`` is
high. ``mce_frame_ctrl`` decides ``advance`` and acts on it itself in the next
cycle. Every other unit gets the decision through its own chain of
``ADVANCE_STAGES`` = 3 free-running relay registers and registers it once
more, as does each line-memory wrapper beside its clock gate, so all units
freeze and resume in the same cycle, three cycles after the frame controller.
The coarse engine registers it in nine kept flops, all fed by the relay: one
for its stage control, one each for its G, L and R pipelines and its band
mapping, and one for each level's storage. With one flop for the whole
engine, 58 of the 79 setup misses at ss in run H4's sign-off started there,
on loads spread over 2.8 mm of the strip. The assertion ``advance_copies``
holds the copies equal.
The pass descriptor and the input pair pass through as many free-running
registers on their way to the units, so every unit sees exactly the sequence
of descriptors and advancing cycles that it would see beside the frame
controller. ``advance`` is low when one of these holds:

- the input slice has no beat for a pass that needs one (mid-line starvation),
- the output buffer, or a band write buffer, may not hold what the pipeline
  can still deliver before the stall acts,
- a band return buffer may not give a sample that a level can take before the
  stall acts, while that level has given notice of its takes.

Each condition is registered in the unit that owns the buffer and covers the
whole decision delay, so a buffer never overruns or underruns. The section
below derives the stage counts and every threshold. SRAM reads in flight are
kept: a frozen read port holds its address and its captured data. Between
lines the pass counter keeps running while it waits for the next line, so the
right edge of the previous pass completes without new input.

The advance decision made ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan asks for a register at least every 1.5 mm of wire. In the placed
database of run F (``3_place.odb``) the decision and its consumers sat as
below. We found the registers by instance name and give the Manhattan
distance between register centres, from ``u_frame_ctrl/advance`` at
x = 2,080 um, y = 1,040 um. That RTL drove every unit's ``advance`` register
straight from the decision logic.

.. list-table::
   :header-rows: 1

   * - consumer of ``advance``
     - x, y (um)
     - distance (um)
   * - ``u_collapse/advance``
     - 2,268, 858
     - 370
   * - ``u_level1/advance``
     - 2,498, 1,138
     - 515
   * - ``u_band_rx/advance``
     - 1,873, 510
     - 737
   * - ``u_band_tx/advance``
     - 1,773, 437
     - 911
   * - ``u_level0/u_ram_0/advance``
     - 2,986, 1,000
     - 947
   * - ``u_level1/u_ram_0/advance``
     - 3,171, 564
     - 1,567
   * - ``u_level0/advance``
     - 3,615, 951
     - 1,624
   * - ``u_coarse/advance``
     - 4,331, 989
     - 2,303
   * - ``u_level0/u_ram_1/advance``
     - 4,380, 981
     - 2,360
   * - ``u_level1/u_ram_1/advance``, ``u_ram_2/advance``
     - 4,530 and 4,764, 475
     - 3,016 and 3,250
   * - ``u_level0/u_ram_2/advance``, ``u_ram_3/advance``
     - 5,070 and 5,125, 975 and 981
     - 3,055 and 3,105
   * - ``u_coarse/u_ram_0/advance`` to ``u_ram_2/advance``
     - 5,029 to 5,133, 472 to 1,000
     - 3,094 to 3,618

The band-take flags of the coarse engine (``u_coarse/band_take``) sat at
x = 2,406 to 3,364 um in that run, because the coarse engine was placed
between the level-0 and level-1 macros. The Closure changes anchor the coarse
engine between its own macros M7 to M9 (x = 5,180 to 6,606 um, y = 456 to
1,019 um), so we size the stages for that placement:

- The coarse engine's registers can sit at the east end of the strip, about
  4.5 mm east of the decision and up to 0.6 mm north or south of it. That is
  5.1 mm of wire, or four hops of at most 1.5 mm, so three relays before the
  unit's own register. The coarse engine sets ``ADVANCE_STAGES`` = 3.
- Level 0 and level 1 reach 3.1 and 3.25 mm (the clock-gate copies of M3 and
  M6), so two relays would do. The west units (collapse, band streams) are
  within 0.9 mm and need none. All units get three relays, because they must
  act in the same cycle, and the extra ones cost one flop each.
- Between the coarse engine (about x = 5,900 um) and the return buffers
  (centred at x = 2,220 um in run F) lie about 3.7 mm, so the take requests,
  the returned samples and the take notices cross in three hops, with
  ``TAKE_STAGES`` = 2 relays each way. This is also the most that the coarse
  take schedule allows (see below).

Each unit has its own relay chain (``u_advance_level0`` and so on).
``scripts/advance_reach.tcl`` (``make advance-reach``) reports every hop of
every chain on a placed database, finding the stages of a relay by their
connections, and fails when a hop is longer than 1.5 mm or a stage is
missing. On run F's database it fails, because that RTL has no relays.

The placer does not spread a chain by itself. In a placement of this RTL the
three stages of each chain sat within about 20 um of one another beside the
unit, and the first hop spanned 2.6 mm to level 0, 2.8 mm to level 1 and
3.7 mm to the coarse engine (run record "Relay chains of the advance
decision"). The floorplan must therefore place stage ``i`` of a chain of
``S`` at the fraction ``(i + 1) / (S + 1)`` of the way from the frame
controller's area to the unit's macros, and fix it before global placement.
This is not done yet.

Decision delay and windows
^^^^^^^^^^^^^^^^^^^^^^^^^^

A flag that a unit forms from its state after cycle ``m`` is registered, read
by the decision in cycle ``m + 1``, and stops the frame controller in ``m + 2``
and every other unit in ``m + 2 + ADVANCE_STAGES``. So each flag must stay
safe for every push or take of a window of ``ADVANCE_STAGES + 2`` = 5 cycles,
with no credit given for grants, pops or returns. A coarse take reaches the
return buffers ``TAKE_STAGES + 1`` cycles after its advancing cycle, which
widens their window for bands 2 to 4 to 8 cycles. The next line never falls
in a window, because a level's lines are at least 16 cycles apart.

The band write buffers are the per-band packing rings of ``mce_band_tx``. A
ring holds ``ENTRIES`` beats of five samples. With ``c`` samples in the
filling beat, ``closed`` beats waiting for a grant, and ``n`` pushes of ``p``
samples each, the ring then holds ``closed + ceil((c + n p) / 5)`` beats, a
line end included, and this count only grows with ``n``. The ring can take
the window when::

    c + n p <= 5 (ENTRIES - closed),    n = pushes per window

Near a line end fewer pushes come, and the rule still counts a full window.
That never stops the block at full rate, because mid-line the same rule
holds with the same ``c`` and ``closed``, and it spares a position count per
band.

.. list-table::
   :header-rows: 1

   * - buffer
     - push or take pattern
     - per window
     - entries
     - flag is high while
   * - band 0 write ring
     - one pair every cycle of a line (level 0)
     - 5 pairs
     - 4 beats
     - ``c + 2n <= 5 (4 - closed)``
   * - band 1 write ring
     - one sample every cycle of a line (level 1)
     - 5 samples
     - 3 beats
     - ``c + n <= 5 (3 - closed)``
   * - band 2 write ring
     - at most one sample in two cycles (level 2 slots)
     - 3 samples
     - 2 beats
     - ``c + n <= 5 (2 - closed)``
   * - band 3 write ring
     - at most one sample in four cycles
     - 2 samples
     - 2 beats
     - ``c + n <= 5 (2 - closed)``
   * - band 4 write ring
     - at most one sample in eight cycles
     - 1 sample
     - 2 beats
     - ``c + n <= 5 (2 - closed)``
   * - pixel output buffer (``mce_collapse``)
     - one pair every cycle
     - 5 pairs
     - 6 pairs
     - at most 1 pair held
   * - band 0 return buffer
     - one pair every cycle of a row (collapse)
     - 10 samples
     - 12 beats
     - held samples cover the window or the rest of the line
   * - band 1 return buffer
     - one sample every cycle of a row (level 1)
     - 5 samples
     - 6 beats
     - as for band 0
   * - band 2, 3 and 4 return buffers
     - at most one take in 2, 4 or 8 cycles, arriving 3 cycles late
     - 4, 2 and 1 samples
     - 6 beats
     - as for band 0

A rule of one entry more than before would not do. For band 2 it either lets
level 2's push overwrite a waiting beat (a threshold of ``closed <= 1``) or
stops the block for every beat (``closed = 0``), about 545 cycles a line at
``W`` = 1024. The rule above keeps band 2 running while one beat waits and
the filling beat holds at most two samples, which is always the case at full
rate, because a waiting band 2 beat is urgent and is granted within two
cycles. Bands 0 and 1 can stop the block only while two of their beats wait.
The pixel output buffer grows from four to six pairs, because at full rate it
holds one pair and the window brings five. The ring sizes suit three relays
and no more. With a fourth relay the band 0 ring would need a fifth beat, and
without it a bench run with ``ADVANCE_STAGES`` = 4 took 1,040 cycles for a
1,024-sample line.

The return buffers count ``held = 5 count - offset`` samples after this
cycle's writes and takes (``count`` beats, the head at ``offset``), and raise
``rx_ok`` when ``held`` reaches the samples of the window or the rest of the
line, whichever is smaller. The last beat of a line may be padded, but its
padding lies beyond the rest of the line, so it is never counted as needed.
An assertion (``take_held``) checks that every take finds its sample.

The last position of a line in each band follows from the frame width.
``mce_band_rx`` registers it from the width one cycle ahead of the
descriptor relay (``u_width_ahead``, one relay stage fewer), so that in
every cycle it equals what the relay's ``frame_width`` gives, as the
assertion ``last_ahead`` checks. Formed in the same cycle, the subtraction
and the wire from the relay began the worst path into ``rx_ok``, which
missed setup by 0.476 ns at ss in run H4's sign-off.

Take notices
^^^^^^^^^^^^

The decision checks a return buffer only while its level gives notice
(``take_soon``), so a notice must reach the decision before the first take
that the decision lets through. Counted from the advancing cycle that forms
the notice, the first take may come no earlier than ``ADVANCE_STAGES + 2``
cycles later for a unit beside the frame controller and
``ADVANCE_STAGES + TAKE_STAGES + 2`` = 7 cycles later for the coarse engine,
whose notices cross the die. Each notice also holds until the last take has
been made, including one waiting through a stall.

.. list-table::
   :header-rows: 1

   * - level
     - notice raised
     - lead before the first take
     - notice falls
   * - collapse (band 0)
     - at the pass start of each output row, counted per row
     - about 300 cycles
     - after the row's last pair is taken
   * - level 1 (band 1)
     - in the second setup cycle of the R stage
     - 6 cycles, 5 needed
     - after the take of column ``W_1 - 2``
   * - coarse (bands 2 to 4)
     - ``TAKE_LEAD`` = 3 cycles before the R stage fires, from the pass that
       will fire and the same row test as ``r_made``
     - at least 7 cycles
     - after the last request has left

The collapse notice must fall as soon as the row's last pair is taken. If it
were held until the row's output is written, a return buffer waiting for the
next row would stop the block with the end of the row still in the pipeline,
and at the end of a frame that next row never comes.

Coarse takes
^^^^^^^^^^^^

A coarse take leaves ``mce_coarse`` as a one-cycle request in the cycle after
its advancing cycle, crosses to ``mce_band_rx`` through ``TAKE_STAGES``
relays, and releases the sample there on arrival, whether the block is
stalled or not. The coarse engine serves one level in a cycle, so at most one
request arrives at a time, and bands 2 to 4 share one 12-bit return register
and relay, with a valid bit per band. The sample enters its queue in
``mce_coarse`` on arrival. The request for column ``c + 3`` leaves in cycle
``T + 1`` of R column ``c`` and the sample is in its queue in ``T + 7``. Level 2 reads it at P2 in ``T + 8``, so one cycle
is left at level 2 and more at levels 3 and 4. Another relay each way would
need the takes issued four columns ahead. The request, the returned sample and
the queue write all count real cycles and the read counts advancing cycles,
so a stall only adds margin.

Paths that still cross more than 1.5 mm
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Besides the unplaced relays above, these register-to-register paths are
outside the ``advance`` and band-take nets, or inside one unit, and keep one
cycle. The distances are estimates from the planned placement, because the
one placement of this RTL does not yet anchor the coarse engine to its
macros.

.. list-table::
   :header-rows: 1

   * - path
     - estimate
   * - pass descriptor, from the last stage of ``u_descriptor`` to the coarse
       engine and to the collapse (one chain for all units)
     - up to 2.5 mm from its middle
   * - band 2 to 4 samples and flags, ``mce_coarse`` to the write rings in
       ``mce_band_tx``
     - about 4 mm
   * - streams between level 1 and the coarse engine (``G_2`` samples and the
       EXPAND sums of ``G_2`` and ``R_2``)
     - 1 to 3 mm
   * - ``u_level0/advance`` to the enables of the level-0 lanes, which span
       M0 to M3
     - up to 1.8 mm from the middle of the lanes

Reading of the latency requirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a 1024-sample line and full input rate a pass is 528 cycles, and output line
``y`` ends during pass ``y + 252`` plus ``P_end``, which is within 253 line
times. Lines of every width are accepted at two samples per clock. The
253-line latency holds for any input line period of at least 528 cycles.
Shorter lines pushed faster leave within 252 of their own line periods plus
528 cycles, because ``P_end`` does not shrink with the width. No design meets
253 line times for back-to-back 64-sample lines at two samples per clock, since
the kernel supports alone take 252 lines and ``P_end`` is longer than such a
line.

Micro-architecture
------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - contents
   * - ``mce_frame_ctrl``
     - input slice, frame and line sequencing, malformed-frame handling, pass
       descriptors, ``advance``, end-of-frame passes, frame epoch
   * - ``mce_level0``
     - two lanes (even and odd samples): the ``G_0`` ring over M0 to M3,
       vertical and horizontal REDUCE to one ``G_1`` sample per cycle,
       horizontal EXPAND of ``G_1`` for ``L_0``, the energy window, two
       ``mce_band_map`` instances
   * - ``mce_level1``
     - one lane: ``G_1`` and ``R_1`` rows over M4 to M6, REDUCE to ``G_2``,
       ``L_1`` with one ``mce_band_map``, ``R_1``, and the vertical EXPAND
       streams of ``G_1`` and ``R_1`` for level 0
   * - ``mce_coarse``
     - levels 2 to 6 on a cyclic slot schedule over M7 to M9, one
       ``mce_band_map`` with per-level curve selection
   * - ``mce_band5_buffer``
     - ``L'_5`` samples between their production and their use in the same pass
   * - ``mce_band_tx``
     - packing of bands 0 to 4, five samples a beat, arbitration, write buffer
   * - ``mce_band_rx``
     - per-band return buffers, credits, epoch and ``tuser`` checks, unpacking
   * - ``mce_collapse``
     - two lanes: ``R_0`` from ``L'_0`` and the ``R_1`` EXPAND, truncation,
       saturation, output buffer and register slice
   * - ``mce_apb``
     - APB4 slave on ``pclk``, request side of the four-phase bridge
   * - ``mce_regs``
     - acknowledge side of the bridge, control and status registers on
       ``clk``, the configuration bus to the curve banks
   * - ``mce_config_pipe``
     - register stages of the configuration bus and of its return bus
   * - ``mce_curve_bank``
     - curves, noise table and noise shifts of the bands that one band map
       serves, beside that band map
   * - ``mce_band_map``
     - gain curve, noise lookup and coring for one sample a cycle
   * - ``mce_relay``
     - free-running register chain that carries ``advance``, the pass
       descriptor and the coarse take path across the die
   * - ``mce_line_ram``, ``mce_clock_gate``, ``mce_sync``, ``mce_reset_sync``
     - wrappers for the SRAM macro, the ``sky130_fd_sc_hd__sdlclkp`` clock
       gate, the two-flop synchronizer and the reset synchronizer

Coarse slot schedule
~~~~~~~~~~~~~~~~~~~~

A 5-bit slot counter ``s`` steps with ``advance``. Slot ``s`` belongs to level
``2 + ctz(s)`` for ``s != 0`` (level 2 in odd slots, level 3 where
``s = 2 mod 4``, and so on to level 6 where ``s = 16``), and slot 0 is idle.
Level ``k`` so gets one slot in ``2^(k-1)`` cycles, its sample rate. The
counter runs free, so the phase of the slots against the pass start changes
from pass to pass, and every figure below holds for any phase.

Each level has a G, an L and an R stage (level 6 only a G stage). A stage
handles one column of its level in each slot of that level, and all stages of
all levels share one G pipeline, one L pipeline and one R pipeline, because no
two slots fall in one cycle. A pipeline register carries a token with the
level, the column and the column flags, so every stage of the pipeline knows
which level's storage it reads and writes.

.. list-table::
   :header-rows: 1

   * - stage
     - work in pass ``t`` (``u = t + 2``)
     - columns
   * - G, level ``k``
     - makes ``G_k`` row ``u/2^k - 2`` where ``2^k`` divides ``u``; REDUCE to
       ``G_k+1`` on even rows; vertical EXPAND sums of ``G_k`` for ``L_k-1``
       row ``u/2^(k-1) - 6`` where ``2^(k-1)`` divides ``u``; ``G_k`` row
       ``u/2^k - 6`` to the L stage
     - ``-1`` to ``W_k + 5`` (``W_6 + 4`` at level 6)
   * - L, levels 2 to 5
     - ``L_k`` row ``u/2^k - 6`` from that row and the EXPAND sums of
       ``G_k+1``, band map, band push
     - ``-2`` to ``W_k + 6``
   * - R, levels 2 to 5
     - ``R_k`` row ``u/2^k - 2^(8-k) + 2`` from the returned band and the
       EXPAND sums of ``R_k+1``; vertical EXPAND sums of ``R_k`` for
       ``R_k-1`` row ``u/2^(k-1) - 2^(9-k) + 2``
     - ``-3`` to ``W_k + 3``

Rows past a level's last line are extended rows: they are never written, and
their taps fold onto stored rows. A stage starts its first column in the first
slot of its level at or after its offset:

.. list-table::
   :header-rows: 1

   * - level
     - G offset
     - L offset
     - R offset
   * - 2
     - 14
     - 32
     - 276
   * - 3
     - 21
     - 49
     - 257
   * - 4
     - 31
     - 87
     - 223
   * - 5
     - 51
     - 131
     - 163
   * - 6
     - 75
     -
     -

The offsets are advancing cycles from cycle 0 of the pass. A stage fires four
cycles ahead of its offset from a shift register of pass starts (bit ``i`` is
set in cycle ``i`` of every pass, 272 bits for the R stage of level 2), works
out the rows of its pass in the next two cycles, and is armed from the cycle
before its offset. Each stage counts its own passes from the first pass of the
frame, so no pass index travels with the history. This relies on a frame
starting only when the previous one has drained, which ``mce_frame_ctrl``
guarantees by closing a frame ``W/2 + 430`` cycles after its last pass start,
and which an assertion checks. A stage must end its run before it sets up
its next pass. A stage of level ``k`` has work in at most every
``2^(k-1)``-th pass and runs at most ``W_k + 9`` of its slots, which is fewer
cycles than ``2^(k-1)`` of the shortest passes (``W/2 + 16`` cycles each) at
every width.

The stages hand samples to each other through small queues, sized for the
worst slot phase:

.. list-table::
   :header-rows: 1

   * - queue
     - entries
   * - new row of level ``k`` (``G_2`` from level 1, ``G_k`` from the REDUCE
       of level ``k - 1``)
     - 2
   * - ``G_k`` row for the L stage
     - 11, 9, 9, 7 for levels 2 to 5
   * - EXPAND sums of ``G_k+1`` for the L stage
     - 2
   * - EXPAND sums of ``R_k+1`` for the R stage (of ``G_6`` at level 5)
     - 2, 2, 2, 4 for levels 2 to 5
   * - returned ``L'_k``, levels 2 to 4
     - 4
   * - ``L'_5`` in ``mce_band5_buffer``
     - 2

The streams between level 1 and the coarse engine and the band streams of
levels 2 to 5 have these timings, where ``T`` is the cycle of the token of the
column named:

.. list-table::
   :header-rows: 1

   * - stream
     - cycle
   * - ``G_2`` sample ``n`` from level 1 (``g2_valid``)
     - ``16 + 2n``
   * - vertical EXPAND sum of ``G_2``, column ``n``, to level 1
     - ``T + 5``, which is ``21 + 2n`` or ``22 + 2n``; level 1 takes it in
       ``25 + 2n``
   * - vertical EXPAND sum of ``R_2``, column ``n``, to level 1
     - ``T + 7``, which is ``289 + 2n`` or ``290 + 2n``; level 1 takes it in
       ``293 + 2n``
   * - ``L'_k`` sample ``c - 2`` to ``mce_band_tx`` (levels 2 to 4)
     - ``T + 11`` of L column ``c``
   * - take of returned ``L'_k`` sample ``c + 3`` (levels 2 to 4)
     - request in ``T + 1`` of R column ``c``, sample in its queue in
       ``T + 7``
   * - ``L'_5`` into and out of ``mce_band5_buffer``
     - written in ``T + 10`` of L column ``c``, read in ``T + 2`` of R column
       ``c - 2``

The clocks of the coarse engine are gated per level and per shared pipeline.
Each stage of each level keeps a count of the passes that have work in it,
raised in cycle 2 of the pass and lowered in the slot of the stage's last
column. A level's clock runs while any of its counts is nonzero, and the
G, L and R pipeline clocks while any level's count of that stage is. A count
is needed, not a flag, because at ``W`` = 64 a pass starts every 48 cycles
while the R stages run up to 300 cycles behind their pass start, so several
passes are open at once. Assertions check that no count wraps, that a stage
never fires while it runs, and that every token that moves storage finds its
clocks open.

Band mapping unit
~~~~~~~~~~~~~~~~~

``mce_band_map`` maps one band sample in every advancing cycle through a
pipeline of ``BAND_MAP_LATENCY = 4`` advancing cycles. Its caller forms the
energy window (five samples, reflected at the line ends) and squares it. The
caller passes the centre sample and its local mean in one advancing cycle,
and the five squares of its window in the next, from registers loaded by the
same edge that loads stage 1. Level 0 has two instances and level 1 one, each
with ``BANDS = 1``, and the coarse engine has one with ``BANDS = 4`` (bands 2
to 5). Inputs and outputs:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - meaning
   * - ``advance``
     - 1
     - pipeline enable
   * - ``in_valid``
     - 1
     - a sample enters in this advancing cycle
   * - ``band_select``
     - ``max(1, clog2(BANDS))``
     - which of the ``BANDS`` curves and noise shifts applies
   * - ``sample``
     - 15
     - ``L``, two's complement
   * - ``mean``
     - 14
     - ``E``
   * - ``squares``
     - 5 x 24
     - ``s(x-2) .. s(x+2)``, element 0 at ``x-2``, one advancing cycle after
       ``sample``
   * - ``curve_point``, ``curve_value``, ``curve_slope``
     - ``BANDS x SEGMENTS`` x 14, 11, 12
     - curves of the bands this instance serves, segment ``i`` of band ``b``
       in element ``b * SEGMENTS + i``
   * - ``noise_table``, ``noise_shift``
     - 32 x 16, ``BANDS`` x 3
     - noise levels and per-band shifts
   * - ``out_valid``, ``mapped``
     - 1, 12
     - ``L'`` after ``BAND_MAP_LATENCY`` advancing cycles

A sample that enters in an advancing cycle with ``in_valid`` high appears on
``mapped`` with ``out_valid`` high after the fourth advancing edge. While
``advance`` is low every stage holds, so ``out_valid`` and ``mapped`` keep
their values. Only the valid flags are reset. The stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - configuration read
   * - 1
     - ``|L|``, compares with breakpoints 1 to ``SEGMENTS - 1`` of the selected
       band and their count ``i``
     - ``curve_point``
   * - 2
     - ``d`` from breakpoint ``i``, the energy sum ``q`` of ``squares``, the
       noise level ``Nz``
     - ``curve_point``, ``curve_value``, ``curve_slope``, ``noise_table``,
       ``noise_shift``
   * - 3
     - ``Y + ((K d) >> 8)`` and the coring gain ``c``
     -
   * - 4
     - clip to 2047, ``(M c) >> 2``, sign
     -

The configuration comes straight from the curve bank beside the band map,
so a curve write that lands while a sample is between stages 1 and 2 can give
that sample the old breakpoint count and the new segment values. Software
changes curves between frames.

Squares of the energy window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every band sample is squared once, where it enters its window, and its square
travels beside it. The squarer ``mce_band_square`` forms
``min(|L|, 4095)^2`` in 24 bits and registers it. A negative sample is squared
from its ones' complement ``v`` as ``v^2 + 2v + 1``, so no incrementer sits in
front of the partial products, and magnitudes of 4095 and more give
16,769,025. Each squarer's register is the head of a chain of square
registers that moves one advancing cycle behind the band samples. When the
band map's stage 2 works on a sample, the chain holds exactly the squares
that the band map formed from its window in stage 1 before this change, so
the schedule in cycles is unchanged.

.. list-table::
   :header-rows: 1

   * - unit
     - squarers
     - squared from
     - square registers
   * - ``mce_level0``
     - two (``u_square_even``, ``u_square_odd``)
     - the pair in ``band_0``
     - ``square_0`` to ``square_2``, three pairs read by both lanes
   * - ``mce_level1``
     - one
     - ``l_energy[0]``
     - ``l_square_newest`` and four older squares, then ``map_squares``
   * - ``mce_coarse``
     - one, shared by levels 2 to 5
     - ``l_newest``, the sample that entered in P3
     - four older squares per level, then ``map_squares``

The level-0 lanes take samples ``2b-2`` to ``2b+2`` and ``2b-1`` to
``2b+3``, so the three pairs in ``square_0`` to ``square_2`` hold both
windows, and six squares serve ten window elements. While pair 0 is in stage
1 its left mirrors ``L(1)`` and ``L(2)`` come from ``square_1`` and
``square_0`` in place of ``square_2``. The right mirrors need nothing of
their own, because the pair after the last one holds ``L(W-2)`` and
``L(W-3)`` and is squared like any other pair.

Level 1 keeps three band samples for the centre and five squares. The
squares are picked by the window positions of column ``c`` into
``map_squares`` in P5, with the same reflection that picked the samples.

The coarse engine serves one level in each slot, and a level's window spans
five of its own slots, up to 64 cycles apart, so one chain cannot hold the
squares of every level. Each level keeps its four older squares in its own
storage under its level clock, beside its band samples. In P3 the sample
that enters ``energy[0]`` of the token's level (the new band sample, or its
mirrored copy at ``W_k`` and ``W_k + 1``) is also loaded into ``l_newest``,
a single register beside the squarer. The square of that sample is formed in
P4 from ``l_newest`` into the squarer's register, which every level shares.
In P5, ``map_squares`` takes that register and the four stored
squares of the token's level, with the same out-of-order left taps for the
first two centres of a row that the samples had. In the same edge the
register moves into the level's storage. The next token of a level is at
least two cycles behind, so the storage of a level never moves between P4
and P5 of one token. The mirrored samples at ``W_k`` and ``W_k + 1`` are
squared from the mirrored copies in the band sample store.

We first synthesized the unit alone with the flow's Yosys settings of that
time (Kogge-Stone carry map, ABC area script with a 12.5 ns target), with the
five squarers inside it, and timed it at ss_100C_1v60 after fanout repair,
with 0.6 ns input delay, 0.375 ns uncertainty and no wires. Every stage
arrived by 7.7 ns, so the worst slack was 3.9 ns at ``SEGMENTS = 32`` with
four bands, on the path from ``sample`` through ``|L|``, the compares and the
count, with the multiplier and the squares within 0.2 ns of it. A squarer now
runs from a band sample register to its own register, as it did inside the
unit.

The coarse engine first took its squarer's input from ``energy[0]`` of the
P4 token's level, through a four-way mux selected by ``l_p4.level``. At the
first placement of the merged RTL (run G2, density 0.50, placement
parasitics, ss, ideal clocks) this was the worst setup path, at -3.96 ns. The
decoded select was buffered across the coarse area and reached the mux at
6.26 ns, and the 12 x 12 squarer took another 7 ns behind it. The select now
acts one stage earlier, on the way into ``l_newest``, and nothing lies
between that register and the squarer. For every valid token of a running
pass, ``l_newest`` holds in P4 exactly the value of ``energy[0]`` of the
token's level, so the result is bit-exact and the square is in its register
at the end of P4 as before. ``l_newest`` loads only for valid tokens, so the
squares formed for invalid tokens can differ from those of the old select.
They never move into a level's storage, and the band map drops them with
their token.

The table gives the setup slack at ss_100C_1v60 with ideal clocks and the
SDC's 0.375 ns uncertainty. The synthesis rows time the flow's netlist with no wires in
OpenSTA. The placement rows time the run G2 database with the flow's scaled
layer values, and the figure after the change is an estimate, because the new
RTL has not been placed.

.. list-table::
   :header-rows: 1

   * - path
     - netlist
     - before
     - after
   * - into ``u_square`` (``l_p4`` or ``l_newest`` to ``square``)
     - synthesis
     - 3.07 ns
     - 5.60 ns
   * - into ``u_square``
     - placement
     - -3.82 ns
     - about 2.9 ns
   * - ``band_read`` to the P3 registers
     - synthesis
     - 5.39 ns (``energy[0]``)
     - 5.22 ns (``l_newest``)
   * - ``band_read`` to ``energy[0]``
     - placement
     - 0.31 ns
     - not placed

The before netlist for synthesis is the one of run G2 and the after netlist
comes from ``make synth`` on this RTL. Neither has had fanout repair, so
paths through large unbuffered nets (``advance``, the token flags) read far
worse there than they will after placement, and the table leaves them out.
Timed by the same script, run G2 gives -3.82 ns where its own report gives
-3.96 ns. The placed estimate takes the 7.3 ns that the squarer needed in
run G2 from its input to ``square`` and adds a clock-to-output delay of about
0.9 ns. That arrival of 8.2 ns stands against 11.09 ns required at the
sedfxtp register, before any wire from ``l_newest`` to the squarer.

The P3 path into ``l_newest`` has the logic depth of the path into
``energy[0]`` (level mux of ``gy_view``, subtraction, mirror mux), because
the level select acts only on the mirrored copies. That path had 0.31 ns at
placement in run G2, of which 1.3 ns went to wire buffers toward the four
levels' registers. ``l_newest`` is a single register, but
where it is placed between the subtractor and the squarer decides its slack,
so it must be checked at the next placement.

The change removes 62 cells from ``u_coarse`` in the flow's synthesis
(32,973 in run G2, 32,911 now), and ``u_square`` stays at 1,022. Units whose
RTL did not change moved by up to 112 cells between the two syntheses, which
ran ABC on different core counts, so we claim no saving from the change.
The size check gives 108,764 cells on the new synthesis.

Cells from the flow's synthesis (``make synth`` at ``SEGMENTS`` = 8, buffers
included, as Yosys reports each instance), of the RTL before and after the
squares moved out of the band maps:

.. list-table::
   :header-rows: 1

   * - instance
     - before
     - after
   * - ``u_level0/u_map_even``, ``u_map_odd``
     - 8,347, 8,259
     - 4,601, 4,601
   * - ``u_level1/u_band_map``
     - 8,259
     - 4,601
   * - ``u_coarse/u_band_map``
     - 10,710
     - 7,219
   * - four ``mce_band_square``
     -
     - 4 x 1,009
   * - ``u_level0``, ``u_level1``, ``u_coarse`` without their submodules
     - 5,427, 17,411, 32,296
     - 5,549, 17,538, 32,966

The band maps and squarers come to 25,058 cells against 35,575 before. The
four-instance figures of the earlier standalone synthesis (38,643, 46,212 and
58,197 cells at ``SEGMENTS`` of 8, 16 and 32) include the squarers and were
not repeated.

Sign-off's size check counts the synthesized cells without buffers and ties
and allows 111,000. Both syntheses ran on 2026-12-26 with ``make synth
NUM_CORES=3``, and the check read each netlist:

.. list-table::
   :header-rows: 1

   * - RTL
     - cells counted
     - all cells
     - registers
   * - before (``e80d542``)
     - 110,240
     - 115,034
     - 17,576
   * - after
     - 100,850
     - 105,494
     - 17,772

The margin to the check grows from 0.7% to 9.1% of its limit. The square
chains add 196 registers, and the squarers that remain cost about 1,000
cells each in this mapping.

Curve banks and configuration bus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every ``mce_band_map`` instance has its own ``mce_curve_bank`` beside it, in
the same unit. A bank holds the breakpoints, values and slopes of the bands
that its band map serves, its own copy of the noise table, and the noise
shifts of those bands, and drives the band map's configuration ports
directly. The two level-0 lanes both map band 0, and each lane has its own
bank.

.. list-table::
   :header-rows: 1

   * - bank
     - unit
     - bands
     - answers reads of
   * - ``u_level0/u_bank_even``
     - ``mce_level0``
     - 0
     - band 0 curve, band 0 shift
   * - ``u_level0/u_bank_odd``
     - ``mce_level0``
     - 0
     - nothing
   * - ``u_level1/u_bank``
     - ``mce_level1``
     - 1
     - band 1 curve, band 1 shift
   * - ``u_coarse/u_bank``
     - ``mce_coarse``
     - 2 to 5
     - bands 2 to 5 curves and shifts, ``NOISE_TABLE``

``mce_regs`` keeps the register map, ``ID``, ``LINE_LENGTH``, ``STATUS``
and the bridge handshake. An access to ``NOISE_SHIFT``, ``NOISE_TABLE`` or
a curve page (0x400 to 0x9FC) goes out on the configuration bus. Every
bank decodes the word address itself and ignores what is not its own. A read
is answered by one bank at most, and the others return zero, so the return
buses are merged by an OR in ``mce_regs``. ``NOISE_SHIFT`` is read as the OR
of the fields of three banks. Reserved curve words (``i >= SEGMENTS``) are
sent like the others, so their access time is that of the curve words, and
no bank answers them.

.. list-table::
   :header-rows: 1

   * - bus signal
     - width
     - meaning
   * - ``config_rst_n``
     - 1
     - configuration reset, carried with the bus
   * - ``config_valid``
     - 1
     - write in this cycle
   * - ``config_read``
     - 1
     - read request in this cycle
   * - ``config_address``
     - 10
     - word address (``paddr[11:2]``)
   * - ``config_data``
     - 27
     - write data, bits [26:0]
   * - ``config_strobe``
     - 4
     - byte strobes
   * - ``config_answer`` (return)
     - 27
     - read data, bits [26:0], zero when no read is answered

Each of the three units has its own bus, with ``CONFIG_STAGES = 4``
registers between the access register of ``mce_regs`` and the bank, and four
more on the return bus after the bank's answer register. The stages have no
reset and no enable. ``config_rst_n`` is the configuration reset carried as
data beside the write, so a bank enters and leaves reset four edges after
``mce_regs`` and a write always reaches a bank after the reset that came
before it.

The stage count comes from the floorplan. The access register sits
somewhere in the west region, whose APB pins are at mid-height on the west
edge. The coarse band map lies among M7 to M9, whose east column ends at x =
6,606 um, so its bank can be 6.6 mm along the strip from the west edge of the
core, and about 0.7 mm across it from a register in the top or bottom of the
west region, about 7.3 mm in all. With at most 1.5 mm between registers this
asks for five spans, so four registers stand between the access register and
the bank, and the bank's own flops end the fifth span. The level-0 band maps
lie between M0 and M3, up to x = 5,863 um (6.6 mm in all), and need the same
four. Level 1 lies between M4 and M6, up to x = 5,120 um (5.8 mm), where three
would do. It gets four, so every bank takes a write at the same edge. The
return bus starts at the bank's answer register and ends at the response
register of ``mce_regs``, again five spans. The placer spreads each chain
between its ends, since nothing anchors the stages.

With ``C`` the ``clk`` edge at which ``mce_regs`` captures the access (the
third after the edge ``T1`` of the interface specification):

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``C``
     - access register loaded; bus signals formed from it
   * - ``C + 1`` to ``C + 4``
     - bus stages 1 to 4
   * - ``C + 5``
     - write into every bank (gated clock, enable decoded from stage 4);
       answer register of the addressed bank loaded; ``ack`` for a write
   * - ``C + 6`` to ``C + 9``
     - return stages 1 to 4
   * - ``C + 10``
     - read data into ``rsp_rdata``; ``ack`` for a read

Any other register is answered at ``C + 1`` as before. ``mce_regs`` takes no
new access until the one in flight is answered, so one access at most is on
the bus.

Each bank clocks its registers through ``mce_clock_gate``, one gate for each
band and one for the noise table and the shifts, opened by a write to that
group and held open while ``config_rst_n`` is low, because the registers
reset synchronously. The reset values are those of the interface
specification (the unity curve, a zero noise table and zero shifts).

We measured the change with ``make synth`` at ``SEGMENTS`` = 8 and the
sign-off ``size`` check on its netlist (2026-12-26). Cells are counted as the
size check counts them, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - part
     - flops
     - cells
   * - ``u_coarse/u_bank`` (bands 2 to 5)
     - 1,735
     - 6,254
   * - ``u_level0/u_bank_even``
     - 836
     - 2,560
   * - ``u_level0/u_bank_odd``
     - 811
     - 1,946
   * - ``u_level1/u_bank``
     - 836
     - 2,551
   * - bus and return stages (six chains)
     - 852
     - 852
   * - ``mce_regs``
     - 114
     - 382
   * - ``mce_regs`` before the change
     - 2,422
     - 7,467
   * - whole block
     - 20,338 (17,576 before)
     - 116,646 (110,240 before)

The block grows by 6,406 cells, most of them in the three extra copies of
the noise table and the second copy of the band 0 curve, and the size check
(at most 111,000 cells) now fails on this change alone. The clock gates go
from 33 to 37.

Line memories
~~~~~~~~~~~~~

All ten macros are the kit's 512 x 32 dual-port SRAM behind ``mce_line_ram``.
Port 0 writes, port 1 reads, and samples sit two to a word in 16-bit slots
(bits [15:0] the even column). A row overwrites the slot of the row it retires
a few words behind the read of the same address, so a read and a write never
meet on one address in a cycle. The wrapper makes the macro a two-stage
pipeline that freezes with ``advance``: a read issued in an advancing cycle
returns its word two advancing cycles later, and the read address and
captured data hold while ``advance`` is low. The captured word comes straight
from ``dout1`` into flops, because the macro's read data arrives after the
falling edge and leaves half a period.

.. list-table::
   :header-rows: 1

   * - macros
     - contents
   * - M0 to M3
     - one ``G_0`` row each, a ring of four
   * - M4 to M6
     - four ``G_1`` rows and two ``R_1`` rows, two half-macro slots per macro
   * - M7 to M9
     - ``G_2`` to ``G_5`` (four rows each), ``G_6`` (two rows) and ``R_2`` to
       ``R_5`` (two rows each)

The cycle-level port schedule of each macro is given with the RTL in the
schedule table below.

Schedule table
~~~~~~~~~~~~~~

Cycles below are advancing cycles of pass ``t``, counted from its first cycle
(cycle 0, in which the units see ``pass_start``). The figures were measured
in RTL simulation at ``W`` = 64, 66 and 1024 with every stream at full rate,
and they do not depend on the width. Samples of level 0 move as pairs
(columns ``2b`` and ``2b + 1``), those of level 1 one a cycle.

.. list-table::
   :header-rows: 1

   * - stream
     - from, to
     - row served in pass ``t``
     - first item in cycle
     - constant
   * - input pair ``b``
     - ``mce_frame_ctrl``, ``mce_level0``
     - ``G_0`` row ``t``
     - ``b``
     -
   * - ``G_1`` sample ``n``
     - ``mce_level0``, ``mce_level1``
     - ``G_1`` row ``(t - 2) / 2`` for even ``t``
     - ``8 + n``
     - ``OFFSET_G1``
   * - vertical ``EXPAND`` sum of ``G_1``, column ``n``
     - ``mce_level1``, ``mce_level0``
     - ``L_0`` row ``t - 4``
     - ``14 + n``
     - ``OFFSET_EXPAND_G1``
   * - ``L'_0`` pair ``b``
     - ``mce_level0``, ``mce_band_tx``
     - ``L_0`` row ``t - 4``
     - ``25 + b``
     -
   * - vertical ``EXPAND`` sum of ``R_1``, column ``n``
     - ``mce_level1``, ``mce_collapse``
     - output row ``t - 252``
     - ``302 + n``
     - ``OFFSET_EXPAND_R1``
   * - returned ``L'_0`` pair ``b``
     - ``mce_band_rx``, ``mce_collapse``
     - output row ``t - 252``
     - ``305 + b``
     -
   * - output pair ``b``
     - ``mce_collapse`` output buffer
     - output row ``t - 252``
     - ``307 + b``
     -

A stream runs for ``W/2`` cycles and may end in a later pass. At full rate,
from a source that leaves 16 cycles between lines, the input beat of pair
``b`` is taken at the port 5 to 7 cycles before cycle ``b`` (the frame
controller runs ``ADVANCE_STAGES`` cycles ahead of the units). A line
offered at once has its first four beats taken 17 cycles earlier, and the
rest after ``s_pix_tready`` has been low until its pass starts. The output
beat of pair ``b`` leaves the port in cycle ``309 + b`` to ``311 + b``. The right-edge delay ``P_end`` is therefore 314 to 318 cycles,
inside the budget of 400. The bench's latency figures grew by exactly three
cycles at every width when the decision moved ahead. After the last
end-of-frame pass ``mce_frame_ctrl`` waits until cycle ``W/2 + 430`` of that
pass by its own count, ``W/2 + 427`` for the units, before it closes the frame
and takes the next start of frame.

The ``G_0`` ring (M0 to M3) holds row ``r`` in macro ``r mod 4``, with pair
``b`` in word ``b``:

.. list-table::
   :header-rows: 1

   * - port
     - pass ``t``
     - cycle ``c``
     - access
   * - read (port 1)
     - every pass
     - 0
     - word 0 of all four macros, issued before the kind of pass is decoded
   * - read (port 1)
     - ``t`` even, ``2 <= t <= H + (H mod 2)`` (a ``G_1`` row is made)
     - 1 to ``W/2 - 1``
     - word ``c`` of all four macros
   * - read (port 1)
     - otherwise ``4 <= t < H + 4`` (an ``L_0`` row only)
     - 1 to ``W/2 - 1``
     - word ``c`` of macro ``t mod 4`` (row ``t - 4``)
   * - write (port 0)
     - ``t < H``
     - 2 to ``W/2 + 1``
     - word ``c - 2`` of input row ``t`` into macro ``t mod 4``

The word read in cycle ``c`` is in the capture flops in cycle ``c + 2``. Where
macro ``t mod 4`` is read in the same pass, the read is at word ``c`` and the
write at word ``c - 2``, so row ``t`` overwrites row ``t - 4`` two words behind
the read of the same word. Rows past the last line are never written, and
their taps are mirrored onto rows that the ring already holds.

Level 1 keeps ``G_1`` row ``j`` in slot ``j mod 4`` and ``R_1`` row ``y`` in
slot ``y mod 2``. A slot is half a macro (256 words, two samples a word), and
column ``c`` sits in word ``c >> 1`` of its slot:

.. list-table::
   :header-rows: 1

   * - macro
     - words 0 to 255
     - words 256 to 511
   * - M4 (``u_level1/u_ram_0``)
     - ``G_1`` slot 0
     - ``G_1`` slot 2
   * - M5 (``u_level1/u_ram_1``)
     - ``G_1`` slot 1
     - ``G_1`` slot 3
   * - M6 (``u_level1/u_ram_2``)
     - ``R_1`` slot 0
     - ``R_1`` slot 1

The G stage of level 1 runs column ``c`` of its pass from ``-1`` to
``W_1 + 7`` in cycle ``7 + c``, and the R stage from ``-5`` to ``W_1 + 7`` in
cycle ``295 + c``. The ports are used as follows, with ``w`` the word of the
column pair:

.. list-table::
   :header-rows: 1

   * - port
     - pass ``t``
     - cycle
     - access
   * - M4, M5 read
     - G stage runs (``4 <= t < H + 4``, or a ``G_1`` row is made)
     - ``7 + c`` for ``-1 <= c``, ``w < ceil(W_1 / 2)``
     - both macros at the same address: odd ``c`` word ``(c + 1) / 2`` of
       slots 0 and 1, even ``c`` word ``c / 2`` of slots 2 and 3
   * - M4 or M5 write
     - ``t`` even, ``G_1`` row ``j = t/2 - 1 < H_1`` made
     - ``10 + c`` for odd ``c < W_1`` and for ``c = W_1 - 1``
     - word ``c >> 1`` of slot ``j mod 4``, in M4 for even ``j``
   * - M6 read
     - output row ``t - 252`` exists (``252 <= t < H + 252``)
     - ``297 + c`` for ``-1 <= c``, ``w < ceil(W_1 / 2)``
     - odd ``c`` word ``(c + 1) / 2`` of slot 0, even ``c`` word ``c / 2``
       of slot 1
   * - M6 write
     - ``t`` even, ``R_1`` row ``y = t/2 - 125 < H_1`` made
     - ``299 + c`` for odd ``c < W_1`` and for ``c = W_1 - 1``
     - word ``c >> 1`` of slot ``y mod 2``

Word ``w`` of a slot is read in cycle ``6 + 2w`` or ``7 + 2w`` and rewritten
in ``11 + 2w`` (``296 + 2w`` or ``297 + 2w`` and ``300 + 2w`` for ``R_1``), so
the new row replaces the retired one a few cycles behind the read of the same
word, and the write address never equals the read address of the same cycle.
Each port makes at most one access a cycle.

The coarse engine keeps every level in its own region of M7 to M9. Level
``k`` has four ``G_k`` slots (two for ``G_6``) spread over M7 and M8 and two
``R_k`` slots in M9, with column ``c`` in word ``c >> 1`` of its slot:

.. list-table::
   :header-rows: 1

   * - level
     - words per slot
     - M7 (``u_coarse/u_ram_0``)
     - M8 (``u_coarse/u_ram_1``)
     - M9 (``u_coarse/u_ram_2``)
   * - 2
     - 128
     - slot 0 at 0, slot 2 at 128
     - slot 1 at 0, slot 3 at 128
     - ``R`` slot 0 at 0, slot 1 at 128
   * - 3
     - 64
     - slot 0 at 256, slot 2 at 320
     - slot 1 at 256, slot 3 at 320
     - ``R`` slot 0 at 256, slot 1 at 320
   * - 4
     - 32
     - slot 0 at 384, slot 2 at 416
     - slot 1 at 384, slot 3 at 416
     - ``R`` slot 0 at 384, slot 1 at 416
   * - 5
     - 16
     - slot 0 at 448, slot 2 at 464
     - slot 1 at 448, slot 3 at 464
     - ``R`` slot 0 at 448, slot 1 at 464
   * - 6
     - 8
     - slot 0 at 480
     - slot 1 at 480
     -

At ``W`` = 1024 this fills 488 words of M7 and M8 and 480 of M9. ``G_k`` row
``j`` is in slot ``j mod 4`` (``j mod 2`` at level 6), and ``R_k`` row ``y``
in slot ``y mod 2``. With ``T`` the cycle of the token of column ``c``:

.. list-table::
   :header-rows: 1

   * - port
     - cycle
     - access
   * - M7, M8 read
     - ``T``, for every G token with ``c >= -1`` and ``w < ceil(W_k / 2)``
     - both macros at the same address: odd ``c`` word ``(c + 1) / 2`` of
       slots 0 and 1, even ``c`` word ``c / 2`` of slots 2 and 3 (none at
       level 6)
   * - M7 or M8 write
     - ``T + 3``, odd ``c < W_k`` and ``c = W_k - 1``, where the pass makes a
       row of ``G_k``
     - word ``c >> 1`` of the row's slot, in M7 for even slots
   * - M9 read
     - ``T + 2``, for every R token with ``c >= -1`` and ``w < ceil(W_k / 2)``
       where the pass serves a row of ``R_k-1``
     - odd ``c`` word ``(c + 1) / 2`` of slot 0, even ``c`` word ``c / 2`` of
       slot 1
   * - M9 write
     - ``T + 4``, odd ``c < W_k`` and ``c = W_k - 1``, where the pass makes a
       row of ``R_k``
     - word ``c >> 1`` of the row's slot

One token enters each pipeline a cycle, so each port makes at most one access
a cycle. The read data of a G token is captured in ``T + 2`` and that of an R
token in ``T + 4``. A G write falls between the slots of its level, so it never
meets a read of the same region. An R write of level 2 meets the read of the
token one column later, which is always a word ahead of the write, and R
writes of the other levels fall between their reads. Within a level a write
trails the read of the same word by at least ``2^(k-1) + 2`` cycles.

Clocks, resets and test
-----------------------

``clk`` (80 MHz) runs the datapath, the configuration registers and the core
side of the APB bridge. ``pclk`` (40 MHz, asynchronous) runs only the APB
slave. The crossings are the bridge's request and acknowledge levels, each
through a two-flop synchronizer, with the address, write data and read data
held stable beside them, and the two resets.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum length
   * - ``rst_n``
     - datapath, stream interfaces, band rings, epoch. Asserts at once, releases through a two-flop synchronizer on ``clk``
     - 4 ``clk`` cycles
   * - ``presetn``
     - APB slave (at once), and through a two-flop synchronizer of both edges on ``clk`` the bridge's core side and the control registers, which reset synchronously, and four ``clk`` edges later the curve banks
     - 50 ns, and 2 cycles of each clock

A core reset alone keeps the configuration and ``STATUS`` and lets APB
accesses complete. ``STATUS`` takes ``BUSY``, the flag events and the frame
close from flops on the core reset, which can clear inside the setup window
of a ``clk`` edge, so each passes one flop without a reset first: only that
flop can go metastable, and it settles to the old or the new value, so the
frame count and each flag hold or take exactly the one event that the reset
meets. No flop on the configuration or APB reset takes a flop on the core
reset through logic (``make reset-crossings``). An
APB reset alone restores the register defaults (curves and noise table
mid-frame too) but never changes the geometry of a running frame, because the
line length is sampled at each start of frame. Because ``presetn`` reaches the
configuration flops only through the synchronizer, they change only at a
``clk`` edge, so a frame start sees either the old or the reset value of every
register. While ``rst_n`` is asserted ``s_pix_tready``, ``m_pix_tvalid``,
``m_band_tvalid`` and ``s_band_tready`` are low. After it the block drops
input beats until a start of frame, and drops returned band beats until it
sees ``s_band_tuser`` for that band.

Every flop is a scan flop, in seven chains on ``clk`` and one on ``pclk``. In
``shift`` mode both clock ports run at 25 MHz, ``test_mode`` selects the reset
ports directly in place of the synchronizers, and ``scan_en`` opens every
clock gate.

Clock gates: the configuration registers by write enable, each stage of each
level by a count of passes that still have work in that stage (so a gate
closes only once the last open pass has made its last write), and the band 5
buffer by its write enable.

Floorplan
---------

The block is one flat level with its long edges north and south, between two
neighbours. Signals route on met1 to met4, and met5 carries the chip's
straps.

Outline
~~~~~~~

We size the outline for 45% utilization, counted as standard cells (taps,
scan flops, repair and tree buffers included) plus macros, over the core.
The figures come from the first synthesis at ``SEGMENTS`` = 8 and are fixed
again at RTL freeze.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - ten SRAM macros, 683.1 x 416.54 um each
     - 2,845,385
   * - synthesized standard cells (75,137 cells)
     - 936,019
   * - scan flops in place of 16,513 flops (6.26 um2 each)
     - 103,300
   * - allowance for repair and tree buffers, 10% of the cells
     - 104,000
   * - taps (82,426 of 1.25 um2 at this outline)
     - 103,100
   * - total
     - 4,091,804

This asks for a core of at least 9.09 mm2. At 4.5:1 the die is
6463.00 x 1436.16 um (14,050 sites of 0.46 um by 528 rows of 2.72 um), with
the core 11.04 um inside the east and west edges and 10.88 um inside the
north and south edges (9.11 mm2). The outline of the plan (5777.14 x
1283.84 um) would have held about 57% before any repair.

Until RTL freeze the floorplan check allows the placed design two points
above 45% (at most 47%), the accuracy of the estimate above. The first
placed design reached 46.0% before its clock tree.

The clock-tree database of the 00:08 UTC run of 2026-12-24 (settings of
``c4cd7be``, after hold repair) measures 1,482,207 um2 of cells and taps
and 2,845,385 um2 of macros, 47.5% of the present core. At 45% and 4.5:1
that area asks for a die of 6646.54 x 1476.96 um (9,816,674 um2), with a
core of 14,401 sites by 535 rows (9,639,914 um2, 44.9%). This is the
outline of RTL freeze.

RTL freeze is declared at commit ``6dd91b8``: its RTL, in which each
line-memory wrapper registers its own ``advance``, is the last change
before sign-off, and later RTL changes are ECOs. The flow takes the outline
above from commit ``4f47ef9``: die 6646.54 x 1476.96 um, 9,816,674 um2,
core 6624.46 x 1455.20 um. The locked limits hold the die area to it as a
goal on ``die_area_um2``. Taps grow with the core, and routing adds diodes and
repair buffers, so the utilization is measured again on the routed
database. The floorplan check keeps its limit of 47%, two points over the
target, for them.

Macros
~~~~~~

The ten macros stand in two rows of five at the east end, found by their
instance names. Port 1 (read) of every macro faces the strip between the
rows, so the north row is mirrored about x (MX) and the south row is not
rotated (R0). A quarter turn would leave the met4 supply bars parallel to the
met5 straps, so no macro is rotated.

.. list-table::
   :header-rows: 1

   * - row
     - west to east
     - orientation
     - y of lower edge (um)
   * - north
     - M0 to M3 (``u_level0/u_ram_0..3/u_sram``), M7 (``u_coarse/u_ram_0/u_sram``)
     - MX
     - 1019.46
   * - south
     - M4 to M6 (``u_level1/u_ram_0..2/u_sram``), M8, M9 (``u_coarse/u_ram_1..2/u_sram``)
     - R0
     - 39.46

- Columns are 743.36 um apart on the 0.92 um met4 grid, which leaves
  channels of 60.26 um. The east column ends 40.0 um from the east die edge.
- The north row's top edge lies 0.8 um above a line of the 6.9 um
  global-routing tiles, nearest to 40 um from the die edge. The south row's
  top edge, its read-port edge, lies 0.6 um above such a line, so that the
  macros' met1 and met2 obstruction, which ends 0.62 um below that edge,
  stays out of the tile row of the ``dout1`` pins: at 0.8 um, global routing
  of the read-word nets alone overflowed met2 along that row (run G5's tree
  database, ``runs/closure-runs.rst``). The gaps to the die edges are
  39.46 um (south) and 40.96 um (north), and the strip between the rows is
  563.46 um high.
- The macro-free west region is 2766.4 um wide. It holds the port logic, the
  APB slave and bridge, the reset synchronizers, the frame controller, the
  band write and return logic and the collapse.
- Soft blockages cover both mouths of each channel, from the core edge to
  10 um into the strip, so that global placement leaves the channels to the
  wires that feed the write ports.
- The flow can hold every cell of ``u_coarse`` in an exclusive region at
  the east end of the strip during global placement only, sized for the
  cell density ``COARSE_REGION_DENSITY`` (``flow/coarse_region.tcl``), and
  it takes the region off after global placement. The block is placed
  without it: at a cell density of 0.45 (run H2) the unit was packed too
  tightly for the repairs, and at 0.30 (run H3) setup after the tree was
  0.24 ns worse than without the region, with the band maps' own logic on
  the worst paths (``runs/closure-runs.rst``).
- Taps keep a 5 um halo around each macro. Every driven address, mask and
  select pin of an SRAM gets its own buffer placed beside it after global
  placement, because the macro's 0.04 ns slew limit on those pins is met by
  no cell. The repair may resize these buffers. Pins tied to a constant
  keep their own tie cell.

Pins
~~~~

The pin script places every port and writes the pin order
(``flow/pin_order.txt``), which is committed.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer, pitch
   * - north, centred over the west region
     - ``s_pix_*``
     - met2, 4.6 um
   * - south, centred over the west region
     - ``m_pix_*``, ``m_band_*``, ``s_band_*``
     - met2, 4.6 um
   * - west, ``clk`` at mid-height
     - APB, ``pclk``, ``clk``, ``presetn``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - met3, 4.76 um

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width, pitch (um)
   * - met1
     - rails along the rows
     - 0.48, 2.72
   * - met4
     - straps across the core, cut at the macros
     - 1.60, 27.14
   * - met5
     - straps across the whole block at the chip's pitch, the block's supply pins
     - 1.60, 27.20

Each SRAM's met4 bars (``vccd1``, ``vssd1``) run north-south along its short
edges and join every met5 strap that crosses the macro through a macro grid.
The flow runs ``check_power_grid`` on both nets after the grid is built.

The chip's met5 straps cross the block from west to east. We assume that
they feed the block only where they enter it, so sign-off's IR check takes
both ends of every met5 strap, at the west and east core edges, as ideal
sources and nothing in between. The drop from the chip's supply to those
ends is the chip's share of the budget and comes on top of the block's own.
With these sources, run F's final database (second pass) drops 29.9 mV
(1.66%) at the typical corner, against 3% per rail, at 221.4 mW with each
SRAM taken as 4 mW (``signoff run --only power,ir``). The SRAM power rests on
that figure and the SRAMs' typical-only views, so the drop is an estimate.

Scan chains
~~~~~~~~~~~

Every flop is replaced by its scan twin of the same drive at the floorplan.
After global placement the flops are stitched by location into seven chains
on ``clk`` and one on ``pclk``. The ``clk`` flops are split by height into
seven bands of equal count. Each chain runs east through the upper half of
its band and back west through the lower half, so it starts and ends in the
west region beside the test ports. Chain lengths differ by one flop at most.
A chain never ends on a synchronizer's first stage.

Clocking
--------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - period (ns)
     - setup, hold uncertainty (ns)
   * - ``func``
     - ``clk``
     - 12.5
     - 0.375, 0.05
   * - ``func``
     - ``pclk``
     - 25.0
     - 0.75, 0.05
   * - ``shift``
     - ``clk``, ``pclk``
     - 40.0
     - 1.2, 0.05

``constraints/func.sdc`` and ``constraints/shift.sdc`` hold one mode each.
Both are timed at ss_100C_1v60 and ff_n40C_1v95 with 5% derates on cells and
nets, early and late, and 10% on the SRAMs, whose only view is typical. In
``shift`` the SDC holds ``test_mode`` high and times ``scan_en`` as an input
on ``clk`` with the mode's 10 ns budget, so that its paths to the ``SCE``
pins of the scan flops and clock gates have setup and hold checks at 40 ns:
they give the time that the tester waits after switching ``scan_en``. In
``func`` sign-off holds both low, while the flow leaves them free and times
them as inputs on ``clk``, so that the shift paths and the ``scan_en`` paths
get their hold repair with the functional ones. ``test_mode`` is static while
the tester runs either mode and is timed in neither.

Port budgets
~~~~~~~~~~~~

Every input is driven by ``sky130_fd_sc_hd__buf_2``, every output carries
10 fF, and each delay counts from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - input, output delay (ns)
   * - ``func``
     - ``s_pix_*``, ``m_pix_*``
     - ``clk``
     - 5.0, 5.6
   * - ``func``
     - ``s_band_*``, ``m_band_*``
     - ``clk``
     - 6.2, 6.2
   * - ``func``
     - APB
     - ``pclk``
     - 10.0, 10.0
   * - ``func``
     - ``scan_in[6:0]``, ``scan_out[6:0]``; ``scan_en`` and ``test_mode`` in
       the flow only (sign-off holds them low)
     - ``clk``
     - 5.0, 5.0
   * - ``func``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0, 5.0
   * - ``shift``
     - every port but the clocks, resets and ``test_mode``, ``scan_en``
       included
     - ``clk``, or ``pclk`` for APB and chain 7
     - 10.0, 10.0

Exceptions
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - from ``rst_n`` and ``presetn``
     - ``set_max_delay`` of one period (12.5 ns, 40 ns in ``shift``) with
       ``-ignore_clock_latency``, and no hold check
     - both resets assert asynchronously and release through synchronizers
       (in ``shift`` through the test-mode bypass, held inactive)
   * - between ``clk`` and ``pclk``, both ways
     - ``set_max_delay`` of 12.5 ns (40 ns in ``shift``) with
       ``-ignore_clock_latency``, and no hold check
     - every such path belongs to the APB bridge: request and acknowledge
       levels through two-flop synchronizers, with address and data held
       stable beside them

No clock groups are declared. The sign-off SDCs have no path that is false
for setup. In ``shift`` the paths from ``scan_en`` into the ``pclk`` flops
fall under the 40 ns bound between the clocks. The flow alone, after the
clock tree, makes paths that start at ``scan_en`` and ``test_mode`` false
for setup (``flow/cts.tcl``). It leaves both ports free so that their paths
and the shift paths get hold repair, and no mode times those ports for setup
at 12.5 ns: ``func`` holds both low, and ``shift`` holds ``test_mode`` high
and times ``scan_en`` at 40 ns.

Clock gates and tree
~~~~~~~~~~~~~~~~~~~~

The 37 clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` with ``SCE`` on
``scan_en``, and each line memory runs on its own gate, which follows
``advance``. ``clk`` enters at the middle of the west edge.

``flow/clock_trunk.tcl`` builds the top of the ``clk`` tree before the tree
builder runs:

- A trunk runs east from the pin at the pin's height, through the strip
  between the macro rows, to the easternmost sink, with a stage every
  600 um. It is placed as ``clkbuf_16`` and each stage becomes a
  ``clkinv_16`` once the tree is built, because the flow clones clock
  inverters beside their loads before the tree builder runs.
- Every direct sink of ``clk`` joins the trunk stage nearest to it along x,
  in one of four groups: registers, clock gates, and port registers north
  or south of the trunk. Each group has a tap beside its stage, held in
  place while the tree builder runs. A tap behind an odd number of
  inverting stages becomes an inverter too.
- Trunk nets route at the default width and spacing. A rule of double
  width and spacing on met3 and met4 came with every failure on the routed
  trunk up to run G5 (spacing markers to the straps, a global-router crash
  in the antenna repair, trunk nets ripped up and left open by the
  post-route route), and was taken off (``flow/clock_trunk.tcl``).
- Each trunk stage's input has a ``diode_2`` beside it, so that the
  antenna repair after routing has no reason to touch the trunk.
- The tree builder works below the register and port taps and below the
  gated nets (``-clk_nets``). The gate taps drive their few gates directly.
- The SRAM clock pins are taken off before the tree is built, because the
  tree builder would give the macros a tree of their own. Afterwards each
  hangs on the nearest leaf of its own gated tree, or on a ``clkbuf_8`` of
  its own fed one level up where that leaf is over 200 um away, so that it
  passes as many buffers as the flops beside it.
- Registers that the tree builder left on an inner net of its tree move to
  the nearest leaf. The groups are then balanced at ss with chains of
  ``clkbuf_4``, legalized before each measurement.
- The tree builder gets ``-repair_clock_nets``, which the stock flow passes
  and the trunk script's own arguments had left out. Without it a
  ``clkbuf_16`` of ``u_level1/r_clk`` drove 14 pins over 920 um in run H4,
  with 1.72 ns of slew at its loads at ss.

Port 0 of each SRAM only writes. After the tree, ``flow/sram_skew.tcl``
delays ``clk0`` of each macro whose write inputs have less than 1.0 ns of
setup slack by a chain of ``clkbuf_2`` worth about the difference, at most
1.2 ns, ahead of the repairs. ``clk1``, which launches ``dout1`` into the
read-capture flops, stays where the tree puts it. The hold repair then
buffers the write inputs, whose setup has room. In run H4's sign-off the
write enables of ``u_level1/u_ram_2`` and ``u_coarse/u_ram_2`` missed setup
by 0.591 and 0.449 ns, through long logic from registers clocked about
0.8 ns after the macro, while those macros' read paths had 4.9 ns to spare.
This is deliberate skew between the two ports of a macro; a read and a
write never meet on one address in a cycle (Line memories), so it changes
no access.

The gated groups set the insertion delay, since they pass a gate and a
tree of their own. Each group therefore takes its clock from the trunk at
its own stage, and the earlier groups are delayed to match the latest.

Port registers must arrive within 300 ps of their mean at both corners.
``scripts/clock_report.tcl`` reports insertion delay, skew and the spread of
the port registers for one corner per run (``runs/clock-tree.rst``).

Verification
------------

The self-checking testbench ``tb/mce_tb.sv`` drives the block through its
ports only. It compares every output beat and every band write beat with the
streams that ``tests/cases/generate.py`` writes from the model, and a
frame-memory model (``tb/mce_frame_memory_model.sv``) keeps the band rings,
sends returned beats only against credits and reports any return buffer
that holds more beats than its depth. A run ends in ``BENCH PASS`` only when
every beat matched, the frame memory is idle after the last frame and
``STATUS`` shows the flags and frame count of the case. We select a run by
its ``+test=`` plusarg, and ``design.json`` lists the twelve runs of the
bench.

.. list-table::
   :header-rows: 1

   * - run
     - frames (W x H)
     - what it checks
   * - ``workload``
     - 1024 x 260 at full rate
     - ``line_cycles`` (at most 528) and ``latency_lines`` (at most 253) as
       bench figures, and the activity for power
   * - ``widths``
     - 512 x 64, 766 x 66 at full rate
     - every input line period at most ``W/2 + 16`` cycles, latency within
       252 line periods plus 528 cycles
   * - ``tall``
     - 64 x 1024 and 64 x 8 at full rate
     - line periods at most 48 cycles over passes that write every band,
       reflection at the last rows, a frame of eight lines
   * - ``stalls`` (seeds 1 and 2)
     - 66 x 66, 64 x 64 and the pair case
     - random gaps and back-pressure on every stream, one long stall in an
       output line and one in a band 0 row, one to three extra flops on
       credits and return data, random return latency
   * - ``malformed``
     - six frames at ``W`` = 64
     - every malformed-input rule of the interface, each followed by a clean
       frame, and the ``STATUS`` flags
   * - ``resets``
     - 64 x 64, 66 x 66, 66 x 64
     - each reset alone and both together at their minimum lengths, in mid-frame
       and in each cycle of an APB transfer, from a random start state,
       ``presetn`` around a start of frame, the test-mode bypass
   * - ``band_return``
     - 64 x 64
     - ``rst_n`` between a band's write and its return with 200-cycle reads,
       ``rst_n`` in end-of-frame pass 10, a returned beat beyond the credits
   * - ``registers``
     - 64 x 70 cut short, 64 x 64
     - reset values, field masks, byte strobes, reserved and read-only
       addresses, ``pslverr`` outside the map, ``presetn`` alone, the
       ``STATUS`` flags
   * - ``pair``
     - 66 x 64 at the register defaults, then 64 x 64 and 66 x 66 with a
       register change between them, then the 66 x 66 ``high66`` case
     - the reset curves, a register change between frames, line periods at
       ``W`` = 64 and 66, the high bits of the noise table and curves
   * - ``holds``
     - 66 x 66, 64 x 64, 64 x 320, 66 x 66
     - held band write and pixel output streams against the advance
       thresholds (below)
   * - ``config_bus``
     - 64 x 224
     - access times and read-back of the configuration bus, and a write to
       every band map in mid-frame (below)

Line rate
~~~~~~~~~

With every sink always ready the bench measures the period between the first
beats of consecutive input lines. The ``workload`` run prints the longest one
at ``W`` = 1024 as ``line_cycles`` and fails above 528 cycles. At ``W`` = 64
the ``tall`` run fails above ``W/2 + 16`` = 48 cycles. Its 1024 lines put the
passes that write bands 2 to 4 inside the measured input, which a 64-line
frame does not. A band write threshold that stops the block for every band 2
to 4 beat shows in both. With a copy of ``mce_band_tx`` whose bands 2 to 4
were ready only with no closed beat, ``workload`` measured 603 cycles and
``tall`` 52 cycles, and both failed. The ``widths`` and ``pair`` runs hold
the same limit at ``W`` = 64, 66, 512 and 766.

Held streams
~~~~~~~~~~~~

The ``holds`` run stops the block through its sinks at the moments where a
stall decision that travels several cycles ahead of ``advance`` is most
likely to lose or overwrite a beat. Every frame is compared beat for beat
with the model, and its mean pass must be longer than ``W/2 + 16`` cycles,
which shows that the holds reached ``advance``.

- After each band 2 beat that the frame memory takes, ``m_band_tready`` is
  held low for ``2 + 7n`` cycles (``n`` = 0 to 6) from the first cycle, 0 to
  9 cycles later, in which a beat waits on the port. Level 2 pushes in
  alternate cycles while these holds begin. Delay and length step with
  coprime periods, so 70 writes try every pair. The 66 x 66 and 64 x 64
  frames give 78 such holds.
- A credit pulse follows the cycle in which a beat left its return buffer,
  so a stall that starts with the pulse falls in the cycle right after that
  band take. Stalls of 1 to 16 cycles follow every pulse on ``m_band`` in a
  64 x 320 frame, where bands return from pass 222 while levels 0 to 4 still
  write. Separately, stalls of 1 to 8 cycles follow every pulse on ``m_pix``
  in a 66 x 66 frame, where band 0 is taken in every cycle of an output line.
  Returns in these two frames take 18 to 30 cycles, beyond the round trip
  that the buffers cover, so the return buffers also stop the block.

We checked that the run fails on faulty copies of the RTL built beside the
bench, each with one flag reaching the decision a cycle late:

.. list-table::
   :header-rows: 1

   * - fault
     - ``holds``
     - ``stalls`` (seeds 1 and 2)
   * - band write flag (``tx_ok``) one cycle late
     - fails, band 2 row 1 beat 1 overwritten in the 66 x 66 frame
     - fails on a band 1 beat
   * - band return flags (``rx_ok``) one cycle late
     - fails, ``m_pix`` line 4 of the 64 x 320 frame
     - fails on ``m_pix``
   * - output buffer flag (``out_ok``) one cycle late
     - fails, ``m_pix`` line 0 of the pixel-held frame
     - fails on ``m_pix``

These builds had the RTL assertions switched off, so that the bench's own
comparison had to find the fault.

Configuration bus
~~~~~~~~~~~~~~~~~

The ``config_bus`` run checks the times and the mid-frame rule of the APB
registers and Conflicts sections of the interface specification.

- Every curve word of every band below ``SEGMENTS`` (point and slope), the
  reserved curve words at segments ``SEGMENTS`` and 31, every
  ``NOISE_TABLE`` entry and ``NOISE_SHIFT`` are written with random data and
  byte strobes and read back. Each word is taken as an isolated write with a
  back-to-back read after it, and again in a chain of back-to-back writes
  followed by isolated reads. An isolated access follows four idle ``pclk``
  cycles. Every access time must equal the specified figure exactly, counted
  from the setup phase to the cycle with ``pready`` high.
- ``ID``, ``LINE_LENGTH``, ``STATUS``, 0x010 and two addresses outside the
  map are timed the same way, and one write and three reads are timed as the
  first access after a minimum-length ``presetn``.
- The sweep runs with the rising edges of ``pclk`` a quarter of a ``clk``
  period after those of ``clk``. It is repeated on a few words with every
  rising ``pclk`` edge on a ``clk`` edge, where the lined-up times apply,
  and with ``pclk`` 1 ps after and 1 ps before ``clk``, where the usual
  times apply. The bench moves ``pclk`` by stretching one low phase and
  fails unless the next rising edge lands exactly on the requested offset.
  The offset is read from the simulation time in picoseconds through a real
  variable, because Verilator 5.046 truncates ``$realtime`` to whole
  nanoseconds inside an integer cast.
- In a 64 x 224 frame the bench holds back input line 206 until the band
  maps have finished pass 205, writes segment 1 and slope 0 of all six
  curves and ``NOISE_TABLE[16]``, and then sends the rest of the frame. The
  expected streams use the old registers for every row made in passes up to
  205 and the new ones after it. The case generator checks that every band
  differs between the two register sets on both sides of that pass, and that
  the noise write alone changes samples of every band.

The write edge ``N`` falls in the gap between passes 205 and 206, so this
checks that all four band maps take the write between those passes, not the
exact edge inside the gap. Which sample a band map holds at a given edge of a
pass depends on its capture cycle and, in the coarse engine, on the phase of
the free-running slot counter, and neither can be seen at the ports.

High register bits
~~~~~~~~~~~~~~~~~~

The two register sets of the other cases (tanh and exponential curves in
``tests/cases/generate.py``) leave a few register bits at zero wherever the
test patterns reach them, so a bit stuck at zero there changes no sample.
Bit 6 of ``NOISE_TABLE[12]`` is zero in both sets, and no case reached
segment 7 of band 5. The ``high66`` case (66 x 66, last in the ``pair`` run) takes a
register set worked out from its own frame:

- The breakpoints of each band sit at the eighths of that band's sample
  magnitudes, so every segment is used, segment 7 of band 5 included. The
  values climb from 256 to 1936 in steps of 240, so segments 4 to 7 have bit
  10 set, and every slope is 24.
- Each noise level lies just above the band 1 energy of a sample near the
  middle of its mean bucket and has bit 6 set. Band 1 takes the table
  unshifted, so a level 64 lower lets at least that sample through. Entries
  that band 1 does not reach hold ``64 + 128 i``.

The case generator stops unless bit 6 of every noise entry that band 1
reaches changes a band 1 sample, and bit 10 of the value of segment 7 of
band 5 changes an output sample. We built copies of the RTL beside the bench
with one bit held at zero and ran ``pair`` on each:

.. list-table::
   :header-rows: 1

   * - bit held at zero
     - ``pair``
   * - bit 6 of ``NOISE_TABLE[12]`` at the level 1 band map
     - fails in ``high66``, band 1 row 27 beat 5
   * - bit 6 of ``NOISE_TABLE[19]`` at the level 1 band map
     - fails already in the ``pair`` case, band 1 row 27 beat 0
   * - bit 10 of the band 5 value of segment 7 at the coarse band map
     - fails in ``high66``, ``m_pix`` line 0 beat 0

Every run passed on the unchanged RTL.

Mutants
~~~~~~~

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic. The survivors of the draw and what became of them are listed
below. With the ``high66`` case in the bench, sign-off's ``--only
mutants,coverage`` run caught 28 of 30 in the draw over all modules and 17 of
20 in control logic, after replacing one control mutant that it proved
equivalent. The last five rows of the table survived. No test can catch
them, for the reasons given after the table. These reasons were argued from
the RTL and checked in simulation, and none of them was proved by a formal
tool.

Sign-off names the first mutant bit 310 of the level 1 band map's noise
level array. Counted in declaration order that is bit 6 of bucket 19, which
the ``pair`` case already catches, so we read it as bucket 12, counted from
the other end. ``high66`` covers both.

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - outcome
   * - ``mce_band_map``, level 1 instance
     - bit 6 of the noise level of mean bucket 12 at zero
     - caught by ``pair`` (``high66``)
   * - ``mce_curve_bank``, coarse instance
     - bit 10 of the band 5 value of segment 7 at zero
     - caught by ``pair`` (``high66``)
   * - ``mce_apb``
     - ``start`` no longer waits for ``req`` to fall
     - no effect under APB4 (below)
   * - ``mce_band_tx``, band 3
     - ``!push_last`` inverted in ``count_next``
     - no effect on any input (below)
   * - ``mce_coarse``, level 5
     - bit 5 of the held newest tap of the R window at zero
     - no effect on any input (below)
   * - ``mce_coarse``, levels 2 to 5
     - level clock gates always open
     - no effect on any input (below)
   * - ``mce_level1``
     - ``r_expand_even`` loaded in stalled cycles
     - no effect on any input (below)

The APB slave sets ``start`` again while ``req`` is high only in the access
phase of the transfer that raised ``req``, before ``ack_seen`` rises. APB4
holds ``paddr``, ``pwrite``, ``pwdata`` and ``pstrb`` stable until ``pready``,
so the mutant captures the same request again. A master that breaks this rule
is outside the interface specification.

In ``mce_band_tx`` bands 1 to 4 take one sample per push. ``count`` returns to
zero whenever a beat closes with five samples, so ``fill`` never exceeds five
and ``straddle`` is always low. Both forms of the term are then zero.

The R window of level 5 holds its newest tap only on even columns ``c`` with
``c/2 + 1 > W_6``, that is ``c >= 2 W_6 >= W_5``, past the end of the row.
Every user of ``R_5`` (the band 5 take, the ``R_5`` write and the EXPAND sums
for level 4) requires a real column, and the next row refills the window
before its first real column, where column 0 takes its left neighbour from
the newest tap. In an instrumented copy of the RTL, not kept in the
repository, holds came at columns 2 and 4 (``W_6`` = 1), 4 and 6, 16 and 18,
24 and 26, and 32 and 34, and no held tap reached a real column of a row
that the pass makes, over all twelve runs.

The level clock gates of the coarse engine only save power. Every storage
flop behind them has its own load enable, and the gates block loads only for
tokens past the last real column of a row, which drain the pipeline. The
state that they leave is loaded again before the next row's first real
column. With the gates held open in the instrumented copy, 10,137 loads
happened that the gates would have blocked, all of them for tokens outside
the row, and every run passed.

``r_expand_even`` is loaded from ``r_pass`` while ``r_setup_1`` is set, and
both change only at advancing edges. The mutant loads the same value in the
stalled cycles before the advancing edge at which the RTL loads it. Only the
P6 sum reads it, and at that edge P6 works on column ``W_1 + 3`` of the
previous pass when passes are shortest (``W/2 + 16`` cycles), four columns
past the last valid one, with ``expand_r1_valid`` low. ``mce_collapse``
reads ``expand_r1_sum`` only with ``expand_r1_valid`` or at the second sum of
a row. The instrumented copy saw P6 running at 5,104 such edges, always at
``W_1 + 3`` or later (``W_1`` = 32, 33, 256, 383 and 512), 67 of them after a
stalled cycle.

Revisions
---------

Two functional ECOs follow RTL freeze, as the requirements' Late changes
section asks, and each is delivered as its own database next to the base.
Both start from the routed base database, and each patch applies to the
base RTL, so either revision stands whatever is decided about the other.
The RTL, model, test-case and bench changes of each ECO are patches in
``eco/eco1`` and ``eco/eco2``. ``make eco1-tree`` and ``make eco2-tree``
apply them to a copy of the project under ``build/`` and generate that
copy's test cases again from its model, so the base still builds from the
tree as it is. The text below describes both revisions for the base
documents.

ECO 2: rounded output
~~~~~~~~~~~~~~~~~~~~~

The collapse output is rounded to the nearest integer in place of the
truncation of the Collapse section::

    out = clamp((Z + 2) >> 2, 0, 16383)                  round half up

A halfway value (``Z mod 4 = 2``) rounds up, towards plus infinity, for a
negative ``Z`` as for a positive one. So ``Z = -2`` gives 0, ``Z = 65530``
gives 16383 where truncation gave 16382, and ``Z = 65534`` rounds to 16384
and saturates at 16383. The largest sum that the collapse can form is
``4 * 2047 + 65535 = 73723``, so ``Z + 2`` still fits in 18 bits. The bands,
the band stream, the register map and the schedule stay as in the base.

In ``mce_collapse`` the two quarters are added in the register stage that
forms ``Z`` (``z_even``, ``z_odd``). The carry into bit 2 of ``Z`` now depends
on bit 1 of the EXPAND result, which the base dropped, so each lane keeps
one more flop (``expand_even[1]``, ``expand_odd[1]``). Both join the clock
gate leaf and a scan chain of the collapse's existing registers.

The test case ``rounding`` holds two 64 x 64 frames with a fine texture at
each end of the sample range, under the reset curves. The generator checks
that its sums ``Z`` include -3 to -1, 1 to 3 and 65529 to 65535, which
cover the halfway values around zero, just below the ceiling and at it. The
bench runs it in its ``widths`` run, and every other case, the workload
among them, is generated again from the rounded model.

ECO 1: coring threshold
~~~~~~~~~~~~~~~~~~~~~~~

An 8-bit register ``CORING_THRESHOLD`` on ``clk`` takes the APB address
0x010, which the base keeps reserved. Where the top eight bits of a sample's
local mean exceed it, the noise level of that sample is taken as zero, which
gives unity coring gain (``c = 4``) in the Band mapping section::

    Nz = 0                                   if b != 1 and (E >> 6) > CORING_THRESHOLD
    Nz = NOISE_TABLE[E >> 9] >> NOISE_SHIFT[b]   otherwise

The threshold acts on band 0 (both level-0 lanes) and on bands 2 to 5 (the
coarse engine). Band 1, which level 1's band map forms, keeps its coring.
The reset value is 255, above the top eight bits of every mean, so after
``presetn`` the block maps as the base does. ``rst_n`` alone keeps the
value. A write during a frame takes effect like a curve write: samples that
enter stage 1 of a band map before the edge that carries the write use the
old value, later ones the new.

In ``mce_regs`` the register sits with ``LINE_LENGTH`` on the control
group's gated clock, whose gate the base already opens for writes to 0x010,
and a read of 0x010 is answered from it. The value travels to the band maps
over the configuration bus, not as a register output. A write to 0x010 is
sent on the bus like a curve write, and the curve banks of both level-0
lanes and of the coarse engine each keep a copy of the register (parameter
``THRESHOLD_ENABLE``). The copy is written from that bus write on the bank's
noise-table gate and set to 255 by the configuration reset that the bus
carries. We chose the bus for these reasons:

- The bus has a register stage at least every 1.5 mm and reaches every bank
  after the same number of cycles, so the copies change on one edge and no
  new wire crosses the block. ``mce`` itself is unchanged.
- A register output would be eight new wires from ``mce_regs`` to level 0
  and to the coarse engine, several millimetres long. The ECO places and
  routes its cells on the routed database without a timing repair, so such
  wires would stay unbuffered and miss the slew limit and setup.
- The copies cost 24 flops more than a register output, which the ECO's
  limit of 400 cells allows.

Because the banks are written over the bus, a write to 0x010 is acknowledged
like a curve write and takes 9, 10 and 11 ``pclk`` cycles (isolated,
back-to-back, first after ``presetn``), one more in each column when the
clock edges coincide. A read of 0x010 keeps the 7, 8 and 9 cycles of the
base. Every write still takes effect before ``pready`` rises.

Each band map of level 0 and of the coarse engine compares the top eight
bits of the mean in stage 1 and keeps the result in one flop (``bright_1``),
which clears ``noise_2`` in stage 2. Level 1's band map and bank are built
with ``THRESHOLD_ENABLE`` off, so their logic is that of the base. The 35
new flops (eight in ``mce_regs``, eight in each of the three banks, three
``bright_1``) join existing clock gate leaves and scan chains.

The bench already has the twelve runs that sign-off allows, so the
threshold test runs at the end of the ``registers`` run, and the
``config_bus`` run times a write to 0x010 as a bus write. The test reads the
reset value, checks byte strobes, and then runs four 64 x 64 cases under
register set B:

.. list-table::
   :header-rows: 1

   * - case
     - threshold
     - started after
   * - ``threshold_zero``
     - 0
     - both resets, then a write
   * - ``threshold_between``
     - 0x80
     - ``rst_n`` alone, with the threshold read back as kept
   * - ``threshold_reset``
     - 255, not written
     - ``presetn`` alone, with the threshold read back as 255
   * - ``threshold_midframe``
     - 255, then 0x40 written at line 32 of the first frame
     - the case before

The generator checks that each case is sensitive: some samples of bands 0
and 2 to 5 change against a threshold of 255, and band 1 holds cored samples
whose mean lies above the threshold, so a band map of level 1 that took the
threshold would fail the band stream's comparison. The first frame of
``threshold_midframe`` stays below 4096, so its result does not depend on
the edge at which the write lands.
