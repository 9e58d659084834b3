Integration notes
=================

Kalemie-PUR is delivered as the hardened top level ``pur_top``, which
contains four placed copies of the partition ``pur_group``. You place it
beside the ADC bank with its west edge toward the bank, and route its
event port and AXI4-Lite port from its east edge toward the readout
serializer. This document lists what the chip needs to provide and what it
gets. Ports, registers and behaviour are specified in *Kalemie-PUR
interface*, and sizes and budgets in *Kalemie-PUR implementation plan*.

There are two builds. The *frozen build* is the closed design. The *ECO
build* adds the over-range hold-off (interface, *Over-range hold-off (ECO
build)*) to the partition as a late change on the frozen layout. Both
have the same outline, ports, pin positions, supply straps and
constraints, so either drops into the same place on the chip; *Differences
between the builds* below lists what is not the same.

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
       with at most 0.05 ns of skew between the two at the block's pins

The block times every path between ``clk`` and ``aclk`` as a single
``clk`` cycle, so the chip must deliver the two clocks phase-aligned and
must not treat them as asynchronous. The constraints create both clocks
on their ports with one origin and no latency, and cover skew between
them only by the hold uncertainty of 0.05 ns. A larger skew takes hold
margin from the paths between the two, among them the acknowledge toggle
that the AXI slave samples with no logic between. In ``shift`` both run
at 25 MHz.

Each partition's clock pin is driven by the top's tree, which delays it
so that the partition's registers are clocked with the top's. The mean
clock arrival at the partition's registers, measured from its ``clk`` pin
with an ideal edge as the timing views give it, is 1.288 ns at the slow
corner and 0.532 ns at the fast corner in the frozen build (1.321 and
0.545 ns in the ECO build; release 1.5's views sessions, runs record
*Release*). The top's tree balances to these figures. ``make targets``
measures the same registers from the first cells behind the pin with the
constraints' ``sg13g2_buf_4`` driving it, whose slower edge makes them
1.346 and 0.538 ns (frozen), and with that measure the register means of
each partition in place, of ``aclk`` and of the ADC strip stay within
0.2 ns of the top's ``clk`` register mean, and the ECO build's partitions
within 0.15 ns (plan, *Clocks* and *The late change*). The chip sees only
the top's ``clk`` and ``aclk`` pins; it needs no clock inside the block.

Resets
------

``rst_n`` and ``aresetn`` may be driven asynchronously. Each is sampled
by a two-stage synchronizer of its own clock, so its clock must run while
it is asserted. Hold ``rst_n`` low for at least 16 ``clk`` cycles and
``aresetn`` for at least 8 ``aclk`` cycles. Either may be asserted alone,
and the other domain keeps working (see the interface's Clocks and
resets section). The path from each reset pin to the first stage of its
synchronizer is held to one ``clk`` period from the pin, without clock
latency, and is not timed for hold, since the synchronizer takes an
asynchronous edge.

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
     - north and south, x from 2,035.12 to 2,531.92 um
     - 10 ns input and output delay in ``shift``

Release 1.2 moved the partition column 31.68 um east for a wider ADC
strip. The ADC pins keep their places and order, and the event, AXI4-Lite,
clock and reset pins on the east edge are unchanged. The scan pins on the
north and south edges follow the corridor west of the SRAMs, which now
begins at x = 2,035.12 um (release 1.1: 2,003.44 um), so take the top's LEF
of release 1.2 for their places.

Release 1.3 keeps every pin on its edge and inside the ranges above, and
the ADC pins in their places. The pin placer put 158 of the top's 213
pins in other places
along their ranges: every event and AXI4-Lite pin, ``adc_valid`` (within
its 40 um at the middle of the west edge) and 15 scan pins. Take the
top's LEF of release 1.3 for their places.

From release 1.4 every pin stands where the pin plan
(``flow/pur_top/pins.csv``) puts it, with its edge, layer, center and
shape, and no pin placer runs. The plan keeps release 1.3's places, so
its LEF stays valid. Release 1.4 moves no pin. A later move will be
listed here with its reason, and each build's routed top is compared with
the plan (``make pin-plan``, ``make pin-plan-eco``).

From release 1.5 the partition's pins come from a plan of their own
(``flow/pur_group/pins.csv``), taken from release 1.4's routed partition,
so the partition's LEF, the top's ADC strip and the table below keep
their places. The same checks compare each build's routed partition with
it.

The ADC pins stand on the west edge in the order below. Each top pin is
level with the partition pin that its strip register drives, and the
partition's pin placer chose that order in release 1.0, so a lane's 14
bits are not in bit order. The lanes of groups 0 and 1 stand 1, 0, 2, 3
from the south, and those of the mirrored groups 2 and 3 stand 3, 2, 0, 1.
Positions are the centers of pins of 0.72 x 0.2 um on Metal3 at x = 0.36 um.

.. include:: adc_pins.inc

Inputs are timed with an ``sg13g2_buf_4`` driver, outputs with the loads
of the specification's limits (10 fF on ``adc_*``, 20 fF on the others).
Every budget is a delay outside the block measured from the mean clock
arrival at the block's own registers of that clock, and every minimum
input and output delay is 0. In ``func`` the scan ports have 3.3 ns on the
clock of their chain (the last chain shifts on ``aclk``), and ``rst_n`` and
``aresetn`` are held as under *Resets*.

Partition budgets
~~~~~~~~~~~~~~~~~

The partition ``pur_group`` is placed by the top, never by the chip, but
its views carry budgets that a tool re-timing the top with them will see.
Every signal port of the partition (ADC samples, lane results and vetoes,
configuration bus, synchronized reset, scan) has an input or output delay
of 4.400 ns, two thirds of the ``clk`` period, for the top's side, with
minimum input delay 0.1 ns and minimum output delay 0, measured from the
mean clock arrival at the partition's registers. The partition's own
paths to and from its pins therefore get the remaining 2.27 ns less the
setup uncertainty of 0.2 ns. Inputs are timed with an ``sg13g2_buf_4``
driver and 10 fF of load on every port. The hand-off SDC of each build
states these with the reference pin resolved.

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

Flat timing
-----------

``make flat-timing`` and ``make flat-timing-eco`` time the top's routed
netlist with the four partitions' routed netlists in it, each level with
its own extracted parasitics, one corner per session, in both modes.
Figures of the clean ``make signoff`` of release 1.6 (README, runs record
*Release*):

.. list-table::
   :header-rows: 1

   * - Build
     - Mode and corner
     - Setup
     - Hold
     - Register clock arrival, top / partitions (min / mean / max)
   * - frozen
     - ``func`` slow
     - +0.043 ns
     - +0.222 ns
     - 2.439 / 2.611 / 2.790, 2.596 / 2.711 / 2.829 ns
   * - frozen
     - ``func`` fast
     - +2.058 ns
     - +0.049 ns
     - 0.935 / 1.014 / 1.068, 1.007 / 1.069 / 1.135 ns
   * - ECO
     - ``func`` slow
     - +0.027 ns
     - +0.205 ns
     - 2.439 / 2.611 / 2.790, 2.618 / 2.746 / 2.866 ns
   * - ECO
     - ``func`` fast
     - +2.054 ns
     - +0.045 ns
     - 0.935 / 1.014 / 1.068, 1.019 / 1.082 / 1.151 ns

In ``shift`` both builds have at least +6.14 ns of setup and +0.045 ns of
hold. No endpoint is unconstrained in any session. The paths that cross
between the levels have at least +2.567 ns of setup and +0.093 ns of
hold. The frozen build's worst hold is the event port's output
``evt_data[11]``, whose budget counts from the mean clock arrival of all
registers in the flat netlist, the partitions' included. The flat
figures use the flow's extraction, which reads the partition's worst path
about 0.07 ns slower than the sign-off's.

Differences between the builds
------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen build
     - ECO build
   * - partition function
     - over-range code is a sample like any other
     - over-range hold-off; register ``HOLDOFF`` at word 0x03 of each
       partition window, reset 4095, reads 0 in the frozen build
   * - top function, ports, registers, ``ID``
     - same
     - same
   * - outline, pins and their order, supply straps, SRAM placement
     - same
     - same (each level's sign-off ``[frozen]`` check)
   * - partition layout
     - the closed layout
     - 1,068 cells added, 18 removed, 236 resized, 31 placed again,
       2,231 nets routed again; every other cell locked in place; the
       116 new flip-flops clocked from leaves of the frozen tree (runs
       record *Partition respin*)
   * - partition clock latency, slow / fast
     - 1.288 / 0.532 ns
     - 1.321 / 0.545 ns; the top's tree needed no change for it
   * - top layout
     - the closed layout
     - the same layout to the byte; its GDS holds the ECO partition
   * - partition and top views
     - from the frozen layouts
     - written from the ECO layouts, so the partition's and the top's
       Liberty differ from the frozen build's
   * - scan chains
     - 29 chains
     - the same 29 chains and scan ports; each new flip-flop is stitched
       in after a frozen one of its unit on the shortest partition chain

Deliverables
------------

``make handoff`` builds the hand-off views of both levels of both builds
from a clean checkout into ``build/handoff/NAME``, where NAME is
``pur_group`` and ``pur_top`` for the frozen build and ``pur_group_eco``
and ``pur_top_eco`` for the ECO build (the files inside keep the level's
name), each with a checksum file:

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
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the constraints by mode, written out by the timer with every port
       budget resolved to a number and its reference register pin, so
       that they read in any SDC timer; the partition's are its port
       budgets

The README says which level of which build is signed off.
