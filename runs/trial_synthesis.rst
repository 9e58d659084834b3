Trial synthesis
===============

The first synthesis of the complete RTL, at both levels, flat, from the
slow corner's Liberty (1.08 V, 125 C) with the technology LEF for wire
loads, at 6.666 ns. The counts come from the netlist summary of the flow's
synthesis stage (``build/LEVEL/1_synth.summary``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (um2)
     - With scan flip-flops (um2)
     - Plan
   * - ``pur_group``
     - 10,399
     - 2,232
     - 20
     - 187,829
     - 220,226
     - 25,000 cells, 0.33 mm2
   * - ``pur_top`` (partitions as macros)
     - 43,007
     - 9,289
     - 81
     - 767,070
     - 901,902
     - 28,000 cells, 0.55 mm2

``LANES`` is 4, the largest value that the plan allows, and the partition
still synthesizes to 42% of the planned cell count, so ``LANES`` stays at
4. The fast filter's delay line (17 samples of 14 bits in each lane) is
most of the partition's flip-flops.

The top is 54% over its planned cell count and 64% over its planned cell
area (review R9). The livetime counters and their snapshots take 3,264
flip-flops and 11,863 cells, and the event path 5,088 flip-flops. Both
are the specified function (49 counters with snapshots, 32-bit pending
timestamps, queues and heads), so nothing was cut. The small partition
makes up for it: the die comes out at 6.916 mm2 against the 7.0 mm2
limit (the plan's *Outline* section).

The top missed 6.666 ns by 1.23 ns at synthesis in the merge's head-age
comparison, which the tool's sizing and the placer's repair then closed
(+0.598 ns at detailed placement, runs record *First layout*). A plain
32-bit counter missed by 0.12 ns and was split into two 16-bit halves with
a registered carry (``pur_counter``) before this run.
