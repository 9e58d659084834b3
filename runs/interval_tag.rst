Interval tag
============

An event near the start of a live interval carried the tag of the
interval before, while ``TRIGGERS`` had already counted its trigger in
the new one. The fault was in the top's RTL, which both builds share.
This record covers the bench run that shows it, the mend, and the new
top layout that the mend needed.

Fault and cause
---------------

The specification (*Livetime*) gives an event the tag of the interval in
which ``TRIGGERS`` counted its trigger. ``pur_livetime`` counts a trigger
from its input register, at the tree's cycle 1, and steps the tag at the
edge where its counters restart. ``pur_event_pending`` takes the tag when
the trigger reaches the tree's decision at cycle 3, but passed it through
three registers, as if the right tag were the one at the top's input.
The tag therefore reached the pending events two cycles after the
counters had started the new interval, and the triggers that reached the
top in the first two cycles of an interval were split. One register of
delay lines the two up (``TAG_DELAY`` 3 to 1, commit 81dd007), and the
comment above it now gives the reason. No other unit makes the same
assumption: the timestamp's offset is derived from the trigger's own
path and the bench's timestamp checks pass, and nothing else reads the
tag.

Bench run
---------

The new bench run ``interval`` writes ``INTERVAL`` at every ``clk`` edge
from 14 before to 18 after a trigger's arrival at the top, on both
``aclk`` phases (one ``adc_valid`` gap moves the samples from between
``aclk`` edges onto them), 33 positions with one event each. At every
position it checks that ``SNAP_TRIGGERS`` and ``TRIGGERS`` count the
trigger once, that the event's tag names the same interval, and that
both equal the reference model. The model now applies an ``INTERVAL``
write at the edge where it acts (third ``clk`` edge after the AW and W
handshake, specification *Registers*) and moves the triggers that reach
the top after that edge, ten cycles after their sample, into the new
interval with their events' tags. The run was written from the
specification by another author than the mend's. The late change's
bench patch was rebased on it, and its combined run now starts with the
interval run, since the sign-off takes twelve bench runs at most.

.. list-table::
   :header-rows: 1

   * - Sources
     - Frozen build
     - ECO build
   * - release 1.5's RTL
     - fails at 2 of 33 positions: arrival -5 (samples between ``aclk``
       edges) and -4 (on them), 6 errors
     - the same 2 positions
   * - the mend
     - passes, 0 errors, 19,364 cycles
     - passes, with the four hold-off parts after it
   * - the mend with the tag one cycle early (a scratch copy)
     - fails at arrival -3, samples between ``aclk`` edges
     - not run
   * - the mend, bench with the untimed model (a scratch copy)
     - 33 errors at the 11 positions counted in the new interval
     - not run

Lines from the failing run on release 1.5's RTL, frozen build::

   ERROR 20182000: handshake at arrival -5, samples between aclk edges: TRIGGERS counts the trigger in the new interval, its event carries tag 9 of the old one
   ERROR 84249000: handshake at arrival -4, samples on aclk edges: TRIGGERS counts the trigger in the new interval, its event carries tag 43 of the old one
   PROGRESS 125752000: counters and tag disagree at 2 offsets -5 -4

The simulator named in ``tools/README.rst`` gives the same two positions
on the frozen build's RTL and passes on the mend. Every other bench run
passes unchanged in both builds, with the mend and without it.

Top layout
----------

The mend removes the two delay stages' 12 flip-flops. The synthesized top
netlist changed (9,513 to 9,501 flip-flops) and ``make pur_top-equiv``
proves it equal to the RTL. The top was laid out again by a new run of
its flow, not by an ECO on the routed top. The frozen build's database is
what ``make`` rebuilds from the RTL and the scripts, the top's flow runs
in minutes, and the partitions' views did not change. The late change's
top is made from the new routed top as before, and its DEF equals it
(``make eco-top-unchanged``). No script or patch of an earlier layout
became unneeded.

The first layout (run A) failed the sign-off's ``electrical`` check at
both top levels on one SRAM data pin::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_event_path.g_writer[3].u_writer.u_buffer.u_macro/A_DIN[25] 0.5981 ns (at most 0.5952)

The flow had seen it. Its own extraction read the pin's rising edge at
0.598 ns as well, and each of the three routed repair rounds left it
unchanged, each reporting that it could not meet the limit at that
driver (``tools/README.rst``, *Routed repair*)::

   detail route: 7 load, slew and fanout misses

Event buffer 3's write-data register was placed about 200 um north of
the macro, whose pins face the pair channel to the south, and it drives
the pin through an inverter pair that the setup repair added north of
the macro. The macro stands flush with the die's east edge, so the
router took the net round its west end: 1,583 um of wire for a driver
150 um from the pin. The routing stage's repair upsized the driver to an
``sg13g2_inv_4``, and the three repair rounds after detailed routing
changed nothing more. The other six misses were ``aclk`` tree pins at
0.59 ns, under the constraints' 0.6 ns.

An earlier reading of this failure blamed the gap between the two
extractions (commit 120051c, which set the target to 0.53 ns). That was
wrong: both read the net's capacitance within 0.5% and the pin within
0.001 ns. Run C kept 0.55 ns and added a load and transition repair on
the global route's wires, to buffer a detoured net before detailed
routing. It inserted 282 buffers but left the same pin at 0.759 ns
and A_DIN[23] at 0.605 ns, each on a net of about 1.5 mm round the same
macro, and setup fell to +0.088 ns in the flow, so it was not kept. Run B
repairs to 0.53 ns. Its repairs put a buffer beside the pin (a 34 um
net) and the flow ended with no miss. The event buffers' input nets are
still long in run B (up to 771 um, 45 of them over 400 um, against 22 in
run A), and every one of them meets the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Run A (0.55 ns)
     - Run C (0.55 ns, global route repair)
     - Run B (0.53 ns)
   * - flow setup / hold, slow corner
     - (not kept)
     - +0.401 / +0.238 ns
     - +0.088 / +0.214 ns
     - +0.417 / +0.233 ns
   * - flow hold, fast corner
     - (not kept)
     - +0.081 ns
     - +0.081 ns
     - +0.076 ns
   * - global route: edges over capacity by tracks
     - 49 by 56
     - 8 by 8
     - 8 by 8
     - 5 by 5
   * - reroutes after the routing stage's and the routed repairs
     - 14 by 14
     - 3 by 3, then 1 by 1
     - 7 by 7, then 1 by 1
     - 2 by 2, then 1 by 1
   * - misses left by the routed repair
     - (not kept)
     - 7
     - 8
     - 0
   * - cell area
     - 1,040,128 um2
     - 1,032,817 um2
     - 1,041,916 um2
     - 1,042,720 um2
   * - sign-off ``electrical``
     - pass
     - fail, A_DIN[25] at 0.598 ns
     - not run
     - pass
   * - sign-off setup / hold
     - +0.274 / +0.056 ns
     - not taken
     - not taken
     - +0.480 / +0.068 ns

The 0.53 ns target does not remove the cause. It gave the repairs room
enough on this placement, and the placement of the event buffers'
input registers on the far side of their macros stays open (README,
*Open*). Putting those registers in the pair channels, beside the pins,
would mend it where it starts.

The global route's count fell without a change aimed at it. Over the
earlier releases it followed the placement around the event stack's
upper pair channel, and this layout moved that placement again.

Sign-off
--------

The release run, its verdict lines, hashes and the figures shared with
release 1.5's run are in runs record *Release*, section *Release 1.6*.
Figures that it does not table, from the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - slowest pin at the top, slow corner
     - 0.489 ns
     - 0.477 ns
   * - top cell area
     - 1,040,128 um2
     - 1,042,719 um2
   * - ECO partitions' clock means against the top's, slow corner
     - +0.041 to +0.135 ns
     - +0.107 to +0.141 ns (bound 0.15 ns)
   * - top coverage, lines / branches
     - 1,123 of 1,127, 456 of 459
     - 1,122 of 1,126, 456 of 459
   * - top mutants caught, frozen / ECO
     - 26 / 27 of 30
     - 26 / 27 of 30

The top's clock tree came out 0.25 ns shorter than release 1.5's
(register mean 2.611 against 2.863 ns at the slow corner, flat
sessions) and feeds the partitions relatively later, by +0.070 to
+0.105 ns in the frozen build (release 1.5: +0.006 to +0.101 ns), so the
ECO partitions' means moved toward their 0.15 ns bound. u_group2 is
0.009 ns inside it.

Not run or not checked
----------------------

- The bench run covers one lane (lane 6), one step and one filter
  setting, with one trigger per interval. ``ACCEPTS`` and ``LIVE`` are
  not timed exactly by the model near an interval's start, since the
  specification gives no top-level cycle for them.
- The run places each handshake by the slave's idle timing and checks
  the place at every position, but does not derive it from the
  specification.
- Run A was not taken through sign-off after ``electrical`` failed.
- Run C was not taken through sign-off, since its own flow ended with a
  pin over the SRAM's limit.
- In the late change's combined bench run, an interval part that reached
  40 errors would end the run before its hold-off parts.
- ``make hold-cells`` on the working build, whose DEF equals the release
  run's, counts 533 hold cells (release 1.5: 510): ADC inputs 226, SRAM
  inputs 7, livetime counters 57, partition ports 115 (113 pads), others
  128.
