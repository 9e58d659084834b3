Partition respin
================

Release 1.5 builds the partition ``pur_group`` again from its RTL, with
its pins from a plan, its clock gates open during reset, its data nets
held to the top's transition limit, and the late change's new flip-flops
clocked from the frozen tree. The outline, the pins, the SRAM places and
the power grid are release 1.4's. The top is built again on the new
partition's views. Figures are the flow's own unless a line names the
sign-off, and come from the build of the release commit (runs record
*Release*) unless a line names an attempt.

Pins and outline
----------------

The partition's 248 pins are placed from ``flow/pur_group/pins.csv``,
which ``scripts/pin_plan.py write`` took from release 1.4's routed
partition. The floorplan no longer runs the pin placer and no longer sizes
the core from the cell area: the core width is the frozen 1,956.96 um.
Both builds' routed partitions match the plan pin for pin (``make
pin-plan``, ``make pin-plan-eco``), and the new LEF differs from release
1.4's only in antenna figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - cell area with flip-flops as scan flip-flops
     - 220,226 um2
     - 220,243 um2
   * - starting utilization, cells and SRAMs over the core
     - 61.99%
     - 61.99%
   * - final utilization (design area over the core)
     - 66.0% (644,544 um2)
     - 66.3% (647,055 um2); the late change 67.9% (663,078 um2)
   * - cells placed, sign-off
     - 14,440
     - 15,065; the late change 16,115

Transition limit
----------------

The partition's constraints now carry ``set_max_transition 0.6`` in both
modes, and the flow repairs to 0.55 ns. On the sign-off's extraction at
the slow corner the slowest pin now switches in 0.405 ns
(``_08828_/B1``), against 790 pins over 0.6 ns and 1.63 ns at the
slowest in release 1.4.

The gap between the flow's and the sign-off's readings did not close.
``make worst-ends`` lists the 20 worst setup ends on both extractions:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, ns)
     - Release 1.4
     - Release 1.5
   * - worst end, flow
     - +0.033 (``g_lane[2]...fast[17]``)
     - +0.043 (``g_lane[2]...fast[17]``)
   * - the same end, sign-off
     - +0.101
     - +0.116
   * - worst end, sign-off
     - +0.101
     - +0.116 (the same end)
   * - mean gap over the flow's 20 ends
     - 0.065
     - 0.073

Both lists in full, release 1.4's from its clean build with a sign-off
run of its partition alone (``signoff run --only slack``), release 1.5's
from the release build:

Release 1.4 (commit 9ffaebd), the flow's 20 worst ends in the flow's order:

.. list-table::
   :header-rows: 1

   * - End (D pin)
     - Flow
     - Sign-off
     - Gap
     - Sign-off rank
   * - ``g_lane[2].u_lane.u_fast.fast[17]``
     - +0.033
     - +0.101
     - +0.068
     - 1
   * - ``g_lane[3].u_lane.u_trap.trapezoid[20]``
     - +0.043
     - +0.105
     - +0.062
     - 2
   * - ``g_lane[3].u_lane.u_fast.fast[17]``
     - +0.058
     - +0.122
     - +0.064
     - 3
   * - ``g_lane[2].u_lane.u_fast.fast[16]``
     - +0.070
     - +0.136
     - +0.066
     - 4
   * - ``g_lane[0].u_lane.u_fast.fast[17]``
     - +0.078
     - +0.148
     - +0.070
     - 5
   * - ``g_lane[3].u_lane.u_fast.fast[16]``
     - +0.087
     - +0.165
     - +0.077
     - 6
   * - ``g_lane[2].u_lane.u_trap.trapezoid[20]``
     - +0.147
     - +0.225
     - +0.078
     - 9
   * - ``g_lane[3].u_lane.u_trap.trapezoid[19]``
     - +0.149
     - +0.208
     - +0.059
     - 7
   * - ``u_regs.cfg_rdata[31]``
     - +0.153
     - +0.223
     - +0.069
     - 8
   * - ``g_lane[0].u_lane.u_trap.trapezoid[20]``
     - +0.173
     - +0.255
     - +0.082
     - 11
   * - ``g_lane[1].u_lane.u_baseline.baseline[28]``
     - +0.176
     - +0.255
     - +0.079
     - 12
   * - ``g_lane[1].u_lane.u_fast.fast[17]``
     - +0.178
     - +0.244
     - +0.066
     - 10
   * - ``g_lane[1].u_lane.u_trap.trapezoid[20]``
     - +0.196
     - +0.259
     - +0.063
     - 13
   * - ``g_lane[3].u_lane.u_baseline.trap[3]``
     - +0.225
     - +0.279
     - +0.054
     - 14
   * - ``g_lane[3].u_lane.u_baseline.trap[15]``
     - +0.226
     - +0.280
     - +0.054
     - 17
   * - ``g_lane[3].u_lane.u_baseline.trap[1]``
     - +0.227
     - +0.280
     - +0.053
     - 16
   * - ``g_lane[3].u_lane.u_baseline.trap[4]``
     - +0.229
     - +0.280
     - +0.051
     - 15
   * - ``g_lane[0].u_lane.u_baseline.baseline[28]``
     - +0.237
     - +0.319
     - +0.083
     - not among its 20
   * - ``g_lane[3].u_lane.u_baseline.trap[18]``
     - +0.241
     - +0.300
     - +0.059
     - 20
   * - ``g_lane[3].u_lane.u_baseline.trap[6]``
     - +0.241
     - +0.293
     - +0.051
     - 18

The sign-off's own 20 hold 19 of these; it adds ``g_lane[3].u_lane.u_baseline.trap[8]`` (+0.295).

Release 1.5, the flow's 20 worst ends in the flow's order:

.. list-table::
   :header-rows: 1

   * - End (D pin)
     - Flow
     - Sign-off
     - Gap
     - Sign-off rank
   * - ``g_lane[2].u_lane.u_fast.fast[17]``
     - +0.043
     - +0.116
     - +0.073
     - 1
   * - ``g_lane[0].u_lane.u_trap.trapezoid[20]``
     - +0.058
     - +0.141
     - +0.082
     - 3
   * - ``g_lane[0].u_lane.u_fast.fast[17]``
     - +0.062
     - +0.132
     - +0.070
     - 2
   * - ``g_lane[3].u_lane.u_trap.trapezoid[20]``
     - +0.078
     - +0.158
     - +0.080
     - 5
   * - ``u_regs.cfg_rdata[31]``
     - +0.085
     - +0.148
     - +0.063
     - 4
   * - ``g_lane[1].u_lane.u_trap.trapezoid[20]``
     - +0.112
     - +0.176
     - +0.064
     - 7
   * - ``g_lane[3].u_lane.u_fast.fast[17]``
     - +0.112
     - +0.174
     - +0.062
     - 6
   * - ``g_lane[1].u_lane.u_fast.fast[17]``
     - +0.135
     - +0.208
     - +0.074
     - 8
   * - ``g_lane[2].u_lane.u_trap.trapezoid[20]``
     - +0.140
     - +0.224
     - +0.084
     - 10
   * - ``g_lane[0].u_lane.u_fast.fast[16]``
     - +0.152
     - +0.222
     - +0.070
     - 9
   * - ``g_lane[0].u_lane.u_trap.trapezoid[19]``
     - +0.165
     - +0.248
     - +0.082
     - 11
   * - ``g_lane[3].u_lane.u_trap.trapezoid[19]``
     - +0.189
     - +0.268
     - +0.079
     - 12
   * - ``g_lane[2].u_lane.u_fast.fast[16]``
     - +0.209
     - +0.277
     - +0.069
     - 13
   * - ``g_lane[3].u_lane.u_baseline.baseline[28]``
     - +0.217
     - +0.308
     - +0.091
     - 14
   * - ``g_lane[1].u_lane.u_baseline.baseline[28]``
     - +0.250
     - +0.333
     - +0.082
     - 18
   * - ``u_regs.cfg_rdata[30]``
     - +0.261
     - +0.325
     - +0.064
     - 16
   * - ``g_lane[1].u_lane.u_trap.trapezoid[19]``
     - +0.262
     - +0.324
     - +0.062
     - 15
   * - ``g_lane[3].u_lane.u_fast.fast[16]``
     - +0.268
     - +0.327
     - +0.059
     - 17
   * - ``g_lane[1].u_lane.u_fast.fast[16]``
     - +0.282
     - +0.353
     - +0.071
     - 19
   * - ``g_lane[2].u_lane.u_baseline.baseline[28]``
     - +0.294
     - +0.377
     - +0.083
     - 20

The sign-off's own 20 are the same ends.

The worst paths are deep adder chains of small cells (29 stages to
``fast[17]``) whose transitions stay under 0.3 ns, so the limit did not
touch them. On that path the sign-off reads every data stage 0.001 to
0.007 ns faster and the clock paths a few picoseconds faster. Both apply
the same factor of 1.12 to the capacitance at the slow corner, but the
flow's extraction reads the same wires with about 4% more capacitance
(the sign-off's is 0.962 of the flow's, median over the partition's nets
above 5 fF). The resistance now agrees within 1% (below), which widened
the gap slightly, from 0.068 to 0.073 ns on the worst end.

The first layouts of the release showed a second difference. The
platform's RC settings give the cut layers a tenth of the technology
LEF's resistance (Via1 to Via4 2 ohm against 20 ohm) for the estimates,
and the flow's extraction kept that. It read long nets at about half the
sign-off's resistance (nets above 300 ohm: median 2.03 times) and short
ones at a fifth to a seventh. On the first top of the release three data
inputs of event buffer 3 (``A_DIN[27]``, ``A_DIN[23]``, ``A_ADDR[0]``),
each driven by an ``sg13g2_buf_16`` over 1.4 to 1.9 mm of routed wire,
read 0.34 to 0.46 ns in the flow and 0.60 to 0.67 ns at sign-off, over
the macro's own limit of 0.595 ns, and the sign-off's ``electrical``
check failed. The flow now extracts with the LEF's cut resistance, and the
nets read within 1% of the sign-off's resistance. The sign-off's slowest
data pin of the partition is then 0.405 ns and the top's passes every
limit.

Clock gates during reset
------------------------

The gates now open while their reset is held (plan, *Resets*). The
register run from 200 random two-state starts with the reset low from
time 0 (``make random-start``):

.. list-table::
   :header-rows: 1

   * - Sources
     - ``pur_top`` (every register random)
     - ``pur_group`` (the partition's registers random)
   * - release 1.4's RTL
     - 17 of 200 fail (seeds 2, 11, 25, 43, 52, 63, 66, 100, 106, 117,
       125, 148, 162, 178, 180, 184, 185)
     - 142 of 200 fail
   * - release 1.5's RTL
     - 0 of 200 fail
     - 0 of 200 fail
   * - release 1.5's late change RTL
     - 0 of 200 fail
     - 0 of 200 fail

Every failure read ``BASELINE_VALUE`` at its start value. At the
partition level the rest of the design starts at X, so the partition's
reset register alone starts at random, and the reset reaches the lanes
late more often. The gate-level runs (160 starts on the top's final
netlist with the partition's, each build) pass on release 1.4's netlists
as well, because the kit's flip-flop models apply a reset that is low
from time 0. They can't show the fault, and the sign-off's gate-level
runs stand for it there. No failure came from the livetime counters'
gates in release 1.4's RTL either, and why those registers took their
reset values there was not traced. That part of the fix rests on the
RTL's structure, not on a run.

Late change clocks
------------------

The patched netlist joins the change's 116 new flip-flops to the root of
their clock, the trunk or a lane gate's output. Release 1.4 then read
them 0.970 to 1.610 ns after the partition's pin at the slow corner,
against 1.359 to 1.502 ns for the frozen registers. Four attempts on the
first partition layout of the release hung them on the frozen tree
instead (slow corner, arrivals from ``make targets-eco`` and a probe of
the same session that splits new and frozen registers):

.. list-table::
   :header-rows: 1

   * - Attempt
     - New flip-flops
     - Frozen registers, same layout
     - Setup, flow
   * - A: nearest frozen leaf with room, anywhere
     - 1.385 to 1.680 ns
     - 1.377 to 1.674 ns
     - +0.009 ns
   * - B: a leaf only within 5 um of its registers' box, else a copy of
       the leaf buffer at the new flip-flops, fed from the leaf's feed
     - 1.374 to 1.597 ns
     - 1.374 to 1.596 ns
     - +0.015 ns
   * - C: as B, with the copy beside the buffer that it copies, on a feed
       with room
     - 1.406 to 1.613 ns
     - 1.380 to 1.588 ns
     - +0.039 ns
   * - D: as C, with copies of at least ``sg13g2_buf_4`` (kept)
     - 1.406 to 1.589 ns
     - 1.378 to 1.588 ns
     - +0.035 ns
   * - D on the release's partition
     - 1.433 to 1.622 ns
     - 1.408 to 1.620 ns
     - +0.022 ns

In A a far new flip-flop on a leaf buffer of size 2 made the frozen
registers on that leaf 0.12 ns later. In B the copies hung on the gates'
first nets far from their drivers (``clknet_0__00337_`` grew from 0.089 to
0.116 pF), so whole gated branches came later. In C the copies of size 2
drove the wire to their new flip-flops slowly. D keeps the new
flip-flops within 0.002 ns of the frozen registers' range of the same
layout. That range lies later than in the frozen build (1.385 to
1.583 ns on the release's partition), for every register: the registers'
mean moves by 0.036 ns at the slow corner and 0.013 ns at the fast one.
``clknet_0_clk`` keeps the same wire to the byte and the same loads in
both builds, yet reads 0.151 pF in the frozen build and 0.162 pF in the
change's: the change's new and rerouted wires run beside the tree and add
coupling. The top can't follow that shift, so ``make targets-eco`` now
holds the late change's partitions to 0.15 ns of the top's mean.

.. list-table::
   :header-rows: 1

   * - The change on the layout
     - Release 1.4
     - Release 1.5
   * - cells added, removed, resized, placed again
     - 794, 20, 118, 36
     - 1,068, 18, 236, 31
   * - nets routed again
     - 1,708
     - 2,231
   * - new flip-flops moved to frozen leaves, leaf copies
     - none, 23 copies from the fanout split
     - 101, 23 copies (no split needed)

The change's repair grew when the extraction took the cuts' full
resistance: on the release's first partition, with the old extraction,
it had added 834 cells, resized 82 and routed 1,678 nets again. The
patched logic's long nets now read their real resistance, and the repair
buffers and resizes more of them to reach its margins.

The top on the new partitions
-----------------------------

The top's constraints, floorplan and pin plan are unchanged. Its RTL
changed only by the livetime gates' reset term, which changed its
synthesized netlist (SHA-256 4a7a1c8d to fbe35c95, proved equal to
the RTL by ``make pur_top-equiv``, EQUIVALENT). Two flow changes followed from what the first build showed.

- Global placement left 253 top cells over the partitions, where no row
  is. Legalizing put most of them east of the column, but three (a
  livetime counter flip-flop and two group read-data flip-flops at x = 858
  to 948 um) went to the ADC strip, the nearest rows to their west, 900 um
  from their logic. Their 15 nets ran round the column's north end, and
  the global route reported 343 edges over capacity by 629 tracks, 272
  of them along the north edge. The top now moves each such cell to the
  column's east edge at its own height before legalizing
  (``flow/pur_top/column_cells.tcl``): 20 edges by 23 tracks.
- The tree builder left aclk's 13 leaf buffers on the port itself, and
  the port's delay cells then drove all 13 (fanout 13, 0.81 ns slew at
  the leaves; ``make pur_top-check-flow`` failed). The ports' loads are
  now shared among buffers of at most 8 loads before the delay cells go
  in.

.. list-table::
   :header-rows: 1

   * - Top (release runs)
     - Release 1.4
     - Release 1.5
   * - synthesized netlist, SHA-256
     - 4a7a1c8d
     - fbe35c95
   * - setup / hold, sign-off, both builds
     - +0.171 / +0.023 ns
     - +0.274 / +0.056 ns
   * - hold cells (``make hold-cells``): ADC inputs, SRAM inputs,
       livetime, partition ports, others
     - 480: 225, 7, 55, 49, 144
     - 510: 225, 4, 63, 104 (101 pads), 114
   * - global route, edges over capacity; after the reroutes
     - 12 by 12 tracks; 12 by 12
     - 49 by 56 tracks; 14 by 14
   * - IR drop, partition + top, frozen build, VDD / VSS
     - 0.407 / 0.469%
     - 0.385 / 0.425%
   * - power, partition and top, frozen build
     - 30.2 and 185.6 mW
     - 30.4 and 186.6 mW
   * - power, partition and top, ECO build
     - 30.9 and 188.3 mW
     - 31.1 and 189.5 mW

The global route's 49 edges all lie in the event stack's upper pair
channel and at its west mouth, where release 1.4 had 11 of its 12. The
builds of the top in this release had 343 edges over capacity (before
the column cells were moved), then 20, 21 and 49 as the partition's
views changed, so the count follows the placement around that channel.


Not checked
-----------

The gap between the flow's and the sign-off's readings was traced on one
path only. The gate-level random starts can't fail on the fault that they
look for. The coupling shift of the late change was measured on one net
and through the arrivals, not per net.
