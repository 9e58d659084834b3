Top sign-off
============

The top now runs through a final stage to a merged GDS. Before global
routing a diode is placed beside each partition input and beside each top
input that a partition output drives (1,004 cells), because the
partition's abstract carries no antenna areas. The GDS merges the kit's
cells, both SRAMs and the partition's own GDS, and is written without
timestamps, so that an unchanged layout gives an unchanged file. The
routed top netlist proves equal to the RTL, with the partitions and SRAMs
compared at their pins.

The partition's GDS is now written without timestamps, so the partition
was rebuilt and signed off again in a whole run. It gave SIGNOFF PASS with
the figures of its earlier pass (setup +0.325 ns, hold +0.088 ns), and the
top's sign-off reads that run for its check ``levels``.

Clock arrival at the ADC strip
------------------------------

The own clock arrival measurement (``make targets``) showed the ADC strip
registers receiving ``clk`` 0.56 ns before the mean of the top's registers
at the slow corner (2.383 against 2.988 ns). The sign-off's clock check
allows registers on port paths 0.5 ns at a level with macros. At placement
the same registers read within 0.1 ns of the mean, so the difference lies
between the placement estimate of the tree and the extracted wires. The
top's detailed routing stage now puts a delay cell ahead of the buffer of
every leaf net whose registers arrive more than 0.25 ns early, on the
extracted wires. That took 29 cells in one round, and the earliest register
was then 0.33 ns early (layout of commit e3a2d45). On the layout of the
third run it is 0.32 ns early (3.116 against 3.440 ns, ``make targets``).
The ``aclk`` registers there arrive 0.26 ns before the mean of ``clk`` at
the slow corner, because the routed leaf delays and the routed wires moved
``clk`` after the tree step had balanced ``aclk`` to it. Sign-off's clock
check passes with both.

Global routing
--------------

The top's global route leaves 273 gcell edges over their adjusted capacity
by 330 tracks, mostly in the spectrum pair channels, where the capture
flip-flops, the hold cells and the read-modify-write datapath meet:

::

   [INFO GRT-9010] 273 gcell edges exceed the adjusted capacity by 330 tracks; all have free tracks.

Every such edge still has free tracks, and detailed routing ends with no
violation, but the plan's bar of no overflow is not met. The item stands
in ``signoff/pending``.

First whole run
---------------

The first ``signoff run signoff/pur_top.toml`` (on the layout of commit
e3a2d45) passed 27 checks and failed three:

::

   FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]
                      what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], ...
   FAIL  electrical   fail port_buffers: 115 ports meet logic with no buffer or pad
                      between: aresetn, evt_data[0], evt_data[10], ...
   FAIL  drc          fail rule/NW.b1: 143 of '5.1.NW.b1 : Min. PWell width between
                      NWell regions (different net) is 1.8 um' at (2541.00, 2063.88)
                      fail rule/NBL.d: 1 at (2541.03, 1520.00)

The byte-offset bits of the word-aligned AXI4-Lite addresses are ignored by
the specification, and are now listed as unread inputs with that reason.
The top had no port buffers, and now buffers every port as the partition
does. The well violations lie in a column at x = 2541 um, which is the west
side of the spectrum banks: the rows there ended 1.44 um from the macro,
the partitions' halo, and the cells' n-wells came closer than 1.8 um to
the banks' own wells. The rows beside every top SRAM now end 4.8 um from
it (277 rows shortened). The event buffers gave no violation at 1.44 um.

Two faults of the flow came out at the same time. A build from a clean
checkout laid the top out on the partition's outline view, because the
real views did not exist yet when make read the makefile, so the flow
check in that build found 576 unconstrained scan outputs. The top now
always waits for the partition's views. And with the scan pins' 3.3 ns
budget on ``scan_en`` and ``test_mode`` in the flow constraints, the reset
tree behind ``test_mode`` missed by 0.99 ns. Both change only under the
25 MHz test clock, so the flow constraints give them the whole period.

The second run (commit 0b7571d) passed 29 checks and failed drc alone,
with 5 of rule NW.b1 at the corners of spectrum banks 1 and 2 and of two
event buffers:

::

   FAIL  drc          fail rule/NW.b1: 5 of '5.1.NW.b1 : Min. PWell width between
                      NWell regions (different net) is 1.8 um' at (2541.00, 1866.57)
                      in pur_top, (2541.00, 1746.97) in pur_top, ...

The rows in the band above and below each macro still ended 1.44 um west
of it, so a cell's well met the macro's well across the corner. The rows
within 4.8 um of a macro's height now end 4.8 um from its west side too
(294 rows). The third run, on the layout of commit 59ea4dc, gave
SIGNOFF PASS:

::

   PASS  drc          3 of 3 items passed, 3296 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.49181 hold_slack_ns=0.10468 ... power_mw=181.43
   SIGNOFF PASS pur_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
     - Third run
   * - checks failed
     - structure, electrical, drc
     - drc
     - none, SIGNOFF PASS
   * - setup, worst of modes and corners (ns)
     - +0.170
     - +0.502
     - +0.492
   * - hold, worst of modes and corners (ns)
     - +0.099
     - +0.110
     - +0.105
   * - DRC violations
     - 144
     - 5
     - 0
   * - cell area (um2)
     - 1,025,090
     - 1,008,900
     - 1,013,600
   * - power at the workload (mW)
     - 181.2
     - 180.8
     - 181.4

Flat timing across the levels
-----------------------------

``make flat-timing`` on the final netlists of both levels, with the
partition's SPEF read for each instance, gave on the layout of the third
run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst crossing, setup / hold (ns)
   * - func, slow
     - +0.034
     - +0.300
     - +1.217 / +0.460
   * - func, fast
     - +2.104
     - +0.090
     - +4.653 / +0.200
   * - shift, slow
     - +6.122
     - +0.300
     - +34.551 / +0.460
   * - shift, fast
     - +6.458
     - +0.090
     - +37.987 / +0.200

The worst setup path lies inside a partition and equals the partition's
own +0.033 ns. The partitions' registers see ``clk`` 0.31 ns before the
top's at the slow corner (means of 3.132 and 3.440 ns), where the plan
wants them together. The partition's timing view gives an insertion delay
larger than its registers' arrival measured flat, and the top's tree feeds
the partition pins by that figure. This costs setup on paths from the top
into a partition, which keep at least +1.2 ns, and is not mended.

Own checks
----------

On the same layout ``make scan-shift`` traced and shifted all 29 top
chains (16 through the partitions of 558 flip-flops each, 11 of 767, one of
757 and the ``aclk`` chain of 95) and the partition's 4 chains, and ``make
reset-x`` found no unknown control output at either level from the fifth
cycle after reset. Each check's test on faulty inputs passes (``make
test-NAME``).

What was not run
----------------

The stricter antenna deck that would show antenna faults behind the
partition edge in the top's GDS was not run, because the diodes are placed
by rule and the run takes over half an hour.

``make signoff`` was not run as one command. Its steps were run one by
one on the same layouts: the partition's whole run, the top's whole run,
``make flat-timing``, ``scan-shift``, ``reset-x`` and ``targets``, which
gave 14 passed and 48 figures reported without a bound.
