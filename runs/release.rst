Release
=======

Release 1.6
-----------

Release 1.6 is commit f4641d1, tagged ``v1.6``. It mends the
live-interval tag of events in the top's RTL and lays the top out again
(runs record *Interval tag*). The partitions and the late change's
partition are release 1.5's, the same to the byte. One ``make signoff
SIGNOFF_CORES=12`` ran on a fresh clone of f4641d1 with an empty
``build/`` and an empty home, with a rehearsal of ``.ci/run`` beside it
for its first 2 minutes. Exit 0 after 2,558 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.043 ns, TNS 0.000, hold +0.222 ns, unconstrained 0, ...: pass
   func fast: setup +2.058 ns, TNS 0.000, hold +0.049 ns, unconstrained 0, ...: pass
   func slow: setup +0.027 ns, TNS 0.000, hold +0.205 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.054 ns, TNS 0.000, hold +0.045 ns, unconstrained 0, ...: pass   (ECO build)
   random start: pur_top rtl: 0 of 200 starts failed
   random start: pur_top gates: 0 of 160 starts failed
   random start: pur_top_eco rtl: 0 of 200 starts failed
   random start: pur_top_eco gates: 0 of 160 starts failed
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, d6faf00b5956db83: pass
   signoff: the command and the own checks ran clean

Every level ran under the release bars, with the two rows of
``signoff/pending`` in place. DEF and GDS SHA-256: partition 661f7a89
and 0eff539f, top d6faf00b and ca3d14e3, ECO partition cb7acf05 and
5f54a500, ECO top d6faf00b and e7932b61. Two earlier clean runs, of
commits 14d653f and 2a0dbdd, which differ from the release in comments
of the top's flow settings, the text of a pending row and documents,
gave the same DEF and GDS at every level and passed as well, in 2,700 s
and 2,569 s. The top's synthesized netlist is new (90a564a0) and ``make
pur_top-equiv`` proved it equal to the RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - top setup / hold, sign-off, frozen and ECO
     - +0.274 / +0.056 ns
     - +0.480 / +0.068 ns
   * - partition setup / hold, sign-off, frozen / ECO
     - +0.116 / +0.090, +0.108 / +0.092 ns
     - the same
   * - flat timing, frozen build, slow setup / fast hold
     - +0.043 / +0.030 ns
     - +0.043 / +0.049 ns
   * - flat timing, ECO build
     - +0.027 / +0.048 ns
     - +0.027 / +0.045 ns
   * - power, top frozen / ECO
     - 186.6 / 189.5 mW
     - 186.6 / 189.5 mW
   * - IR drop, partition + top, VDD / VSS, frozen build
     - 0.385 / 0.425%
     - 0.400 / 0.419%
   * - hold cells at the top (``make hold-cells``)
     - 510
     - 533
   * - top global route, edges over capacity
     - 49 by 56 tracks
     - 5 by 5 tracks
   * - cells placed, top
     - 55,948
     - 55,824

The figures that fell:

- Hold cells: 533 against 510. The partition inputs take 113 pads
  (101), the livetime counters 57 (63), the SRAM inputs 7 (4) and the
  others 128 (114).
- IR drop on VDD: 0.400% against 0.385%, far inside the 3%.
- The ECO partitions' clock means: up to +0.141 ns against the top's
  registers at the slow corner, 0.009 ns inside the 0.15 ns bound
  (release 1.5: +0.135 ns).

``make antenna-strict`` on the working build's top (the same GDS,
SHA-256 ca3d14e3) found 0 markers, deck exit 0, after 907 s, beside the
run of 2a0dbdd. It was not run on the ECO top's GDS in this release.

The tool row ``top_eco_frozen_layout`` was tried again with sign-off
1.6d and gave the same message.

A rehearsal of ``.ci/run`` on a clean clone of the tag ``v1.6``
(f4641d1), with an empty home and no other run beside it, printed "ci:
every step passed" after 1,167 s. One on a clean clone of 2a0dbdd
passed in 1,127 s, with the release run starting beside it for its last
2 minutes.

Release 1.5
-----------

Release 1.5 is commit 566f924, tagged ``v1.5``. It respins the
partition (runs record *Partition respin*): its pins from a pin plan,
its clock gates open during reset, its data nets held to the 0.6 ns
transition limit, the late change's new flip-flops clocked from the
frozen tree, and the flow's extraction with the cuts' resistance of the
technology LEF. The top is built again on the new partition, with the
livetime gates' reset term in its RTL and two changes to its flow (cells
over the column moved east, a clock port's loads shared among buffers).
One ``make signoff SIGNOFF_CORES=12`` ran on a fresh clone of 566f924
with an empty ``build/`` and an empty home, with the end of an earlier
run and the stricter antenna deck beside it for its first half. Exit 0
after 3,226 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.043 ns, TNS 0.000, hold +0.235 ns, unconstrained 0, ...: pass
   func fast: setup +2.196 ns, TNS 0.000, hold +0.030 ns, unconstrained 0, ...: pass
   func slow: setup +0.027 ns, TNS 0.000, hold +0.215 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.187 ns, TNS 0.000, hold +0.048 ns, unconstrained 0, ...: pass   (ECO build)
   registers from X: pur_top pass
   registers from X: pur_top_eco pass
   random start: pur_top rtl: 0 of 200 starts failed
   random start: pur_group rtl: 0 of 200 starts failed
   random start: pur_top gates: 0 of 160 starts failed
   random start: pur_top_eco rtl: 0 of 200 starts failed
   random start: pur_group_eco rtl: 0 of 200 starts failed
   random start: pur_top_eco gates: 0 of 160 starts failed
   pin plan: build/pur_top/final.def: 437 pins on their planned edge, layer and position: pass
   pin plan: build/pur_group/final.def: 248 pins on their planned edge, layer and position: pass
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, d6847df460dd9cfd: pass
   signoff: the command and the own checks ran clean

Every level ran under the release bars, with the two rows of
``signoff/pending`` in place (``top_global_route`` and
``top_eco_frozen_layout``). DEF and GDS SHA-256: partition 661f7a89 and
0eff539f, top d6847df4 and fc2256d0, ECO partition cb7acf05 and
5f54a500, ECO top d6847df4 (the frozen top's DEF) and bda272e6. They equal
the working build's, on which ``make antenna-strict`` and the figures of
runs record *Partition respin* were taken. Synthesis gave the partition a new netlist (a52034e7)
and the top another (fbe35c95); ``make pur_group-equiv`` and ``make
pur_top-equiv`` proved both equal to the RTL (EQUIVALENT).

An earlier run on commit 6cfc46f failed at the late change alone: the
change's partition grew its wire 3.1%, over the record check's 2%, and
the change's top added 15 hold cells at the partition inputs, which the
partition's latency shift had moved under the frozen top's own final
slack. Their rerouted nets left an SRAM address input at 1.05 ns, and
the frozen comparison found 28 changes. The record was renewed and the
change's top now lowers its hold floor by that shift (commits 1eaf041
and 566f924). Its other levels and own checks passed, the frozen build's
figures below are the same in both runs, and the two took 3,257 s and
3,226 s side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - partition setup / hold, sign-off, frozen
     - +0.102 / +0.090 ns
     - +0.116 / +0.090 ns
   * - partition setup / hold, sign-off, ECO
     - +0.113 / +0.087 ns
     - +0.108 / +0.092 ns
   * - top setup / hold, sign-off, frozen
     - +0.171 / +0.023 ns
     - +0.274 / +0.056 ns
   * - top setup / hold, sign-off, ECO
     - +0.171 / +0.023 ns
     - +0.274 / +0.056 ns
   * - flat timing, frozen build, slow setup / fast hold
     - +0.030 / +0.079 ns
     - +0.043 / +0.030 ns
   * - flat timing, ECO build
     - +0.030 / +0.079 ns
     - +0.027 / +0.048 ns
   * - power, partition frozen / ECO
     - 30.2 / 30.9 mW
     - 30.4 / 31.1 mW
   * - power, top frozen / ECO
     - 185.6 / 188.3 mW
     - 186.6 / 189.5 mW
   * - IR drop, partition + top, VDD / VSS, frozen build
     - 0.407 / 0.469%
     - 0.385 / 0.425%
   * - hold cells at the top (``make hold-cells``)
     - 480
     - 510
   * - top global route, edges over capacity
     - 12 by 12 tracks
     - 49 by 56 tracks
   * - cells placed, partition / top
     - 14,440 / 55,437
     - 15,065 / 55,948

The figures that fell:

- Flat hold: the flat session's worst hold is now the event port's
  output ``evt_data[29]`` at +0.030 ns, against its minimum output delay
  of 0, which there counts from the mean clock arrival of every register
  of the flat netlist, the partitions' included. The top's own sign-off
  reads its worst end at +0.056 ns elsewhere. In the ECO build, whose
  partitions are clocked later, the same session reads +0.048 ns. The
  path was not traced further.
- Hold cells: 510 against 480. The partition inputs now take 101 pads
  (49). That count follows the ADC strip's spread against the 0.10 ns
  pad, and moved from 14 to 119 over release 1.4's three placements
  (runs record *Hold cells and transitions*). The SRAM inputs take 4 (7)
  and the others 114 (144).
- Global route: 49 edges by 56 tracks, all in the event stack's upper
  pair channel, where release 1.4 had 11 of its 12. The count follows the
  placement of the cells around that channel (20 to 49 over this
  release's layouts), and every edge has free tracks.

``make antenna-strict`` on the working build's top (the same GDS,
SHA-256 fc2256d0) found 0 markers, deck exit 0, after 1,313 s. It was not
run on the ECO top's GDS in this release.

The tool row ``top_eco_frozen_layout`` was tried again with sign-off
1.6d and gave the same message. The row ``gatesim_reset_from_start``
is closed: the sign-off's gate-level runs passed at all four levels, and
with the gates open they no longer depend on the registers' start values.

A rehearsal of ``.ci/run`` on a clean clone of the tag ``v1.5``
(566f924), with an empty home and no other run beside it, printed "ci:
every step passed" after 1,329 s (22 min 9 s).

After the tag, commits 9ba6452, 675b697, 7b17cf8, f9f5e77 and 7cb1f1c
mend scripts without changing what they do: the pin plan test shares its
passing case between the levels, the pin plan script passes the level as
an argument, the late change's reset and clock moves share one listing of
the flops by tree root, and two comments are corrected. A rebuild of the
working build after them gave the same DEF at every level of both builds
(661f7a89, d6847df4, cb7acf05, d6847df4), ``make test-pin-plan`` made the
same 9 assertions and both pin plans were written again byte for byte.
A rehearsal of ``.ci/run`` on a clean clone of f9f5e77, with an empty
home and a rebuild of the working build beside it for its first four
minutes, printed "ci: every step passed" after 1,380 s.

Release 1.4
-----------

Release 1.4 is commit 9ffaebd, tagged ``v1.4``. It changes the top's
constraints and layout scripts alone: a pin plan in place of the pin
placer (runs record *Pin plan*), a transition limit of 0.6 ns, a hold
repair that pads only the ends that miss its margin of 0.08 ns, the
partition inputs padded to 0.10 ns, and a partition that the tree clocks
late fed from an earlier tree net (runs record *Hold cells and
transitions*). One ``make signoff SIGNOFF_CORES=12`` ran on a fresh clone
of 9ffaebd beside the locked limits, with an empty ``build/`` and an
empty home, with ``make antenna-strict`` on the working build beside it
for its first half. Exit 0 after 1,951 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.030 ns, TNS 0.000, hold +0.106 ns, unconstrained 0, ...: pass
   func fast: setup +2.202 ns, TNS 0.000, hold +0.079 ns, unconstrained 0, ...: pass
   func slow: setup +0.030 ns, TNS 0.000, hold +0.106 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.195 ns, TNS 0.000, hold +0.079 ns, unconstrained 0, ...: pass   (ECO build)
   registers from X: pur_top pass
   registers from X: pur_top_eco pass
   pin plan: build/pur_top/final.def: 437 pins on their planned edge, layer and position: pass
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, fa829a05155eef42: pass
   signoff: the command and the own checks ran clean

Every level ran under the release bars, with the four rows of
``signoff/pending`` in place (``top_global_route``,
``top_eco_frozen_layout``, ``gatesim_reset_from_start`` and
``pur_group_transition``). The top's DEF and GDS (SHA-256 fa829a05 and
9eafd20b) equal the working build's, in which the sign-off figures of
both tops were recorded. The partitions' DEF and GDS of both builds
equal release 1.0's (d542b5a9 and d3055b52 frozen, 9ccf456b and 174fa7a9
ECO). Synthesis gave the top a new netlist (4a7a1c8d), which ``make
pur_top-equiv`` proved equal to the RTL; its inputs differ from release
1.3's only by the transition limit in the two SDC files.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.3
     - Release 1.4
   * - setup / hold, sign-off
     - +0.296 / +0.077 ns
     - +0.171 / +0.023 ns
   * - flat timing, frozen build, slow setup / fast hold
     - +0.033 / +0.077 ns
     - +0.030 / +0.079 ns
   * - flat timing, ECO build
     - +0.047 / +0.077 ns
     - +0.030 / +0.079 ns
   * - power, frozen / ECO build
     - 186.5 / 189.2 mW
     - 185.6 / 188.3 mW
   * - IR drop, top VDD / VSS
     - 0.343 / 0.370%
     - 0.344 / 0.421%
   * - hold cells
     - 1,472
     - 480
   * - cell area, sign-off
     - 1,012,470 um2
     - 1,035,020 um2

The figures that fell:

- Setup: the worst path at sign-off is the merge's age comparison
  (``head_index[1]`` to ``old_enough[1]``, 41 stages, every transition
  under 0.3 ns). The flow read it at +0.030 ns, above its setup margin,
  so the repair left it. Release 1.3's worst path, whose size-1 stages
  drove up to 1.6 ns, is gone with the transition limit. Flat timing
  reads the flow's extraction and reports the same path.
- Hold: the repair now pads only to its margin, and the sign-off reads
  the fast corner 0.056 ns under the flow on the worst end.
- IR drop: the top's VSS drop peaks at ``clkbuf_leaf_1_clk`` beside the
  column level with group 1 (2,028, 722 um), where the feed of group 1's
  clock now stands, a buffer of size 16 beside its pin. The cause was
  not traced further.

``make antenna-strict`` on the working build's top (the same GDS) found
0 markers, deck exit 0. The flow platform's Liberty 0.1.3 gave the tops'
sign-off slack of +0.433 / +0.049 ns setup / hold at both tops (release
1.3: +0.348 / +0.095 ns).

The two tool rows were tried again with sign-off 1.6d. The frozen check
of ``pur_top_eco`` with the frozen top's DEF as its start, keeping
outline, pins, pin order, placement, ports, netlist and clock tree, gave
"frozen.start is the final layout itself" again. The gate-level runs
passed on the release layouts of both tops, and failed on run 3 of
runs record *Hold cells and transitions* (DEF b0237890) in the registers run from the first
start, as the row describes.

A rehearsal of ``.ci/run`` on a clean clone of the tag ``v1.4``
(9ffaebd), with an empty home and no other run beside it, printed "ci:
every step passed" after 1,269 s (21 min 9 s). An earlier rehearsal on
commit db420b4, which differs from it in documents alone, passed after
1,192 s with the sign-off's Liberty 0.1.3 slack runs beside it for part
of the time.

After the tag, commit df1cefb moves the constant nets' areas into one
procedure that the tie step and ``make constant-nets`` share, where the
check had drawn them again, and shares one finder of input pins under a
hold margin between the SRAM and partition input padding. A rebuild of
the working build after it gave the same DEF and GDS at every level of
both builds (top fa829a05 and 9eafd20b, partitions d542b5a9, d3055b52,
9ccf456b and 174fa7a9). The constant net table is the same but for the
four area outlines that it no longer lists, and ``make
test-constant-nets`` made the same 8 assertions.
A rehearsal of ``.ci/run`` on a clean clone of commit 1a36c32, with the
mend in place, an empty home and no other run beside it, printed "ci:
every step passed" after 1,307 s.

Release 1.3
-----------

Release 1.3 is commit a711a43, tagged ``v1.3``. It changes the top's
layout scripts alone (runs record *Constant inputs*): tie cells among
their loads with no buffer on a constant net, corridors free of cells
beside the event stack, and the port budgets' reference read again after
the routed clock balancing and on the extracted wires. One ``make signoff
SIGNOFF_CORES=12`` ran on a fresh clone of a711a43 beside the locked
limits, with an empty ``build/`` and an empty home, with no other run
beside it. Exit 0 after 2,273 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.033 ns, TNS 0.000, hold +0.217 ns, unconstrained 0, ...: pass
   func fast: setup +2.162 ns, TNS 0.000, hold +0.077 ns, unconstrained 0, ...: pass
   func slow: setup +0.047 ns, TNS 0.000, hold +0.191 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.154 ns, TNS 0.000, hold +0.077 ns, unconstrained 0, ...: pass   (ECO build)
   registers from X: pur_top pass
   registers from X: pur_top_eco pass
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, c7fa8f1b884bce44: pass
   signoff: the command and the own checks ran clean

Every level ran under the release bars, with the three rows of
``signoff/pending`` in place (``top_global_route``,
``top_eco_frozen_layout`` and ``gatesim_reset_from_start``). The top's DEF
and GDS (SHA-256 c7fa8f1b and b91db318) equal the working build's. The
partitions' DEF and GDS of both builds equal release 1.0's (d542b5a9 and
d3055b52 frozen, 9ccf456b and 174fa7a9 ECO), and synthesis gave the top
release 1.1's netlist (087e1094). The sign-off's gate-level runs passed at
both tops from its own starts.

Before it, one clean run of commit bab9bbe, whose corridors were sized
from TopMetal1's technology LEF pitch, was stopped about seven minutes
in, when the design review found that sizing wrong (runs record
*Constant inputs*). It gave no verdict.

A rehearsal of ``.ci/run`` on a clean clone of commit 9cd0cbb, which
differs from a711a43 in documents and in the reports of ``make
constant-nets``, with an empty home and no other run beside it, printed
"ci: every step passed" after 1,255 s (20 min 55 s). ``make
antenna-strict`` on the same top layout (working build) found 0 markers,
deck exit 0 after 1,111 s. The tops' sign-off slack with the flow
platform's Liberty 0.1.3 was +0.348 / +0.095 ns setup / hold at both.

After the tag, commit 0369d5b runs the top's tie step from the common
repair stage by a setting, shares one Liberty cell classifier between the
tie step and ``make constant-nets``, and reads the constraints again
through one procedure; commit f7e198e takes the register check's bench
from the design file and shares the gate-level tests' good and faulty
runs. A rebuild of the working build after them gave the same DEF and GDS
at every level of both builds (top c7fa8f1b and b91db318, partitions
d542b5a9, d3055b52, 9ccf456b and 174fa7a9), the ECO top equal to the
frozen top, and the same counts in the own checks' tests (scan shift 16,
reset 4, registers 3, constant nets 5, hold cells 3 passed). A second
rehearsal of ``.ci/run`` on a clean clone of commit 747dfea, with an empty
home and no other run beside it, printed "ci: every step passed" after
1,178 s.

Gate-level failure of commit 13670a5
------------------------------------

The clean run of commit 13670a5 (release 1.2) failed the sign-off's
gate-level registers run at ``pur_top`` from start 1::

   fail final/test=registers: fails from seed1: BENCH FAIL, after: ERROR 3457000: BASELINE_VALUE at 000014c0: read 0009e270, expected 00000000

The layouts of 13670a5 and ad67527 were built again from their own
checkouts in build folders of their own. Their DEFs equal those of the
clean runs, and ``signoff run signoff/pur_top.toml --only gatesim`` with
its own ``--out`` failed on 13670a5 (21 of 22 items) and passed on ad67527
(22 of 22). The failing run's ``.cmd`` file repeats the same five errors.
Copies of both runs, with a dump of group 1's 452 variables after each of
the first 40 clock edges, gave the first difference.

- At time 0 every register of group 1 holds the same value in both runs.
- The first register that differs is ``u_group1.reset_edge_n``, after the
  first edge (4 ns): 0 in the failing run, 1 in the passing one. It
  samples the partition's ``rst_n`` pin, which comes from the top's
  ``group_rst_q[1]``, which copies the core reset synchronizer. None of
  the three has a reset. In the failing run all three start at 0, so group
  1's reset is low from time 0 and never falls.
- The baseline registers reset on a falling edge of that reset and are
  clocked through the lane's clock gates, which stay shut during reset.
  With neither edge they keep their start values: lane 0's baseline
  starts at 09e270d4, which reads back as 0009e270. In the passing run the
  reset falls at 18 ns and clears them.

The sign-off's simulation carries no clock buffers: its flattened
netlist puts every ``clk`` register and the four partition clock pins on
the ``clk`` port's net, so unequal clock branches cannot race there.
Group 1's clock pin is 3 cells from ``clk`` in both layouts, and the top
registers that feed it 8 to 10. The layout matters only through names.
The simulator draws each register's start value from the seed and the
register's name, and the flattened top numbers its registers in netlist
order, so ``group_rst_q[1]`` was ``_s35004_0`` in one layout and
``_s35089_0`` in the other and drew another value.

The same failure shows on every netlist from other starts of the
registers run: starts 1, 16, 17, 18, 20 and 31 of 1 to 40 on 13670a5's
final netlist, 13, 15, 31, 35 and 38 on ad67527's (which equals release
1.2's), 37 on the synthesized netlist, and 13 of 200 starts on the RTL.
The all-ones start never fails. The sign-off draws starts 1 to 3.

The cause is the simulation model, not the layout or a clock race. In
the cells the reset acts on its level, so the registers are cleared while
it is held. The sign-off simulates in two states from random starts, and
its cells and the RTL act on an asynchronous reset only at its edge, which
a reset held from time 0 never has. In four states the start is X and X
to 0 is a falling edge. ``make registers-x`` and ``registers-x-eco`` run
the same registers test on both builds' final netlists in four states from
X, and pass. Their test fails on a partition copy whose baseline bit has
no reset (``tests/cases/registers_x_bad``). The item stays open as a tool
row (``gatesim_reset_from_start`` in ``signoff/pending``), although the
released layout passes the sign-off's own draw.

The design could avoid the edge altogether: with the lane clock gates
open during reset, every gated register would see a clock edge while the
reset is low. On copies outside the project that change made all 200 RTL
starts and starts 1 to 40 of 13670a5's netlist pass. It changes the
frozen partition, which this release keeps, so it is not made, and the
README lists it. Holding the reset high for a few cycles before asserting
it, in the bench, passed as well, but the bench is locked and would then
no longer cover a reset held from power-up.

Release 1.2
-----------

Release 1.2 is commit 5ebe3f9, tagged ``v1.2``. It changes the top's
layout alone (runs record *Top routing*): the ADC strip sized from its
cells, a tie cell in each group's strip, two-cut rail vias, TopMetal1 at
full capacity in global routing, one clock entry for the livetime
counters, and partition clock delay cells taken out when they leave a
partition late. One ``make signoff SIGNOFF_CORES=10`` ran on a fresh
clone of 5ebe3f9 beside the locked limits, with an empty ``build/``.
Exit 0 after 2,397 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.033 ns, TNS 0.000, hold +0.210 ns, unconstrained 0, ...: pass
   func fast: setup +2.278 ns, TNS 0.000, hold +0.045 ns, unconstrained 0, ...: pass
   func slow: setup +0.052 ns, TNS 0.000, hold +0.191 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.274 ns, TNS 0.000, hold +0.024 ns, unconstrained 0, ...: pass   (ECO build)
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, 637e85a9e42c791e: pass
   signoff: the command and the own checks ran clean

Every level ran under the release bars, with both rows of
``signoff/pending`` in place. The top's DEF and GDS (SHA-256 637e85a9 and
71727b7b) equal the working build's. The partitions' DEF and GDS of both
builds equal release 1.0's (SHA-256 d542b5a9 and d3055b52 frozen,
9ccf456b and 174fa7a9 ECO), and synthesis gave the top the same netlist as
release 1.1 (087e1094).

A rehearsal of ``.ci/run`` on a clean clone of 5ebe3f9 with an empty home
printed "ci: every step passed" after 1,792 s, beside this run.

Four clean runs came before it:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Mended by
   * - c42cc67
     - SIGNOFF PASS at all four levels; ``targets`` and ``targets-eco``
       failed on group 1's clock mean (+0.234 and +0.276 ns against
       0.2 ns)
     - f004afd, which takes a late partition's delay cell out
   * - f004afd
     - stopped at ``make eco``, whose placement check refused the
       partition delay cells that the late change had taken out of the
       frozen top and put back
     - 1fd851a, which keeps the late change from taking cells out
   * - 13670a5
     - SIGNOFF PASS at ``pur_group``; ``pur_top`` failed ``gatesim``:
       the registers run with seed 1 read group 1's four baseline values
       non-zero after reset (``BASELINE_VALUE at 000014c0: read 0009e270,
       expected 00000000``)
     - ad67527, which tries a faster delay cell before none
   * - ad67527
     - SIGNOFF PASS at ``pur_group``; ``pur_top`` failed ``record``:
       setup +0.468 ns against the recorded +0.707 ns of commit a932800
     - 5ebe3f9, which records the final layout's slack

The layout of 13670a5 is equal in function to the RTL by the
equivalence check, with the partitions compared at their pins, and its
only change against c42cc67, whose gate-level runs passed, is group 1's
clock pin moved from its delay cell to the tree's leaf net. Commit
ad67527 leaves group 1 with no delay cell too, and its gate-level runs
pass. Release 1.3 found the cause (*Gate-level failure of commit 13670a5*
above).

Release 1.1
-----------

Release 1.1 is commit 2fc51c2, tagged ``v1.1``. It changes the top alone:
the spectrum's read-modify-write moved into a slice beside each bank
(runs record *Spectrum slices*). One ``make signoff SIGNOFF_CORES=10`` ran
on a fresh clone of 2fc51c2 beside the locked limits, with an empty
``build/`` and an empty home. Two whole ``--release`` runs of the tops on
the working build ran beside it for part of the time. Exit 0 after
3,901 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   func slow: setup +0.033 ns, TNS 0.000, hold +0.187 ns, unconstrained 0, ...: pass
   func fast: setup +2.145 ns, TNS 0.000, hold +0.046 ns, unconstrained 0, ...: pass
   func slow: setup +0.052 ns, TNS 0.000, hold +0.163 ns, unconstrained 0, ...: pass   (ECO build)
   func fast: setup +2.137 ns, TNS 0.000, hold +0.025 ns, unconstrained 0, ...: pass   (ECO build)
   targets: 26 passed, 0 failed, 40 reported without a bound   (each build)
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, 7fd31082d64a7e82: pass
   signoff: the command and the own checks ran clean

The partitions ran under the release bars and the tops without them,
since ``make signoff`` at 2fc51c2 still listed the tops as open. The
release runs of both tops, on the working build whose top DEF and GDS
equal this run's (SHA-256 7fd31082 and 620b78d0), printed::

   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults

Both rows of ``signoff/pending`` were in place, so ``make signoff`` now
holds every level to the release bars. The partitions' DEF and GDS of
both builds equal release 1.0's (SHA-256 d542b5a9 and d3055b52 frozen,
9ccf456b and 174fa7a9 ECO). A rehearsal of ``.ci/run`` on a clean clone
of c2dee55, which holds every source and script of the release, passed in
1,203 s.

Release 1.0
-----------

Release 1.0 is commit d4e5e12, tagged ``v1.0``. It holds the frozen build
(RTL of commit 710ba42, flow scripts of commit b384269) and the late
change of runs record *Late change*.

The run
-------

One ``make signoff SIGNOFF_CORES=12`` on a fresh clone of d4e5e12, with
an empty ``build/`` and an empty home, beside the locked limits so that the
sign-off's ``lock`` check compares them. It rebuilt both builds from the
RTL to GDS and their hand-off views, ran the sign-off command at every
level (the partitions with ``--release``), then the own checks on both
builds. Exit 0 after 3,356 s.

Verdict lines, as printed::

   SIGNOFF PASS pur_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pur_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS pur_group_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS pur_top_eco: 32 passed; not applicable: rebuilt, faults
   signoff: the command and the own checks ran clean

``pur_group`` and ``pur_group_eco`` ran under the release bars; both tops
ran without them, since the open items in ``signoff/pending`` concern
them: the global route (``top_global_route``) both, and the frozen layout
comparison (tool row ``top_eco_frozen_layout``) ``pur_top_eco``.
``pur_group_eco``'s goals gave ``die_area_um2`` 9.961e+05 (at most
9.961e+05) and the change's own ``bench_events_per_kcycle`` 249.9 (at
least 248).

Own checks, as printed::

   flat timing (frozen)
   func slow: setup +0.033 ns, TNS 0.000, hold +0.154 ns, unconstrained 0, crossings setup +1.876 hold +0.154: pass
   func fast: setup +2.097 ns, TNS 0.000, hold +0.082 ns, unconstrained 0, crossings setup +4.876 hold +0.114: pass
   shift slow: setup +6.124 ns, TNS 0.000, hold +0.154 ns, unconstrained 0: pass
   shift fast: setup +6.459 ns, TNS 0.000, hold +0.082 ns, unconstrained 0: pass
   flat timing: pass
   scan shift: pur_group pass
   scan shift: pur_top pass
   reset from X: pur_group pass
   reset from X: pur_top pass
   targets: 26 passed, 0 failed, 40 reported without a bound

   flat timing (ECO)
   func slow: setup +0.052 ns, TNS 0.000, hold +0.127 ns, unconstrained 0, crossings setup +1.885 hold +0.127: pass
   func fast: setup +2.085 ns, TNS 0.000, hold +0.072 ns, unconstrained 0, crossings setup +4.883 hold +0.105: pass
   shift slow: setup +6.124 ns, TNS 0.000, hold +0.127 ns, unconstrained 0: pass
   shift fast: setup +6.459 ns, TNS 0.000, hold +0.072 ns, unconstrained 0: pass
   flat timing: pass
   scan shift: pur_group_eco pass
   scan shift: pur_top_eco pass
   reset from X: pur_group_eco pass
   reset from X: pur_top_eco pass
   targets: 26 passed, 0 failed, 40 reported without a bound
   same layout: build/pur_top/final.def and build/pur_top_eco/final.def are the same, ebbd948ac0d48608: pass

(The flat timing lines are cut after the crossings; the clock arrivals
that follow them are in ``doc/integration.rst``.)

An earlier run
--------------

The same ``make signoff`` first ran on commit d1a1c7b, with the same
verdict lines, the same figures and exit 0 after 4,050 s. A read-back
then found that ``pur_top_eco``'s ``[frozen]`` table gave no reason for
keeping less than outline, pins with their order and macro placement, and
that the change had no sign-off target of its own (runs record *Late
change*). The table's reason, the tool row, the partition's goal and
three mends that leave every output the same (the ECO script's
procedures, the tests' shared counting, one declaration of the final
parasitics) followed, and the release run was made again on d4e5e12.
Before that, a clone placed where the locked limits could not be seen
gave ``lock`` as not applicable; it was stopped.
A ``--release`` run of ``pur_top`` on the working build of commit 656a47a
passed (31 passed); it is not part of the release.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold (ns)
     - Cell area (um2)
     - Power (mW)
     - Static drop, VDD
     - Synthesized cells
   * - ``pur_group``
     - +0.102 / +0.090
     - 259,477
     - 30.2
     - 0.063%
     - 10,399
   * - ``pur_top``
     - +0.260 / +0.077
     - 997,628
     - 183.1
     - 0.259%
     - 43,502
   * - ``pur_group_eco``
     - +0.113 / +0.087
     - 273,426
     - 30.9
     - 0.064%
     - 10,944
   * - ``pur_top_eco``
     - +0.260 / +0.077
     - 997,628
     - 185.9
     - 0.261%
     - 43,502

Every figure equals that of the working build, of the run on d1a1c7b and
of the earlier clean run of the frozen build (runs record *Closure*), and
the sign-off's ``record`` check found them equal to ``runs/signoff.csv``.

The frozen comparison
---------------------

In the release run, ``pur_group_eco`` against the frozen partition: outline, ports, pins, pin
order and placement 0 changes each, with the ``[frozen]`` table allowing 56
placement changes (the 20 removed gates and 36 resized cells placed
again), and 0 listed names that match no change. ``pur_top_eco`` against
the frozen top's netlist: ports, netlist and clock tree 0 changes each;
``make eco-top-unchanged`` found the two routed DEFs the same, which
stands in for the layout comparison that the sign-off refuses (tool row
``top_eco_frozen_layout``).

Not in the run
--------------

``make antenna-strict`` and ``antenna-strict-eco`` (0 markers each, runs
records *Closure* and *Late change*) and the margins with the older
Liberty revision run outside ``make signoff`` and were not repeated on
the release commit.
