Pins moved by the stock pin placer
==================================

Run: ``make place`` on the uncommitted tree at 19:37 UTC on 2026-12-23
(stock mapping), then ``scripts/check_floorplan.tcl`` on its
``3_place.odb``.

The floorplan check failed 329 times. The scan chains, macros, keep-outs and
utilization passed, but almost every pin had left its edge::

    FAIL  pin clk is on the north edge, west planned
    FAIL  pin s_pix_tdata[0] is on the south edge, north planned
    FAIL  pin s_band_tdata[15] at x = 3183.43 um lies east of the west region (2766.44 um)
    FAIL  pins against the committed order /work/main/flow/pin_order.txt: 331 listed, 331 moved
    check_floorplan: 329 checks failed

Cause
-----

The pin script runs as ``FOOTPRINT_TCL`` in the floorplan stage. The
placement stage drops that variable, so its pin step no longer knows that
the pins are placed and runs ``place_pins`` over them.

Fix
---

The pin script sets every pin ``FIRM``, which ``place_pins`` leaves alone.
A test on the floorplan database showed ``Number of I/O 0`` and the clock
pin where the script put it. The placed run that followed is checked in the
run table.

Second bad input
----------------

A copy of the placed database of 20:05 UTC with M9
(``u_coarse/u_ram_2/u_sram``) turned to R90 and nothing else changed::

    FAIL  u_coarse/u_ram_2/u_sram in the south row is R90, R0 planned
    FAIL  u_coarse/u_ram_2/u_sram lies in the south half
    FAIL  channel west of u_coarse/u_ram_2/u_sram is -356.28 um (at least 60 um)
    FAIL  2140 standard cells inside a macro keep-out u_coarse/_30251_ u_coarse/_30254_ u_coarse/_30256_ u_coarse/_30258_ u_coarse/_30260_
    check_floorplan: 4 checks failed

The unchanged database passed every check, with exit status 0.
