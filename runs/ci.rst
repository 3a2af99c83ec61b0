CI from a clean copy
====================

Run: ``.ci/run`` at 20:13 UTC on 2026-12-23, in a clone of the repository
with the uncommitted files of the working tree copied over, a fresh
``build/``, an empty ``HOME`` and four cores (``nproc`` gave 4 under the
affinity of the run).

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``signoff lock``
     - ``LOCK PASS``
     - 1 s
   * - ``make test``: model check
     - ``PASS model check, 0 failures``
     - about 1.5 min with the bench
   * - ``make test``: bench through sign-off
     - ``SIGNOFF FAIL``, six of ten bench runs failed
     -
   * - ``make place`` (synthesis, floorplan, placement)
     - passed its own checks
     - 1519 s
   * - ``make signoff-early``
     - ``SIGNOFF PARTIAL``, lock, sdc, constrained, exceptions and placement passed
     - 333 s
   * - ``make check-floorplan``
     - ``check_floorplan: all checks passed``
     - 14 s

``.ci/run`` stopped at the bench, as it should, so the flow steps were run
by hand in the same copy, in the order of the script. The whole run took
about 33 minutes. It had no setup repair at placement yet
(``flow/repair.tcl``), which took 33 s in the run that followed. Global
placement took 280 s, the repair step 492 s and detailed placement 352 s.

The bench failures belong to the RTL of that time, for example::

    fail run/test=workload: BENCH FAIL, after: ERROR 3662660761 cycle 293013: workload: line 253 took 610 cycles at full rate, above W/2 + 16 = 528
    fail run/test=resets,seed=1,...: %Error: mce_band_tx.sv:232: Assertion failed in mce_tb.dut.u_band_tx.g_band[0].ring_room: 'assert' failed.

Not run: mutants, which the script adds once the bench passes.

Committed tree
--------------

Run: ``.ci/run`` at 21:45 UTC on commit ``b80593c``, in a fresh clone with
an empty ``HOME``, 15 cores and no locked folder beside it (so ``signoff lock`` reads
N/A). It passed in 36 minutes::

    PASS  bench        15 of 15 items passed, 28 s
    PASS  coverage     3 of 3 items passed, 34 s
    OPEN  mutants      1 of 2 items passed, 316 s
    ci: make ... took 1497 s                      (make place)
    SIGNOFF PARTIAL mce (not signed off): 4 passed; not applicable: lock; ...
    check_floorplan: all checks passed
    ci: passed in 36 minutes

The mutants check is open on its pending row (23 of 30 caught over all
modules). The placement of this run gave a setup WNS of -0.54 ns and TNS of
-10.57 ns in the flow's report after detailed placement, and 46%
utilization. ``signoff run --only size`` on its synthesized netlist counted
110,070 cells, buffers and ties aside, against at most 111,000.

Routability-driven placement
----------------------------

Run: ``.ci/run`` at 01:50 UTC on 2026-12-24 on commit ``c4cd7be``, in a
fresh clone with an empty ``HOME`` and no locked folder beside it, pinned to 4 cores
(``taskset``), so every step that takes ``nproc`` ran on 4 threads. It
passed in 76 minutes::

    PASS  bench        15 of 15 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 896 s
    ci: make ... took 3085 s                      (make place)
    PASS  placement    2 of 2 items passed, 502 s
    ci: passed in 76 minutes

Mutants caught 28 of 30 over all modules and 16 of 20 in control logic;
coverage was 99.8% of lines and 99.1% of branches. Routability-driven
global placement makes ``make place`` the longest step. On the 15 cores of
a CI machine it takes less, but this was not measured.

Scaled layer values and the curve-bus blockage
----------------------------------------------

Run: ``.ci/run`` from about 06:20 UTC on 2026-12-25 on commit ``86001c3``, in a
fresh clone with an empty ``HOME`` and no locked folder beside it, pinned to 6 cores
(``taskset``). It passed in 44 minutes::

    PASS  bench        15 of 15 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 436 s
    ci: make ... took 1840 s                      (make place)
    PASS  constrained  19 of 19 items passed, 88 s
    PASS  exceptions   3 of 3 items passed, 88 s
    PASS  sdc          21 of 21 items passed, 88 s
    PASS  placement    2 of 2 items passed, 314 s
    pass  utilization 44.3% (cells 1427884 um2, macros 2845385 um2, core 9639914 um2), at most 47.0%
    check_floorplan: all checks passed
    ci: passed in 44 minutes

An earlier clone of ``a7b2890`` (scaled layer values, no blockage) passed
the same way in 39 minutes on 6 cores, from about 04:20 UTC; its log was not
kept. Later commits of the session change the clock-tree script only,
which CI does not run.

The final commit of that session, ``6494be3`` (placement-stage files as
``a7b2890``), passed ``.ci/run`` from about 07:08 UTC in a fresh clone
with an empty ``HOME``, pinned to 11 cores, in 41 minutes.

The last commit of the session that changes files (``da9611c``: the
shared port-register procedure and a comment) passed ``.ci/run`` from
about 08:10 UTC in a fresh clone with an empty ``HOME``, pinned to 14
cores, in 35 minutes.

Session of 2026-12-25 from 09:34 UTC
------------------------------------

``7a4337f`` (placement density 0.35, buffer chains removed after the
placement repair) passed ``.ci/run`` from about 12:30 UTC in a fresh clone
with an empty ``HOME``, pinned to 2 cores (``nproc`` 2), in 53 minutes::

    PASS  bench        15 of 15 items passed, 39 s
    PASS  coverage     3 of 3 items passed, 132 s
    PASS  mutants      2 of 2 items passed, 1092 s
    ci: make ... took 1726 s                      (make place)
    PASS  constrained  19 of 19 items passed, 203 s
    PASS  sdc          21 of 21 items passed, 204 s
    PASS  placement    2 of 2 items passed, 312 s
    check_floorplan: all checks passed
    ci: passed in 53 minutes

Later commits of the session change records and the post-route stage
(``flow/eco.tcl``), which CI does not run.

``90830c9`` (run F's records, the post-route stage of ``584ea59`` and
``make signoff --record``) passed ``.ci/run`` from 23:33 UTC on
2026-12-25 in a fresh clone with an empty ``HOME``, on all 15 cores, in
37 minutes: lock 0 s, ``make test`` 25 s, ``make mutants`` 263 s, ``make
place`` 1,657 s, ``make signoff-early`` 290 s, ``make check-floorplan`` 12
s. The commits after it change only the README and ``runs/`` text.

Session of 2026-12-26 from 01:12 UTC
------------------------------------

``4d6dbdf`` (the closure RTL, the read-capture anchors, the relay
placement, the trunk diodes, the clock tree restructure and density 0.50)
passed ``.ci/run`` from 04:39 UTC in a fresh clone with an empty ``HOME``,
on all 15 cores beside other runs, in 42 minutes: lock 0 s (no locked
folder beside the clone), ``make test`` 32 s with 16 of 16 bench items,
``make mutants`` 309 s (28 of 30 and 17 of 20 caught), ``make place``
1,889 s, ``make signoff-early`` 306 s, ``make check-floorplan`` 12 s.

An earlier start on ``31e36f9`` was stopped during its mutants step, once
run G4 had shown that the coarse engine's region stops detailed
placement. The commits after ``4d6dbdf`` add records, the README picture,
the ECO patches and scripts and their make targets, which CI does not run
beyond ``make test``.

``ec829a7`` (the ECO patches rebased, their make targets, the records and
the README picture) passed ``.ci/run`` from 05:55 UTC in a fresh clone with
an empty ``HOME``, on all 15 cores with nothing else running, in 41
minutes: ``make test`` 35 s with 16 of 16 bench items, ``make mutants``
281 s, ``make place`` 1,831 s, then ``make signoff-early`` and ``make
check-floorplan``, which passed.
