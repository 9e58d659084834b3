Spectrum slices
===============

Release 1.0's top left 484 gcell edges over their adjusted capacity by
527 tracks at global route. Its congestion report
(``build/pur_top/reports/10_congestion.rpt``) put 252 of the 527 tracks in
the southern spectrum pair channel (banks 0 and 1) and most of the rest
over and beside the spectrum stack. One read-modify-write datapath served
all four banks, so it stood in that channel, and the 64-bit capture buses
of banks 2 and 3 ran down to it across banks 1 and 2. Placement settings
had only moved the datapath and its wires (runs record *Closure*). This
change moves the datapath into a slice beside each bank (plan,
*Spectrum*), and leaves the partition, the outline, the partitions'
places, the die pins and the SRAM stacks as they were.

Attempts
--------

Each attempt was judged at global route, on the congestion report of the
one before it. The figures are the flow's own (stage 10).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it answers
     - Overflow, edges by tracks
     - Where the overflow is
   * - release 1.0, one shared datapath
     -
     - 484 by 527
     - southern spectrum pair channel and over the spectrum SRAMs (about
       420 tracks), the event stack's corridor (about 80), the ADC strip (9)
   * - 1. a slice per bank: controls, capture, incrementer, write data and
       answer beside each macro, commands from the engine
     - the capture buses crossing banks 1 and 2
     - 106 by 106
     - 30 tracks along bank 0's pin edge in the southern channel, where
       each write data bit ran to two data pins 32 bits apart; the rest in
       the corridors and the ADC strip
   * - 2. one write data register and one incrementer for each half
     - the write data runs along bank 0's pin edge
     - 89 by 90
     - none at the spectrum; 45 tracks beside the top of the event stack,
       30 in the ADC strip
   * - 3. each pair of banks gets its own word, half and data fields, zero
       while the pair has no command
     - the shared command nets over the stack, which the second report
       showed on long vertical wires west of and over the banks
     - 68 by 75
     - 46 tracks in the ADC strip beside group 1, 12 in the corridor
       beside the top of the event stack, 17 on one column over bank 0
       that has a single track

The third attempt is the design. Its remaining overflow is not at the
spectrum. The ADC strip beside group 1 is 25.44 um wide, and its rows are
filled by the group's 56 input registers, their port buffers, antenna
diodes and the two delay cells that each ADC input needs for hold, so
their wires run along the strip. That strip and the event stack's corridor
were in release 1.0's report too (9 and about 80 tracks). The row
``top_global_route`` stays in ``signoff/pending`` with these figures,
since the plan's bar of no overflow is not met. Every overflowing edge has
free tracks, and detailed routing ends with no violation.

Nets between the channels
-------------------------

``make spectrum-crossings`` counts the nets that have pins in both
spectrum pairs, and those with pins both inside and outside the stack:

.. list-table::
   :header-rows: 1

   * - Layout
     - Between the pairs
     - Between the stack and the top region
   * - release 1.0, clean build of d4e5e12
     - 197 (7 clock)
     - 281 (37 clock)
   * - attempt 3, routed
     - 125 (7 clock)
     - 171 (16 clock)

Of the 125, 55 are answer bits of single banks and 50 are gates' nets of
the command fields, since the placer puts the gates that form a pair's
fields and join the answers inside the channels. They run over the banks
on Metal5 and TopMetal1, which the macros leave free.

Function and timing
-------------------

The bench is locked for this release, and every run passes unchanged on
the new RTL, the workload at 249.9 events per 1,000 cycles. The synthesis
gives 44,582 cells and 9,513 flip-flops (release 1.0: 43,502 cells), the
128 new flip-flops being the second write data register of each bank.

.. list-table::
   :header-rows: 1

   * - Check (working build)
     - Result
   * - sign-off ``coverage``, ``mutants`` on ``pur_top``
     - pass, 2 of 2 mutant items
   * - equivalence of the top's final netlist with the RTL
     - equivalent
   * - flow, after detailed routing and the final stage
     - setup +0.201 ns (slow), hold +0.067 ns (fast), 0 router violations
   * - partition DEF and GDS, both builds
     - SHA-256 equal to release 1.0's clean build
   * - ECO top's DEF against the frozen top's
     - equal (7fd31082d64a7e82)

Sign-off on the working build
-----------------------------

Whole sign-off runs on the working build, from the same layouts that the
clean run rebuilds:

::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS pur_top_eco: 31 passed; not applicable: rebuilt, faults, record

The first runs of both tops failed two checks, both expected from the
change. ``levels`` found the partitions' reports older than
``rtl/pur_spectrum.sv``, which the partitions' bench reads, and ``record``
found the top's cell area, synthesized cells and timed endpoints more
than 2% from release 1.0's. The partitions were signed off again, and the
tops' figures recorded with ``--record``.

.. list-table::
   :header-rows: 1

   * - ``pur_top``
     - Release 1.0
     - Release 1.1
   * - setup, slow corner
     - +0.260 ns
     - +0.384 ns
   * - hold, fast corner
     - +0.077 ns
     - +0.034 ns
   * - cell area
     - 997,628 um2
     - 1,022,716 um2
   * - power, with four partitions
     - 183.1 mW
     - 183.6 mW
   * - static drop, VDD
     - 0.259%
     - 0.391%
   * - hold cells (flow)
     - 1,016
     - 1,816

The worst hold path at sign-off runs from bank 3's write data register
``data_low[6]`` to its macro's ``A_DIN[6]`` at the fast corner, the case
of the review's row S13-4. The flow's SRAM hold step put 101 delay cells
at the spectrum SRAM inputs and left none under 0.05 ns by its own
extraction, against +0.034 ns at sign-off. About 400 of the added hold cells sit in
front of the livetime counters, whose clock arrivals moved with the new
placement; that cause was not traced further.
