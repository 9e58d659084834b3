Top routing
===========

Release 1.1's top left 68 gcell edges over their adjusted capacity by 75
tracks at global route, in three places that the spectrum change had not
aimed at. This record follows each place to its cause, and the top's hold
cells to theirs. The partition, its layout and the RTL of both levels are
unchanged, and synthesis gives the top the same netlist (SHA-256
087e1094).

Causes
------

The flow's congestion report (``build/pur_top/reports/10_congestion.rpt``),
the placement of the cells in each place and a picture of it gave these
causes.

.. list-table::
   :header-rows: 1

   * - Place
     - Overflow in release 1.1
     - Cause
   * - ADC strip beside group 1
     - 46 tracks, upright, at y 660 to 770 um
     - A group's 57 ADC pins span 176.4 um, and one scan flip-flop
       (16.8 um wide) fills a row of the 25.44 um strip, so its 57
       registers took 215 um of rows, and with the port buffers, diodes
       and hold cells (6,499 um2 against 4,488 um2 of strip beside the
       pins) they stood up to 100 um beyond the pins. Their outputs ran
       along the strip to the partition pins, beside three nets of the
       clock tree's upper levels.
   * - corridor beside the top of the event stack
     - 12 tracks
     - The writers' read data and queue nets run north from the two event
       pair channels to the merge along the west side of event buffer 3,
       beside logic placed up to the macro's row gap.
   * - column over spectrum bank 0
     - 17 tracks, 17 edges of one track each
     - Over an SRAM, TopMetal1 is the only upright layer. Its 3.28 um pitch
       leaves two or three tracks in a 7.2 um gcell, and the 15% cut
       rounded one of two away, so alternate columns over the banks had
       one track. Two nets between the engine and the southern pair's
       channel shared one.

Two more causes showed in the attempts below. Under every TopMetal1 strap
the rail via stacks were as wide as the 3 um strap, which covers six
Metal2 and six Metal4 tracks in each row, so each strap's gcell column
had about half the upright capacity of its neighbours (10 or 11 against
19 to 22). And the tie-high net of every flip-flop without a reset, one
cell with 4,354 loads in the netlist, is buffered across the whole top by
767 buffers, and its branches into the ADC strip ran round the column's
ends with the strip's clock, scan enable and scan chain.

Attempts
--------

Each attempt was judged at global route (stage 10 of the flow, after its
repair and incremental reroute), on the report of the one it builds on.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it answers
     - Overflow, edges by tracks
     - Setup at global route
     - Where the overflow went
   * - release 1.1
     -
     - 68 by 75
     - +0.507
     - the three places above
   * - 1. strip 57.12 um wide from its cells, TopMetal1 at full capacity
     - the strip's rows, the single-track columns
     - 9 by 9
     - +0.750
     - none in the strip beside group 1 or over the banks; 1 at the
       strip's north end gap, 1 in the event corridor, 3 on strap
       columns, 4 beside the column near the tree and registers
   * - 2. as 1, with placement that swells cells in crowded gcells
     - local peaks
     - 26 by 26
     - +0.680
     - beside the column and the event stack; not kept
   * - 3. as 1, with a placement density of 0.65 for the region's 61.7%
     - local peaks
     - 12 by 12
     - +0.285
     - spread over the region; not kept
   * - 4. as 1, with TopMetal1 straps 2 um wide
     - the strap columns
     - not reached
     -
     - the grid failed its connection check, since the SRAMs' Metal5
       straps lost their vias to the narrower straps
   * - 5. as 1, with rail vias two cuts wide
     - the strap columns
     - 1 by 1
     - +0.610
     - the strip's north end gap, where the clock, scan enable, scan chain
       and the tie-high net pass
   * - 6. as 5, with a tie cell beside every constant input
     - the tie-high net
     - 4 by 4
     - +0.628
     - the north gap and three more; 5,685 tie cells added; not kept
   * - 7. as 5, with Metal5 open in the channels between partitions
     - the end gaps
     - 3 by 3
     - +0.674
     - the north gap clear; the north edge by the scan pins, the event
       corridor, beside the column; not kept
   * - 8. as 5, with a tie cell of its own in each group's strip
     - the tie-high net in the gaps
     - 2 by 3
     - +0.647
     - the north gap clear; beside the column at groups 1 and 2
   * - 9. as 7 and 8 together
     -
     - 7 by 7
     - +0.609
     - the event corridor and the north edge; not kept
   * - 10. as 5, with the livetime counters fed through one clock entry
     - the hold cells (below)
     - 7 by 7
     - +0.636
     - the event corridor, beside group 1's pins, the north edge
   * - 11. as 10, with cells thinned to 50% beside the partitions' east
       pins and in front of the SRAM channels
     - the column edge and the channel mouths
     - 9 by 9
     - +0.467
     - the north edge, 60 um west of the event stack, beside group 1;
       not kept
   * - 12. as 10 and 8 together
     - both
     - 5 by 5
     - +0.807
     - 3 beside event buffer 3's west side, 1 beside group 1's pins on a
       strap column, 1 in the region west of the spectrum stack
   * - 13. as 12, with cells thinned to 50% in an 80 um band along the
       event stack
     - the event corridor
     - 17 by 17
     - +0.659
     - beside groups 2 and 3 and west of the spectrum stack; not kept
   * - 14. as 12, with a row gap of 15.36 um beside every SRAM
     - the event corridor
     - 4 by 4
     - +0.645
     - the event corridor clear; 3 beside group 1's pins, 1 in the
       region; not kept, see below
   * - 15. as 12, with the tree builder kept from copying the clock
       entry, and the tie and entry nets named apart from their cells
     - the hold cells (below); a gate-level netlist that could not be
       read
     - 7 by 7
     - +0.492
     - 5 in the event corridor beside event buffer 3, 1 at the strip's
       north end gap, 1 beside the livetime counters
   * - 16. as 15, with a row gap of 15.36 um beside every SRAM
     - the event corridor
     - 11 by 11
     - +0.530
     - not kept

Attempt 15 is the design of release 1.2. Attempts 1, 5, 8 and 10 each
removed the place that they aimed at. The last few tracks, one to eleven
in every attempt from 5 on, are single-track peaks that move with each
change of placement or of the tree, most often in the event corridor,
beside group 1's pins and at the strip's north end gap, so the row
``top_global_route`` stays in ``signoff/pending`` with 7 by 7. The
corridor beside event buffer 3 is the place that three attempts aimed at
(11, 13 and 14) and that overflows in most layouts; attempt 14 cleared it
but lost the hold cells that the clock entry had saved (465 in front of
the livetime counters, 2,035 in all, with 8 copies of the entry that the
tree builder had made), and the same row gap on attempt 15 left 11
edges. Attempt 12 left fewer edges (5 by 5) but 1,427 hold cells, and its
netlist named a tie cell and its net alike, which the sign-off's
gate-level reader refused. Every edge has free tracks, and detailed
routing ends with no violation.

Hold cells
----------

``make hold-cells`` counts the top's hold cells by the endpoints they
serve: each cell is followed through buffers and logic to the registers,
macro pins, partition pins or ports that end its paths, and counted at
the nearest. Hold repair's buffers, the SRAM input delay cells and the
buffers that hold repair turned into delay cells are counted apart; the
clock cells of the tree's balancing are not hold cells. Release 1.0 is the
clean build of tag ``v1.0``, release 1.1 that of ``v1.1``, and release 1.2
the working build of commit ad67527 (attempt 15 with the partition
clock fix below).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 1.0
     - Release 1.1
     - Release 1.2
   * - ADC inputs
     - 536
     - 449
     - 304
   * - SRAM inputs
     - 9
     - 263 (101 SRAM delay cells)
     - 11
   * - livetime counters
     - 77
     - 832
     - 40
   * - partition ports
     - 45
     - 65
     - 20
   * - others
     - 382
     - 288
     - 215
   * - total
     - 1,049
     - 1,897
     - 590

The flow's log counted 1,715 hold buffers and 101 SRAM delay cells in
release 1.1, which leaves out 18 buffers from earlier stages and the 63
resized ones.

In release 1.1, 430 of the 442 livetime endpoints that hold repair
mended were paths from a counter's count registers or its scan neighbours
to its snapshot registers. The tree split the counters between two sibling
branches at its third level: ``clkbuf_3_4__f_clk`` and
``clkbuf_3_3_0_clk`` (mean register arrival 1.001 and 0.995 ns at the fast
corner) and ``clkbuf_3_5_0_clk`` (1.107 ns). Launch and capture shared
only two buffers, so the 0.106 ns between the branches and the 5% OCV on
about 0.9 ns of unshared clock path came out of hold. In release 1.0 all
3,330 livetime sinks hung under one branch, with 0.083 ns given back by
reconvergence, and 77 cells sufficed. The counters themselves hardly moved
between the releases; the tree's root moved 730 um south when the
spectrum change altered the sink set. One example in release 1.1:
``gen_counter[41].count[5]`` to ``held[5]/D``, launch clock at 0.941 ns,
capture clock at 1.169 ns, two hold cells of 0.222 ns.

The fix is in the clock tree (plan, *Clocks*). Before the tree is built, a
buffer at the center of the counters' registers and clock gates takes all
721 of their clock pins, so the tree reaches them through one branch and
every count-to-snapshot path shares the clock down to it. The tree builder
may copy that buffer to split its load, which divides the counters again:
with 1 copy (attempt 10) 147 livetime cells were left, with 8 copies
(attempt 14) 465. The buffer is therefore kept from copies, and the
livetime group fell from 832 to 40 cells. The other groups moved with the
new tree and placement, the ADC inputs' 304 mostly at the port buffers
that hold repair made into delay cells. The gain still depends on the
placement: attempt 16, with the same entry and no copies but a wider row
gap, kept 207 livetime cells, which was not traced further.

.. list-table::
   :header-rows: 1

   * - Hold at the fast corner
     - Release 1.1
     - Release 1.2 (clean run of commit 5ebe3f9)
   * - top, sign-off ``slack``
     - +0.034 ns
     - +0.065 ns
   * - flat, frozen build (``make flat-timing``)
     - +0.046 ns
     - +0.045 ns
   * - flat, ECO build (``make flat-timing-eco``)
     - +0.025 ns
     - +0.024 ns

Setup at the slow corner by the same runs: top +0.384 to +0.468 ns,
flat frozen +0.033 to +0.033 ns and flat ECO +0.052 to +0.052 ns
(the flat worst paths lie inside the partition).

In both releases the worst flat hold path is an event port output, here
``evt_data[4]``. Its register sees the clock at 0.897 ns at the fast
corner, about 0.09 ns before the top's register mean (0.984 ns), and the
flat check measures the output budget from a reference register at the mean
of both levels' registers. The flow repairs hold against the top's own
mean, so the flat figure moves with that reference: at commit a932800,
with group 1's registers late, it read +0.023 ns (ECO +0.027 ns), and at
commit ad67527 +0.045 ns (ECO +0.024 ns), 1 ps under release 1.1's. Both
pass.

Partition clock means
---------------------

The first clean ``make signoff`` of the release (commit c42cc67) gave
SIGNOFF PASS at all four levels, but its ``targets`` check failed on one
line in each build:

::

   targets: FAIL clocks: pur_top slow, u_group1 registers in place less top registers (means): +0.234 ns
   targets: FAIL clocks: pur_top slow, u_group1 registers in place less top registers (means): +0.276 ns   (ECO build)

At the tree, each partition's clock pin had got one delay cell, which left
group 1 0.107 ns after the top's register mean by the placement estimate,
and on the routed wires 0.167 ns after it. The balancing step could only add
cells. It now takes out a delay cell that leaves a partition later than
the margin of 0.05 ns, and tries the faster ``sg13g2_buf_8`` where
``sg13g2_buf_4`` would leave it late (commits f004afd and ad67527). The
late change keeps the frozen top's cells in place. On the routed wires
the step took group 1's cell out, and ``make targets`` passes in both
builds. The global route is the same, since the change acts after it.

The clean run of commit 13670a5, whose step removed cells but tried no
faster one, failed the sign-off's gate-level registers run at ``pur_top``:
group 1's four baseline values read non-zero after reset. Its layout
differed from c42cc67's, which passed, only in group 1's clock pin, which
hung on the tree's leaf net with no delay cell, and the equivalence check
found the top equal to the RTL. The layout of ad67527 leaves group 1
without a delay cell as well and passes. Release 1.3 traced the failure
to the sign-off's two-state random start, not to the layout (runs record
*Release*).

Other checks on the new top
---------------------------

Working build of commit ad67527, and the sign-off figures of the clean run
of that commit (runs record *Release*):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence of the top's final netlist with the RTL
     - ``make pur_top-equiv-final`` equivalent on the layout of commit
       f004afd, the clean run's sign-off ``equiv`` passes on ad67527's
   * - ``make pur_top-check-flow``, ``scan-shift``, ``reset-x``,
       ``targets``, ``targets-eco``
     - pass (29 chains; targets 26 passed in each build)
   * - sign-off ``placement``, ``routing``, ``power`` and ``ir`` of
       ``pur_top``
     - pass; 54,045 cells placed, cell area 1,011,083 um2, power
       185.5 mW, drop 0.402%, no router violation (release 1.1: 55,782
       cells, 1,022,716 um2, 183.6 mW, 0.391%)
   * - sign-off ``slack`` with the flow platform's Liberty 0.1.3
       (``-D cell_lib=``, ``--only slack``), ``pur_top`` and
       ``pur_top_eco``
     - +0.550 / +0.081 ns setup / hold at both (release 1.0's top:
       +0.462 / +0.094 ns; not run on release 1.1's)
   * - ``make antenna-strict``, the stricter antenna deck on the top's GDS
     - pass, 0 markers, deck exit 0 after 1,246 s; not run on the ECO top
   * - partitions' DEF and GDS, both builds
     - SHA-256 equal to release 1.0's (d542b5a9, d3055b52 frozen;
       9ccf456b, 174fa7a9 ECO)
   * - ``make eco``, ECO top's DEF against the frozen top's
     - equal (637e85a9)

The scan pins on the north and south edges follow the corridor, which
begins 31.68 um further east, and the top's LEF changed with the column;
the integration notes give the new span.
