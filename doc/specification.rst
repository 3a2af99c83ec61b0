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
and hold ``s_pix_tready`` low. In pass ``t`` every level does the work whose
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
high. ``advance`` is computed one cycle ahead by ``mce_frame_ctrl`` and
registered once in every unit, and once more in each line-memory wrapper
beside its clock gate, so all units freeze and resume in the same cycle. It is low when one of these holds for the next cycle:

- the input slice has no beat for a pass that needs one (mid-line starvation),
- the output buffer, or the band write buffer, cannot take what the frozen
  pipeline may still deliver,
- a band return buffer cannot give a sample that a level will take.

Each condition is registered in the unit that owns the buffer, with margin for
the one cycle of decision delay, so a buffer never overruns or underruns. SRAM
reads in flight are kept: a frozen read port holds its address and its
captured data. Between lines the pass counter keeps running while it waits for
the next line, so the right edge of the previous pass completes without new
input.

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
     - acknowledge side of the bridge, configuration and status registers on ``clk``
   * - ``mce_band_map``
     - gain curve, noise lookup and coring for one sample a cycle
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
     - ``T + 1`` of R column ``c``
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
energy window (five samples, reflected at the line ends) and passes the centre
sample, its local mean and the window. Element 2 of the window is the sample
itself. Level 0 has two instances and level 1 one, each with ``BANDS = 1``, and
the coarse engine has one with ``BANDS = 4`` (bands 2 to 5). Inputs and
outputs:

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
   * - ``window``
     - 5 x 15
     - ``L`` at ``x-2 .. x+2`` after reflection, element 0 at ``x-2``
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
       band and their count ``i``, the five clipped squares
     - ``curve_point``
   * - 2
     - ``d`` from breakpoint ``i``, the energy sum ``q``, the noise level ``Nz``
     - ``curve_point``, ``curve_value``, ``curve_slope``, ``noise_table``,
       ``noise_shift``
   * - 3
     - ``Y + ((K d) >> 8)`` and the coring gain ``c``
     -
   * - 4
     - clip to 2047, ``(M c) >> 2``, sign
     -

The configuration is read without a copy, so a curve write that lands while a
sample is between stages 1 and 2 can give that sample the old breakpoint count
and the new segment values. Software changes curves between frames.

We synthesized the unit alone with the flow's Yosys settings (Kogge-Stone
carry map, ABC area script with a 12.5 ns target) and timed it at
ss_100C_1v60 after fanout repair, with 0.6 ns input delay, 0.375 ns
uncertainty and no wires. Every stage arrives by 7.7 ns, so the worst slack is
3.9 ns at ``SEGMENTS = 32`` with four bands, on the path from ``sample``
through ``|L|``, the compares and the count. The interpolation multiplier and
the squares arrive within 0.2 ns of it. These figures have no placement and no
wire from the register block, which is far from the coarse engine. Cells per
instance from the same synthesis, mapped with the typical library as the flow
does:

.. list-table::
   :header-rows: 1

   * - ``SEGMENTS``
     - ``BANDS = 1``
     - ``BANDS = 4``
   * - 8
     - 9,144
     - 11,211
   * - 16
     - 10,382
     - 15,066
   * - 32
     - 12,188
     - 21,633

The block's four instances (three with one band, one with four) come to
38,643, 46,212 and 58,197 cells at ``SEGMENTS`` of 8, 16 and 32.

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

A stream runs for ``W/2`` cycles and may end in a later pass. At full rate the
input beat of pair ``b`` is taken at the port 2 to 4 cycles before cycle ``b``,
and the output beat of pair ``b`` leaves the port in cycle ``309 + b`` to
``311 + b``. The measured right-edge delay ``P_end`` is therefore 311 to 315
cycles, inside the budget of 400. After the last end-of-frame pass
``mce_frame_ctrl`` waits until cycle ``W/2 + 430`` of that pass before it
closes the frame and takes the next start of frame.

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
     - APB slave (at once), and through a two-flop synchronizer of both edges on ``clk`` the bridge's core side and the configuration registers, which reset synchronously
     - 50 ns, and 2 cycles of each clock

A core reset alone keeps the configuration and lets APB accesses complete. An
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
     - 978.06
   * - south
     - M4 to M6 (``u_level1/u_ram_0..2/u_sram``), M8, M9 (``u_coarse/u_ram_1..2/u_sram``)
     - R0
     - 39.66

- Columns are 743.36 um apart on the 0.92 um met4 grid, which leaves
  channels of 60.26 um. The east column ends 40.0 um from the east die edge.
- Each row's top edge lies 0.8 um above a line of the 6.9 um global-routing
  tiles, nearest to 40 um from its die edge. The gaps to the die edges are
  39.66 um (south) and 41.56 um (north), and the strip between the rows is
  521.86 um high.
- The macro-free west region is 2766.4 um wide. It holds the port logic, the
  APB slave and bridge, the reset synchronizers, the frame controller, the
  band write and return logic and the collapse.
- Soft blockages cover both mouths of each channel, from the core edge to
  10 um into the strip, so that global placement leaves the channels to the
  wires that feed the write ports.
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
``shift`` the SDC holds ``scan_en`` and ``test_mode`` high. In ``func``
sign-off holds them low, while the flow leaves them free and times them as
inputs on ``clk``, so that the shift paths get their hold repair with the
functional ones.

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
     - ``scan_en``, ``test_mode``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 5.0, 5.0
   * - ``func``
     - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0, 5.0
   * - ``shift``
     - every port but the clocks, resets and held test inputs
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
for setup. The flow alone, after the clock tree, makes paths that start at
``scan_en`` and ``test_mode`` false for setup (``flow/cts.tcl``). It leaves
both ports free so that the shift paths get hold repair, and no mode times
those ports for setup at 12.5 ns: ``func`` holds them low, and ``shift``
times them at 40 ns.

Clock gates and tree
~~~~~~~~~~~~~~~~~~~~

The 33 clock gates are ``sky130_fd_sc_hd__sdlclkp_2`` with ``SCE`` on
``scan_en``, and each line memory runs on its own gate, which follows
``advance``. ``clk`` enters at the middle of the west edge.

``flow/clock_trunk.tcl`` builds the top of the ``clk`` tree before the tree
builder runs:

- The direct sinks of ``clk`` are split into regions: west of the macro
  array, the strip up to the coarse macros, and the strip east of them.
  Each region gets one tap for registers and one for clock gates, at the
  centroid of its sinks.
- A trunk of ``clkbuf_16`` stages, at most 900 um apart, runs east along
  the pin's row to midway between the outermost taps. From there every
  branch has the same number of stages and the same wire length.
- Trunk and branch nets carry a non-default rule of double width and double
  spacing on met3 and met4.
- The tree builder then works below the taps and the gated nets only
  (``-clk_nets``).
- The SRAM clock pins are taken off before the tree is built, because the
  tree builder would give the macros a tree of their own. Afterwards each
  hangs on the nearest leaf of its own gated tree, or on a ``clkbuf_8`` of
  its own fed one level up where that leaf is over 200 um away, so that it
  passes as many buffers as the flops beside it.
- Register taps and gated nets are then balanced at ss with chains of
  ``clkbuf_4``.

Port registers must arrive within 300 ps of their mean at both corners.
``scripts/clock_report.tcl`` reports insertion delay, skew and the spread of
the port registers for one corner per run (``runs/clock-tree.rst``).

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

In ``mce_regs`` the register sits with ``LINE_LENGTH`` and ``NOISE_SHIFT``
on the control group's gated clock, whose gate the base already opens for
writes to 0x010. Each band map of level 0 and of the coarse engine compares
in stage 1 and keeps the result in one flop (``bright_1``), which clears
``noise_2`` in stage 2. Level 1's instance is built with the compare
switched off (parameter ``THRESHOLD_ENABLE``), so its logic is that of the
base. The eleven new flops join existing clock gate leaves and scan chains.

The bench's ``threshold`` run reads the reset value, checks byte strobes,
and then runs four 64 x 64 cases under register set B:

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
