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
registered once in every unit, so all units freeze and resume in the same
cycle. It is low when one of these holds for the next cycle:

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
Level ``k`` so gets one slot in ``2^(k-1)`` cycles, its sample rate.

Band mapping unit
~~~~~~~~~~~~~~~~~

``mce_band_map`` is a pipeline of ``LATENCY = 4`` advancing cycles. Its caller
forms the energy window (five samples, reflected at the line ends) and passes
the centre sample, its local mean and the window. Inputs and outputs:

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
     - curves of the bands this instance serves
   * - ``noise_table``, ``noise_shift``
     - 32 x 16, ``BANDS`` x 3
     - noise levels and per-band shifts
   * - ``out_valid``, ``mapped``
     - 1, 12
     - ``L'`` after ``LATENCY`` advancing cycles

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
