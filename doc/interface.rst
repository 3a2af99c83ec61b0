Interface specification
=======================

The block has four AXI4-Stream interfaces on ``clk``, an APB4 slave on
``pclk``, two resets and the scan ports. Every output is driven from a flop,
and every input goes into a flop or a synchronizer before any logic, so no
combinational path runs from an input port to an output port.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB and configuration reset, active low
   * - ``s_pix_tdata``
     - in
     - 32
     - clk
     - sample ``x`` in [13:0], sample ``x+1`` in [29:16]; [15:14] and [31:30] ignored
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1, 1
     - clk
     - handshake; ``tready`` is high from the third ``clk`` edge after ``rst_n`` rises, as on ``s_band``
   * - ``s_pix_tlast``
     - in
     - 1
     - clk
     - last beat of a line
   * - ``s_pix_tuser``
     - in
     - 2
     - clk
     - [0] first beat of a frame, [1] last beat of a frame
   * - ``m_pix_tdata``
     - out
     - 32
     - clk
     - output samples, same packing, unused bits zero
   * - ``m_pix_tvalid``, ``m_pix_tready``
     - out, in
     - 1, 1
     - clk
     - handshake
   * - ``m_pix_tlast``, ``m_pix_tuser``
     - out
     - 1, 2
     - clk
     - as on the input
   * - ``m_band_tdata``
     - out
     - 64
     - clk
     - band write beat
   * - ``m_band_tvalid``, ``m_band_tready``
     - out, in
     - 1, 1
     - clk
     - handshake
   * - ``m_band_tlast``, ``m_band_tdest``, ``m_band_tuser``
     - out
     - 1, 3, 1
     - clk
     - last beat of a band line, band number, first beat of the band in a frame
   * - ``s_band_tdata``
     - in
     - 64
     - clk
     - band return beat
   * - ``s_band_tvalid``, ``s_band_tready``
     - in, out
     - 1, 1
     - clk
     - handshake; ``tready`` is high from the third ``clk`` edge after ``rst_n`` rises
   * - ``s_band_tlast``, ``s_band_tdest``, ``s_band_tuser``
     - in
     - 1, 3, 1
     - clk
     - as on the write stream
   * - ``s_band_credit``
     - out
     - 5
     - clk
     - one-cycle pulse on bit ``k`` for every band-``k`` beat freed
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pstrb``, ``pprot``
     - in
     - 12, 1, 1, 1, 32, 4, 3
     - pclk
     - APB4 request; ``pprot`` is ignored
   * - ``pready``, ``prdata``, ``pslverr``
     - out
     - 1, 32, 1
     - pclk
     - APB4 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (low in functional operation)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains; chain 7 is on ``pclk``

Pixel streams
-------------

A frame is a sequence of lines of ``W`` samples, two samples a beat, with
``tlast`` on the last beat of each line, ``tuser[0]`` on the first beat of the
frame and ``tuser[1]`` on its last beat. ``W`` is sampled from ``LINE_LENGTH``
at each start of frame. The output stream carries the enhanced frame with the
same geometry and flags. Output line ``y`` follows input line ``y + 252``, so
the last 252 output lines leave during the end-of-frame passes, while
``s_pix_tready`` is low (after at most four beats for a frame that does not
end with ``tuser[1]``).

At full rate a line starts every ``W/2 + 16`` cycles, so a 1024-sample line
takes 528 cycles. The input buffer holds four beats and takes them as soon as
they are offered. A source that leaves 16 cycles between lines has each line
taken in ``W/2`` cycles. A line offered at once has its first four beats
taken at once, 17 cycles earlier than the offsets in the specification's
Schedule section, and the rest after ``tready`` has been low until its pass
starts.

Malformed input is handled as follows, and sets a sticky flag in ``STATUS``:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - flag
   * - beats before the first start of frame, after a reset or after a frame
     - accepted and dropped
     - none
   * - a line with ``tlast`` before ``W`` samples
     - the line is completed by repeating its last sample
     - ``LINE_ERROR``
   * - a line with more than ``W`` samples
     - beats beyond ``W`` are accepted and dropped up to ``tlast``
     - ``LINE_ERROR``
   * - ``tuser[1]`` on a beat without ``tlast``
     - the beat ends the line and the frame
     - ``LINE_ERROR``
   * - ``tuser[0]`` inside a frame
     - a line in progress is completed by repeating its last sample, and the
       running frame ends after it. The beat and at most three beats after it
       are taken and wait in the input buffer, with ``tready`` low, until that
       frame's end-of-frame passes are done, and then start the next frame. A
       core reset before then drops them with the running frame
     - ``FRAME_ERROR``, and ``LINE_ERROR`` when it cuts a line in progress
   * - 1024 lines without ``tuser[1]``
     - the frame ends after line 1024. At most four later beats are taken at
       once and wait as above, and later beats are dropped up to the next
       start of frame
     - ``FRAME_ERROR``

Frames of fewer than 64 lines are processed by the same rules, but lie outside
the specified range.

Band streams
------------

Bands 0 to 4 leave on ``m_band`` and come back on ``s_band``. A band line of
``W_k`` 12-bit samples is packed five samples a beat, sample ``i`` in bits
``[12(i mod 5) + 11 : 12(i mod 5)]`` of beat ``floor(i / 5)``. The last beat
of a line is padded with zeros. Bits [61:60] are zero and bits [63:62] carry
the frame epoch, a two-bit count that ``rst_n`` clears and that steps when
the block starts a frame (the first frame after reset has epoch 1), at the
earliest for beats on ``s_band_tdata`` in the fifth cycle after the start of
frame is taken, and after the end-of-frame passes for one that waits.
Returned beats are compared with the epoch of the last frame started.
``tdest`` is the band, ``tlast`` marks the last beat of a band line, and
``tuser`` marks the first beat of row 0 of each band in a frame. The order between bands is free,
and each band's rows leave in order.

The frame memory keeps one FIFO ring per band, returns each band's beats in the
order written, and restarts a band's ring when it sees that band's ``tuser``.
It may send a band-``k`` beat only while it holds a band-``k`` credit. Its
counters start at the return buffer depths, and the block pulses
``s_band_credit[k]`` once for every band-``k`` beat that leaves its return
buffer, used or discarded. The frame memory sends only beats that it holds;
a beat of the running epoch that it does not hold is forbidden, and is kept
as band data.

.. list-table::
   :header-rows: 1

   * - band
     - return buffer depth (beats)
     - peak use (beats per cycle)
   * - 0
     - 12
     - 0.4
   * - 1
     - 6
     - 0.2
   * - 2 to 4
     - 6
     - 0.1

These depths cover a round trip of 19 cycles at full rate: the beat that a
credit pulse releases is on ``s_band_tdata`` at most 19 cycles after the
cycle in which the pulse is on ``s_band_credit``. A longer round trip only
slows the block down and never overflows a buffer. In the bench's workload
run (a 1024 x 260 frame at full rate) with the frame-memory model's read
latency fixed, every line took 528 cycles with every beat at most 19 cycles
after its pulse (``+return_latency=16``), and lines from 255 on took up to
535 cycles with beats up to 20 cycles after it (``+return_latency=17``).

The pulse for a beat comes in the cycle after the beat leaves its buffer. A
band can free two beats in one cycle (a band-0 pair that ends a line, or a take
and a discard together), and then its second pulse follows in a later cycle,
so pulses are delayed but never merged or lost.

``s_band_tready`` is low while the core reset is asserted and rises at the
third ``clk`` edge after ``rst_n`` rises (two edges in the reset synchronizer
and one in the port register). It stays high until the next reset, so the
shared return stream never waits on one band. Returned beats are discarded as
follows. The first row that matches applies.

.. list-table::
   :header-rows: 1

   * - returned beat
     - credit
     - flag
   * - ``tdest`` above 4, whatever the epoch
     - none
     - ``BAND_ERROR``
   * - epoch in bits [63:62] is not that of the last frame started
     - yes
     - ``EPOCH_DISCARD``
   * - band not yet aligned since ``rst_n``, and ``tuser`` low
     - yes
     - none
   * - its band's return buffer is full
     - yes
     - ``BAND_ERROR``

A band is aligned once after ``rst_n``, by its first beat with ``tuser`` and
the epoch of the last frame started, and that beat is kept.

APB registers
-------------

An access holds ``pready`` low while the request crosses to ``clk``, is
carried out and is acknowledged. The gain curves, the noise table and
``NOISE_SHIFT`` are kept beside the band maps, and an access to them travels
over the configuration bus and back, so it takes longer than an access to the
other registers. At 40 MHz against 80 MHz the access times are as follows,
counted in ``pclk`` cycles from the setup phase to the cycle in which
``pready`` is high, both included. An isolated access has at least one idle
``pclk`` cycle before its setup phase. Back-to-back means that the next setup
phase follows in the cycle after ``pready``.

.. list-table::
   :header-rows: 1

   * - access
     - isolated
     - back-to-back
     - first after ``presetn``
   * - ``ID``, ``LINE_LENGTH``, ``STATUS``, 0x010, outside the map
     - 7
     - 8
     - 9
   * - write to ``NOISE_SHIFT``, ``NOISE_TABLE`` or a curve word
     - 9
     - 10
     - 11
   * - read of ``NOISE_SHIFT``, ``NOISE_TABLE`` or a curve word
     - 12
     - 13
     - 14

The first-after-``presetn`` column times an access whose setup phase is
sampled at the first rising ``pclk`` edge after ``presetn`` rises. One that
starts later takes between that and the isolated time (one cycle later: 8,
10 and 13).

When a rising ``clk`` edge coincides exactly with every rising ``pclk``
edge, the first two rows take one cycle more in every column, and the reads
keep their times. Curve words with ``i >= SEGMENTS`` take the time of the
curve words. These figures were measured in RTL simulation with ``pclk``
placed at several offsets from ``clk``, one of them exactly coincident. A
synchronizer that resolves late in silicon can add one ``pclk`` cycle to any
of them.

Every write takes effect on ``clk`` before ``pready`` rises. A write to
``NOISE_SHIFT``, ``NOISE_TABLE`` or a curve word changes the configuration
of all four band maps at the same ``clk`` edge. Let ``T1`` be the rising
``pclk`` edge one cycle after the end of the setup phase (the second rising
edge at which ``psel`` is high). The write takes effect at the eighth rising
``clk`` edge after ``T1``, where a ``clk`` edge at the same instant as ``T1``
is not counted. With ideal clocks, as in simulation, this edge is exact. In
silicon the request synchronizer may resolve one cycle later, and the edge is
then the ninth. A read of these registers returns the value that the band
maps hold just before that same edge.

Writes honour ``pstrb``, ``paddr[1:0]`` is ignored and so are ``pprot`` and
the timing of ``penable`` beyond the access phase. Addresses are byte
addresses of 32-bit registers. An access outside the map
(0x014 to 0x07C, 0x100 to 0x3FC, and 0xA00 upwards) returns ``pslverr`` and
changes nothing. Reserved addresses inside the map (0x010 in the base and
curve words with ``i >= SEGMENTS``) read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - ro; a write is ignored without ``pslverr``
     - 0x4D43_0100 + ``SEGMENTS``
     - constant
   * - 0x004
     - ``LINE_LENGTH``
     - rw
     - 1024
     - [10:0] ``W``; bit 0 is taken as 0 and the value is limited to 64..1024
       when sampled
   * - 0x008
     - ``STATUS``
     - ro, w1c; a write to the read-only bits is ignored without ``pslverr``
     - 0
     - [0] ``BUSY`` (a frame or its end-of-frame passes run), [1] ``LINE_ERROR``,
       [2] ``FRAME_ERROR``, [3] ``BAND_ERROR``, [4] ``EPOCH_DISCARD``; [31:16]
       frames completed, each counted when ``BUSY`` falls at its close, modulo
       65536. Writing 1 clears a flag bit
   * - 0x00C
     - ``NOISE_SHIFT``
     - rw
     - 0
     - [3b+2:3b] shift of band ``b``, ``b = 0..5``
   * - 0x010
     - reserved in the base, ``CORING_THRESHOLD`` in ECO 1
     - rw0 in the base, rw in ECO 1
     - 255 in ECO 1
     - [7:0] coring threshold: samples of bands 0 and 2 to 5 whose local
       mean has ``E >> 6`` above it get unity coring gain. In ECO 1 a write
       travels to the curve banks and takes the write time of a curve word
       (9, 10 and 11 ``pclk`` cycles), and a read keeps the first row's times
   * - 0x080 + 4i
     - ``NOISE_TABLE[i]``
     - rw
     - 0
     - [15:0] noise level for local means ``E`` with ``E >> 9 = i``, ``i = 0..31``
   * - 0x400 + 0x100b + 8i
     - ``CURVE_POINT[b][i]``
     - rw
     - see below
     - [13:0] breakpoint ``P``, [26:16] value ``Y``
   * - 0x404 + 0x100b + 8i
     - ``CURVE_SLOPE[b][i]``
     - rw
     - see below
     - [11:0] slope ``K`` (eight fraction bits)

Curves exist for bands ``b = 0..5`` and segments ``i < SEGMENTS``. Curve
addresses with ``i >= SEGMENTS`` are reserved. The reset curve is unity gain
clipped to 2047: ``P[b][i] = min(1024 i, 16383)``, ``Y[b][i] = min(1024 i, 2047)`` and
``K[b][i] = 256`` for ``i < 2``, 0 above.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write to a curve or noise register during a frame
     - takes effect in all four band maps at one ``clk`` edge ``N``, the
       eighth after ``T1`` (see APB registers). A band-map stage captured at
       an advancing edge up to and including ``N`` used the old value, and
       one captured after ``N`` uses the new. Stage 1 reads the breakpoints
       and stage 2 reads the breakpoints, values, slopes and noise one
       advancing edge later. So in each band the samples up to some point
       use the old curve and noise level, the later ones the new, and at most
       one sample per band-map instance between them (the one with stage 1
       at or before ``N`` and stage 2 after it) combines the old segment
       index with the new breakpoints, values, slopes and noise level.
       Software changes curves between frames for a clean result
   * - APB write to ``CORING_THRESHOLD`` during a frame (ECO 1)
     - as a curve write: samples that enter a band map before the edge use
       the old value, later ones the new
   * - APB write to ``LINE_LENGTH`` during a frame
     - the running frame keeps the length sampled at its start
   * - ``STATUS`` flag set and cleared by software in one cycle
     - the flag stays set
   * - read and write of one SRAM word in a cycle
     - never happens: a row is written a few words behind the read of the row it replaces
   * - ``rst_n`` during an APB transfer
     - the transfer completes normally
   * - ``presetn`` during an APB transfer
     - the transfer is abandoned, ``pready`` is low until the next access, and
       an access in the first ``pclk`` cycle after the reset completes normally
       once the core side leaves reset. An abandoned write to a curve or noise
       register may or may not have reached the band maps, which are then
       cleared by the same reset
   * - ``presetn`` alone, during a frame
     - every register returns to its reset value. The curves, the noise table
       and ``NOISE_SHIFT`` in all four band maps are cleared together at one
       ``clk`` edge, four edges after the control registers, and leave reset
       four edges after them. A write accepted after the reset always lands
       after the band maps have left reset
   * - ``rst_n`` during a frame
     - the frame is lost. Output and band streams stop at once (``tvalid``
       low), the frame memory rings restart with the next frame's ``tuser``
