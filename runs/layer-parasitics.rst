Layer parasitics of the flow against sign-off's extraction
==========================================================

Runs: ``make rc-rules`` (``flow/rc_rules.mk``, ``scripts/rc_rules.tcl``,
``scripts/spef_ratio.py``) at 02:17 UTC on 2026-12-25, one thread; the
placement figure comes from the sizing trial of
``post-route-sizing.rst``.

Why
---

On the routed database of the freeze run, 15,773 pins were over the
0.75 ns transition limit and setup had fallen from +0.004 ns after the
clock-tree repair (placement parasitics) to -2.824 ns (extracted). The
repairs before routing size drivers against ``estimate_parasitics``, which
takes the platform's layer values (its ``setRC.tcl``):

- Extracted wire capacitance of 555 sampled nets (every 200th net) of that
  database was 1.19 times their placement estimate in sum (median 1.02,
  1.23 on nets over 20 fF by the estimate), ``post-route-sizing.rst``.
- That extraction used the platform's rule file. Sign-off extracts the
  slow corner with the kit's maximum rules and the fast corner with its
  minimum rules, so the slow corner reads heavier still.

Rules compared
--------------

``make rc-rules`` routes the flow's own ``gcd`` design on sky130hd (met1 to
met4, 509 nets) and extracts the routed database once with each rule file.
``scripts/spef_ratio.py`` sums each SPEF's net capacitance and resistance
over the nets that all of them hold, against the platform's rules::

    min.spef: 509 nets, capacitance x0.876, resistance x0.919
    nom.spef: 509 nets, capacitance x0.981, resistance x1.007
    max.spef: 509 nets, capacitance x1.083, resistance x1.132

The test block's nets are short and mostly on met1 and met2; the ratios
of this block's long met3 and met4 nets were not measured.

``scripts/spef_ratio.py`` was seen to fail (exit 1) on a SPEF cut off
before its first net (``no *D_NET found``) and on one whose capacitance
unit was changed to ``FF`` (``units ... differ``).

Scale factors
-------------

``flow/setRC.tcl`` reads the platform's file and sets each layer and via
per corner, and the unrouted-wire estimate from the scaled layers:

.. list-table::
   :header-rows: 1

   * - corner
     - capacitance
     - resistance
   * - slow (sign-off: maximum rules)
     - 1.19 x 1.083 = 1.29
     - 1.13
   * - fast (sign-off: minimum rules)
     - 1.19 x 0.876 = 1.04
     - 0.92

Resistance takes the rules' ratio alone, since the routed resistance was
not compared with the estimate. On a placed net of the test block, the
estimated wire capacitance went from 1.55 fF to 2.00 fF at the slow corner
and to 1.62 fF at the fast one. The script stops the flow (FLW-0980) on a
platform line that it cannot read, and (FLW-0981) when it has not set six
layers and five vias at each corner; both were seen on edited copies of
the platform's file.

Margins of the design repair
----------------------------

The first placement with the scaled values (``make place`` at 12 threads
from 02:13 UTC, with ``SLEW_MARGIN`` and ``CAP_MARGIN`` both 20) read setup
WNS -12.223 ns before its setup repair, against -0.29 ns after the repair
in the freeze run. The worst path crossed from the coarse engine to the
data input ``din0[11]`` of ``u_coarse/u_ram_2/u_sram`` through 44
``clkbuf_1`` repeaters, each driving about 7 fF, about 20 um apart over
0.9 mm; the design repair had placed 626 such repeaters in that line
memory alone.

Five scratch sessions, one thread each, read ``3_3_place_gp.odb`` of that
placement and ran the two design repairs of the placement stage (the gain
pass of ``flow/resize.tcl`` and the flow's ``repair_design``) with the
settings below; the count is of repair instances named ``wire*``:

.. list-table::
   :header-rows: 1

   * - layer values
     - slew margin
     - capacitance margin
     - buffers of the second repair
     - ``wire*`` repeaters (in ``u_coarse/u_ram_2``)
   * - platform
     - 0
     - 0
     - 5,574
     - 4,750 (65)
   * - scaled
     - 0
     - 0
     - 8,173
     - 6,948 (80)
   * - platform
     - 20
     - 20
     - 7,735
     - 7,152 (503)
   * - scaled
     - 20
     - 0
     - 10,742
     - 9,795 (647)
   * - scaled
     - 0
     - 20
     - 8,572
     - 7,347 (80)

The slew margin alone brings the chains; the capacitance margin does not.
The flow keeps ``CAP_MARGIN`` = 20 and sets no slew margin. Why the
repair picks such short repeaters under a slew margin was not traced.

Open
----

- The factor 1.19 is one block-wide ratio from one routed database; a
  ratio per layer, from the next routed database, would replace it.
