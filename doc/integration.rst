Integration notes
=================

Kalemie-PUR is delivered as the hardened top level ``pur_top``, which
contains four placed copies of the partition ``pur_group``. You place it
beside the ADC bank with its west edge toward the bank, and route its
event port and AXI4-Lite port from its east edge toward the readout
serializer. This document lists what the chip needs to provide and what it
gets. Ports, registers and behaviour are specified in *Kalemie-PUR
interface*, and sizes and budgets in *Kalemie-PUR implementation plan*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Requirement
   * - ``clk``
     - 6.666 ns
     - from the chip clock generator
   * - ``aclk``
     - 13.332 ns
     - ``clk`` divided by two, rising edges on rising edges of ``clk``,
       with no more skew between the two at the block's pins than the
       setup uncertainty allows

The block times every path between ``clk`` and ``aclk`` as a single
``clk`` cycle, so the chip must deliver the two clocks phase-aligned and
must not treat them as asynchronous. In ``shift`` both run at 25 MHz.

Resets
------

``rst_n`` and ``aresetn`` may be driven asynchronously. Each is sampled
by a two-stage synchronizer of its own clock, so its clock must run while
it is asserted. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``aresetn`` for at least 8 ``aclk`` cycles. Either may be asserted alone,
and the other domain keeps working (see the interface's Clocks and
resets section).

Pins and budgets
----------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget at the block's pins
   * - ``adc_data``, ``adc_valid``
     - west, beside each partition
     - 2.7 ns input delay on ``clk``
   * - ``evt_*``
     - east
     - 3.3 ns input and output delay on ``clk``
   * - ``s_axi_*``
     - east
     - 6.7 ns input and output delay on ``aclk``
   * - ``scan_*``
     - see the layout
     - 10 ns input and output delay in ``shift``

Inputs are timed with an ``sg13g2_buf_4`` driver, outputs with the loads
of the specification's limits (10 fF on ``adc_*``, 20 fF on the others).

Power
-----

The block's supply pins are its TopMetal2 straps, 34 for ``VDD`` and 34
for ``VSS``, 5 um wide at a pitch of 60.48 um, running the full width of
the die from west to east. Connect the chip's supply ring to both ends of
every strap, at the west and the east edge, on TopMetal2 (or from
TopMetal2 of the ring through the strap ends). The sign-off judges the
static drop with the supplies fed at exactly these 136 points, 2.5 um
inside each strap end (``signoff/pur_top_feed.toml``), and the partitions
with their supplies fed over their TopMetal1 pins, which the top's
TopMetal2 straps join at every crossing.

The static drop inside the block is held to 1.5% of the supply at each
level, 3% in all, and the chip's grid must keep its own drop to the strap
ends within what is left of the chip's budget.

Test
----

``scan_en`` and ``test_mode`` are held at 0 in functional operation. For
scan shift both are 1. ``test_mode`` also holds both reset synchronizers
inactive, so a tester must not expect a reset during scan. The block has
29 chains, each of at most 1,000 flip-flops and within one clock domain.

Deliverables
------------

``make handoff`` builds the hand-off views of both levels from a clean
checkout into ``build/handoff/LEVEL``, with a checksum file:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the final layout, with the kit's cells, the SRAMs and, at the top, the partition merged
   * - ``LEVEL.lef``
     - the abstract, pins and obstructions
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views, each written in a session with its corner alone
   * - ``LEVEL.v``
     - the routed netlist, fill cells left out
   * - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``
     - parasitics at maximum and minimum RC
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.flow.sdc``
     - the constraints by mode; the partition's are its port budgets

The README says which level is signed off.
