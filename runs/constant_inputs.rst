Constant inputs and the event corridor
======================================

Release 1.3 changes how the top drives its constant inputs, and keeps a
corridor free of cells beside the event stack. The partition, its layout
and the RTL of both levels are unchanged, and synthesis gives the top the
same netlist as release 1.2 (SHA-256 087e1094).

Constant inputs
---------------

In the routed top of release 1.2, one tie-high cell drove 3,858 inputs,
most of them unused resets of flip-flops, through 762 buffers spread across
the die, and each group's strip tie cell drove its 57 registers through 9
or 10 buffers. The buffers came from timing-driven global placement, which
buffered the two tie nets of the synthesized netlist (1,082 buffers and
inverters on constant nets after placement, 13 of them from synthesis).
The placement repair then gave 1,584 loads a tie cell each and removed 269
buffers, and left the rest. A constant has no timing, so these buffers
served nothing, and runs record *Top routing* names their branches among
the causes of overflow at the strip's end gaps.

The new flow step (plan, *Constant inputs*) runs at the start of the
placement repair. In the clean run of release 1.3 it found 2 tie cells,
1,110 buffers and inverters (8,920 um2) and 5,672 loads, and gave them 859
tie cells: 822 in the top region and 9 or 10 in the strip beside each
group. ``make constant-nets`` on the routed tops of the clean runs:

.. list-table::
   :header-rows: 1

   * - Routed top
     - Release 1.2 (clean run of 5ebe3f9)
     - Release 1.3 (clean run of a711a43)
   * - tie cells
     - 1,590
     - 859
   * - tie cells by fanout
     - 1,586 of 1, 3 of 3, 1 of 8 (through 762 buffers)
     - 523 of 8, the rest 1 to 7 (34 with pins spread over more than
       40 um, the widest 44.2 um)
   * - buffers and inverters on constant nets
     - 800 (6,071 um2)
     - 0
   * - routed wire on constant nets
     - 103,364 um (longest net 1,328 um)
     - 54,852 um (longest net 128.7 um)
   * - cells placed in the top
     - 54,045
     - 53,765
   * - cell area, and its share of the core outside the macros
     - 1,011,083 um2, 47.1%
     - 1,012,470 um2, 47.1%
   * - placed utilization of the top region east of the partitions,
       outside its SRAMs
     - 51.0% (988,839 um2)
     - 50.8% (985,662 um2)

The routed wire of a tie net is longer than its half-perimeter (37,246 um
in all at the repair step), because legalization moves the tie cells and
their loads. The tie rule saves about 13,000 um2 of tie cells and buffers
(attempt 19 placed 52,660 cells in 1,000,966 um2), but the hold cells of
release 1.3 (below) took that back. No constant net reaches a port, crosses a partition or a
channel, and the repair changes no tie cell. The placement repair warns
that it would give the loads of 228 tie cells tie cells of their own, and
keeps them, since the constant nets are kept from it on purpose (the
warning is quoted in ``tools/README.rst``).

Global routing
--------------

Each attempt was judged at global route (stage 10 of the flow, after its
repair and incremental reroute), as in runs record *Top routing*. Release
1.2's clean build logged 9 edges by 9 tracks at the first global route
and 6 by 6 after the incremental reroute; its record gave 7 by 7, from
attempt 15.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cause it answers
     - Overflow, edges by tracks
     - Setup at global route
     - Where the overflow went
   * - 17. release 1.2, with tie cells among their loads and no buffer on
       a constant net
     - the tie nets' branches
     - 1 by 1
     - +0.680
     - beside event buffer 3's west edge, 7 um above its bottom (x 2,614
       to 2,621 um, y 612 to 619 um): 21 of 21 upright tracks, among them
       8 of the writers' read data nets
   * - 18. as 17, with one corridor free of cells 43.68 um wide beside
       event buffers 2 and 3, across the mouth of their pair channel
     - the event corridor, width from the 128 read data nets
     - 8 by 8
     - +0.677
     - 2 at the mouth of the pair channel (horizontal), whose cells could
       no longer spread west; 6 beside the column's east edge at groups
       1, 2 and 3; not kept
   * - 19. as 17, with a corridor beside each of event buffers 1 to 3 as
       wide as the read data nets that pass it, the channel mouths open
     - the event corridor
     - 0
     - +0.502
     - none
   * - 19, with the constraints read again after the routed balancing
       (below)
     - a hold miss hidden from the routed repair
     - 0
     - +0.502
     - none
   * - 20. as 19, with TopMetal1 counted at its routing tracks' pitch,
       corridors of 23.04 and 46.08 um (design review S19-2)
     - the corridor's arithmetic
     - 1 by 1
     - +0.598
     - at the north edge, 36 um west of spectrum bank 3, among the scan
       pins (x 2,506 to 2,513 um, y 2,066 to 2,074 um, horizontal)

In the layout of attempt 17, 241 nets had routes crossing y = 650 um in
the 83 um beside event buffer 3, against about 242 upright tracks (21 in a
7.2 um gcell). 198 of them run from the event stack's pair channels to
cells north of it, 128 of these the writers' read data. Attempt 18 gave
the read data room, but its one box also took the rows at the west end of
the pair channel between buffers 2 and 3, where the nets leave. Attempt 19
gives each buffer its own box and leaves the mouths open (plan,
*Floorplan*), and its global route showed no overflow. The design review
then found that the script had counted TopMetal1 at the technology LEF's
pitch of 2.28 um, where its routing tracks lie 3.28 um apart, so the
corridors held about 61 and 122 tracks for 64 and 128 nets. Attempt 20
reads the pitches from the layout's track grids and widens the corridors
by 0.96 and 2.4 um. The event corridor stays clear, but one single-track
edge appears at the north edge, a place that no change aimed at. Attempt
20 is the design of release 1.3, so ``top_global_route`` stays in
``signoff/pending`` with 1 edge by 1 track.

The detailed-routing stage reroutes the nets that its routed repair
changed (hold cells, clock delay cells and resized drivers) by an
incremental global route before it routes them in detail. In attempt 20
that reroute logs 45 edges by 46 tracks (``reports/11_congestion.rpt``):
40 upright edges within 80 um east of the column's east edge, where the
partitions' output registers feed the top, and 5 in the ADC strip
(release 1.2: none; attempt 17: 2 by 2; attempt 19: 4 by 4). Detailed
routing then ends with no violation. The README lists this.

The late change
---------------

With attempt 19, ``make eco`` moved the frozen top: its ECO top added 207
cells. The late change's session read the frozen top's slow-corner hold as
0.019 ns, under the routed margin of 0.05 ns, and repaired it. The path
runs from ``scan_in[17]`` through its port buffer and one hold buffer to
the first register of that chain in the sum tree, whose clock arrives
0.7 ns after the mean. The flow's detailed-routing stage had reported
0.185 ns for the same layout, because the port budgets refer to the
register that lies nearest the clock's mean arrival when the constraints
are read, and that stage read them before its clock balancing moved the
tree. It now reads them again after the balancing (plan, *Clocks*). The
stage then repaired the path, and ``make eco`` leaves the top the same to
the byte again. The partition, which balances no clock, runs the same
commands, and its DEF and GDS are unchanged. The design review (row
S19-1) found the same dependence in the final stage and the late change's
top, which read the constraints before the routed parasitics and picked
an ADC strip register. Both now read them again on the extracted wires,
and on the layout of attempt 20 the three report the same hold (slow
0.198 to 0.200 ns, fast 0.077 ns).

.. list-table::
   :header-rows: 1

   * - Attempt 19, flow figures (ns)
     - Constraints read once
     - Read again after the balancing
   * - detailed routing stage, slow hold as it reports it
     - +0.185
     - +0.186
   * - final stage, slow setup and hold
     - +0.460, +0.019
     - +0.460, +0.147
   * - final stage, fast setup and hold
     - +2.262, +0.042
     - +2.268, +0.071
   * - cells that the late change adds at the top
     - 207
     - 0

Hold cells and timing
---------------------

Sign-off ``slack`` (``--only slack,electrical``) of the working builds:

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup (ns)
     - Hold (ns)
     - Hold cells (``make hold-cells``)
   * - release 1.2
     - +0.468
     - +0.065
     - 590
   * - attempt 17
     - +0.226
     - +0.065
     - 1,176
   * - attempt 19
     - +0.514
     - +0.058
     - 1,087
   * - attempt 19, constraints read again
     - +0.514
     - +0.074
     - 899
   * - attempt 20, release 1.3 (clean run of a711a43)
     - +0.296
     - +0.077
     - 1,472

Attempt 17's setup fell to +0.226 ns on a spectrum path: the AXI write
strobe ``u_spectrum.bus_write`` drives 117 fF from a size-1 flip-flop, and
two gates of size 1 on the way drive 92 and 108 fF of wire to the northern
banks (slews of 1.26 and 0.87 ns), 9.1 ns of arrival against 9.3. The flow
repairs only paths under its margin, so it left these cells small. In
attempt 19 the worst path is the sum tree's pending sum of lane 9
(``u_pending.sum_right[9]`` to ``pending_sum[9][20]``), and no spectrum
path is among the reported ones.

Attempt 20's setup fell to +0.296 ns on the same kind of path, from the
spectrum's bus bin register ``bus_bin[10]`` through size-1 gates that
drive 167 to 180 fF of wire to bank 2's ``take_data[21]``, with slews up to
1.5 ns. Its flow figure at the final stage was +0.047 ns, above the routed
repair's margin of 0.03 ns, so nothing was resized. The specification's
bar is met, but the top keeps less setup than release 1.2 (+0.468 ns).

The hold cells follow the tree. Release 1.3's 1,472 cells (release 1.2:
590) are 627 at the ADC inputs, 155 at the SRAM inputs (32 of them the
SRAM delay cells), 25 at the livetime counters, 13 at the partition ports
and 652 at other registers. 217 of the last feed the sum tree's input
registers ``trap_c1``, which capture the partitions' trapezoids, and 86
the partitions' read data registers ``group_rdata_q``. At the fast corner
the ADC strip's registers see the clock 0.047 ns after the top's register
mean, where the ADC inputs' hold budget counts from that mean, so every
ADC input needs delay. The four partitions' registers stand 0.007 to
0.041 ns after the top's mean at the fast corner. Why the sum tree's input
registers need more cells than in release 1.2 was not traced; 345 of the
hold cells stand within 90 um east of the column, where those registers
are. The attempts show how far the
count moves with the placement alone: 1,176 in attempt 17, 1,087 and 899
in attempt 19 and 1,472 in attempt 20, with the same netlist and the same
clock settings. Release 1.3 did not aim at the hold cells.

Flat timing, clean runs (``make flat-timing``, ``flat-timing-eco``):

.. list-table::
   :header-rows: 1

   * - Build, mode and corner
     - Release 1.2, setup / hold (ns)
     - Release 1.3, setup / hold (ns)
   * - frozen, ``func`` slow
     - +0.033 / +0.210
     - +0.033 / +0.217
   * - frozen, ``func`` fast
     - +2.278 / +0.045
     - +2.162 / +0.077
   * - ECO, ``func`` slow
     - +0.052 / +0.191
     - +0.047 / +0.191
   * - ECO, ``func`` fast
     - +2.274 / +0.024
     - +2.154 / +0.077

The flat reports (``build/flat_timing*/func_*.rpt`` of the clean runs)
name the worst path of each region:

- Frozen build, slow setup: inside partition 1 in both releases
  (``fast_length_m1_active[2]`` to ``u_fast.fast[17]``, +0.033 ns). The top
  region's worst moved from +0.277 to +0.047 ns on the spectrum bus path
  above (``bus_bin[10]`` to bank 2's ``take_data[21]``).
- ECO build, slow setup: the patched partition's worst stays at +0.052 ns,
  and the same top path at +0.047 ns now sets the figure, so it fell by
  5 ps.
- Fast setup, both builds: ``evt_ready`` into the merge's ``evt_data``
  registers in both releases (+2.278 to +2.162 ns). Its input budget
  counts from the top's register mean, which lies 0.138 ns later at the
  fast corner (0.984 to 1.122 ns) with a wider spread (0.091 to 0.118 ns).
  The capture registers' own arrivals were not compared.
- Fast hold, both builds: release 1.2's worst was the ``evt_data[4]``
  output (+0.045 and +0.024 ns); release 1.3's is ``s_axi_wdata[2]`` into
  ``u_axi_slave.req_wdata[2]`` (+0.077 ns).

The paths that cross between the levels keep at least +1.176 ns of setup
and +0.128 ns of hold.


Pins
----

The top's pins stay on their edges and inside their ranges, and the ADC
pins in their places, but the pin placer, which follows the netlist that
the floorplan holds, put 158 of the 213 in other places along their
ranges: every event and AXI4-Lite pin, ``adc_valid`` and 15 scan pins.
The floorplan stage places the pins after it has dropped the strip tie
cells of release 1.2 and set the corridors' blockages; which of the two
moved them was not traced. The integration notes say so, and the top's
LEF of release 1.3 gives the places.
