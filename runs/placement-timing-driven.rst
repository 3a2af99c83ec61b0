Timing-driven global placement stalls in its repair
====================================================

Run: ``make place`` on the uncommitted tree at 18:39 UTC on 2026-12-23
(stock mapping, 75,192 cells, outline 6463.00 x 1436.16 um), 8 threads.

Cause
-----

With ``GPL_TIMING_DRIVEN = 1`` the placer stops at an overflow of 0.63 to
repair the design and keeps the result. The repair listed its first line and
then reported nothing for over 30 minutes::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0101]    Iter: 297, overflow: 0.632, keep resizer changes at: 1, HPWL: 6883018595
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     80612

A stack sample showed it inside ``RepairDesign::repairNet``, updating delays
after each net. At that overflow the cells still lie in clumps, and the nets
of ``advance``, ``scan_en`` and the resets reach thousands of pins each.

A second run from the same floorplan with ``GPL_TIMING_DRIVEN = 0`` finished
global placement in a few minutes, and its repair went through 12,000 nets
in half a minute. It then stopped on a buffer of our own::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_coarse/u_ram_1/u_sram/buffer_addr0_8_/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_coarse/g_write_address\[8\]

Fix
---

- Global placement is not timing-driven. Timing is repaired after it, in
  the placement stage's own repair.
- The buffers beside the SRAM pins are no longer marked ``dont_touch``, so
  the repair may buffer the nets in front of them.
- The flow had also chosen ``clkdlybuf4s15_1`` for its port buffers. They
  are ``buf_4`` now (``BUFFER_PORTS_ARGS``).

The first run was stopped by hand after 30 minutes, so it has no figures.
