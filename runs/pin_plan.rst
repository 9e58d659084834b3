Pin plan
========

Release 1.3 moved 158 of the top's 213 pins other than ``adc_data``
along their edges: every event and AXI4-Lite pin, ``adc_valid`` and 15
scan pins. Each stayed on its edge and inside its interface's range, but
integration holds the block's LEF, so a change inside the block must not
move a pin. Release 1.4 places every pin from a plan and runs no pin
placer (plan, *Pins*).

Cause
-----

Until release 1.3 the floorplan script placed the ADC pins itself and
left the others to the pin placer, inside ranges per interface. At the
floorplan no standard cell is placed, so the placer first makes a trial
placement of the unplaced cells and undoes it afterwards. Its choice of
places therefore follows everything that the floorplan's database holds,
and not only the ranges.

The floorplan stage was run alone on the top's synthesized netlist of
both releases (SHA-256 087e1094) with the same partition views, from the
checkouts of v1.2 and v1.3 and from two copies of v1.3 with one change of
release 1.3 taken back each. The pins of each floorplan were compared with
``scripts/pin_plan.py``.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Pins in other places than v1.2's
     - than v1.3's
   * - v1.2
     - 0
     - 158
   * - v1.3
     - 158
     - 0
   * - v1.3, the ADC strip's four tie cells of release 1.2 restored
     - 148
     - 142
   * - v1.3, without the corridors beside the event buffers
     - 148
     - 145
   * - v1.3 run again, at 8 threads instead of 4
     - 158
     - 0

Each of the two floorplan changes of release 1.3 moves about 145 pins on
its own: the removal of the strip's tie cells (four cells and their
nets, replaced by the tie step after placement) and the three corridor
blockages. Neither touches a pin range. The placer repeats its result
exactly for the same database, at any thread count, and the floorplans
of release 1.3 and of its routed top have the same pins, so nothing after
the floorplan moved a pin.

Fix
---

``flow/pur_top/pins.csv`` gives every pin its edge, layer, center and
shape. ``scripts/pin_plan.py write`` generated it once from the routed
top of release 1.3 (commit a711a43), so every pin keeps that release's
place. The floorplan script places each pin from it with ``place_pin``,
marks it fixed, and fails when a pin lies outside its interface's
stretch of edge, or when the design has a port that the plan leaves out.

With the plan alone, and release 1.3's scripts otherwise, the routed top
was the same as release 1.3's except for the status of the 213 pins
(``FIXED`` instead of ``PLACED`` in the DEF): a rebuild from the
floorplan gave 213 changed lines in the final DEF, each a pin's status,
and no other difference.

``make pin-plan`` and ``make pin-plan-eco`` compare each build's routed
top with the plan and run in CI and in ``make signoff``. Their test,
``make test-pin-plan``, makes four faulty copies of the routed top's DEF
or of the plan and sees each fail: a pin moved by one track
(``evt_valid``, 0.84 um), a pin on another layer (``scan_en`` on
Metal4), a missing pin (``adc_data[0]``), and a plan row under the wrong
interface, besides a missing DEF. On the floorplan of v1.2 the check
fails with 158 pins in other places.

Not checked
-----------

The plan does not say where a partition's own pins are; those come from
the frozen partition's LEF, and only the ADC pins' levels are compared
with them, in the floorplan script. The check compares the DEF, not the
hand-off LEF, which the views stage writes from the same database.
