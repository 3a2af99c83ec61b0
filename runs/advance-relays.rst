Relay chains of the advance decision
====================================

Run: ``make place NUM_CORES=3`` on the uncommitted tree on ``e80d542`` with
``advance`` decided three cycles ahead (``ADVANCE_STAGES`` = 3) and the
coarse take path relayed twice each way (``TAKE_STAGES`` = 2), 2026-12-26,
29.6 minutes from synthesis to detailed placement. The coarse engine is not
yet anchored to M7 to M9 in this tree. We then ran ``make advance-reach``,
which reads the placed database.

Cause
-----

In run F the decision drove every unit's ``advance`` register directly, up to
3.6 mm away (the specification's distance table). The RTL now puts three
relay registers of its own in front of every unit and two each way between
the coarse engine and the return buffers. We expected the placer to spread
each chain along its route.

What the placement did
----------------------

The placer left the stages of every chain within about 20 um of one another,
beside the unit, because the wirelength of a chain of two-pin nets does not
change with where its stages sit on the straight line between the ends::

    advance to level0         1     2600.2
    FAIL  advance to level0: hop 1 spans 2600 um, more than 1500 um
    advance to level0         2        5.9
    advance to level0         3        9.8
    advance to level0         4      694.7
    advance to coarse         1     3705.2
    FAIL  advance to coarse: hop 1 spans 3705 um, more than 1500 um
    take notice               3     2817.6
    FAIL  take notice: hop 3 spans 2818 um, more than 1500 um
    FAIL  advance reach: 4 failures

.. list-table::
   :header-rows: 1

   * - longest register-to-register hop
     - run F (no relays)
     - this run (relays, free placement)
   * - decision to level 0
     - 3,105 um
     - 2,600 um
   * - decision to level 1
     - 3,250 um
     - 2,789 um
   * - decision to the coarse engine
     - 3,618 um
     - 3,705 um
   * - coarse take request and return
     - not measured
     - 983 um
   * - coarse take notice to the decision
     - not measured
     - 2,818 um

The take request and return chains came out within 1 mm a hop, because both
of their ends are spread units. The chains that end at the frame controller's
single register did not.

Fix
---

The stages have to be placed, not left to the placer: before global
placement the floorplan should put stage ``i`` of a chain of ``S`` at the
fraction ``(i + 1) / (S + 1)`` of the way from the frame controller's area to
the unit's macros, and fix it. That is a floorplan change, not made here.

Unchecked
---------

No tree, route or sign-off run was made on this placement. The setup figures
above are the flow's own placement report and say nothing yet about the
relays.
