Late change
===========

The late change makes the ADC over-range code freeze a lane's baseline and
veto the lane for the hold-off in the new partition register ``HOLDOFF``
(specification, *Over-range hold-off (ECO build)*). It was specified
first, reviewed by someone with no part in it (design review, *Late change
review*, rows T1 to T4), then written as ``eco/rtl.patch`` by one engineer
and as ``eco/tb.patch`` (model and bench) by another. ``make eco-src``
applies both to a copy of the frozen sources in ``build/eco/src``; the
frozen RTL, bench and scripts are unchanged, and ``make`` still rebuilds
the frozen database.

Function
--------

The RTL patch changes the partition alone: 116 new flip-flops (12 for
``HOLDOFF``, 26 in each lane), and no port, SRAM or top module. The bench
patch gives the model the hold-off and adds one run of four parts, one for
each review row, on lanes in the middle (5, 6) and at both group edges
(3/4 and 11/12), and adapts the frozen runs that drive 16383 or read word
0x03. On the ECO sources:

.. list-table::
   :header-rows: 1

   * - Check
     - ``pur_group_eco``
     - ``pur_top_eco``
   * - bench, 12 runs
     - pass
     - pass
   * - sustained workload, events per 1,000 cycles (goal 248)
     - 249.9
     - 249.9
   * - coverage, lines and branches
     - 100%, 100%
     - 99.65%, 99.57%
   * - mutants, all and control (bars 26 of 30, 14 of 20)
     - 29, 18
     - 27, 17

The first mutant run left three survivors in the hold-off logic, which the
run's all-lane segments with the fast filter off now catch. Every check of
the new run was seen to fail on the frozen RTL or on a scratch copy of the
model with one rule broken (24 such copies).

The layout stage
----------------

``make eco`` runs on the frozen routed partition (``build/pur_group/final.odb``):

1. Synthesis of the patched partition with the frozen level's libraries
   and constraints (10,944 cells, 2,348 flip-flops).
2. ``eco/chains.tcl`` reads the frozen chain order, and
   ``eco/scan_netlist.tcl`` swaps the new netlist's flip-flops for their
   scan twins and stitches them in that order, each new flip-flop after the
   frozen one of its unit on the shortest chain (4 chains of 587).
3. ``eco/layout.tcl`` takes that netlist onto the frozen database, keeping
   every cell and wire that still serves, and places only new and resized
   cells with the rest locked. It moves the new flip-flops' resets to the
   reset net of the nearest frozen flip-flop, since the netlist joined them
   to the reset tree's trunk, whose repair then lengthened the frozen
   recovery paths (-0.23 ns in a first try). It gives new flip-flops copies
   of their leaf buffers where a leaf would exceed the fanout limit of 8
   (a first try left 13 leaves at up to 22, which the sign-off failed).
   It then reroutes every net of a new, resized or moved cell and repairs
   on the extracted wires a round at a time, with unchanged cells locked.
4. The top (``eco/top.tcl``) is its frozen routed database timed with the
   patched partition's views; it would delay a partition's clock pin and
   repair the boundary if either needed it. Neither did.

Figures of the layout stage (``build/LEVEL_eco/reports/eco_figures.txt``),
slow-corner setup and fast-corner hold by the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - ``pur_group_eco``
     - ``pur_top_eco``
   * - frozen layout
     - +0.033 / +0.095 ns
     - +0.161 / +0.067 ns, with the patched partition's views
   * - netlist taken in
     - 834 nets with other pins, 109 resets moved, 23 leaf copies
     - none
   * - routed, before repair
     - -2.948 / +0.087 ns
     - not rerouted
   * - repair rounds 1, 2, 3
     - -0.244, +0.030, +0.034 ns setup
     - none needed
   * - final
     - +0.033 / +0.098 ns
     - +0.161 / +0.067 ns
   * - cells added, removed, resized, placed again
     - 794, 20, 118, 36
     - 0, 0, 0, 0
   * - nets rerouted, antenna violations
     - 1,708, 0
     - 0, 0

The frozen comparison
---------------------

The partition's sign-off configuration has a ``[frozen]`` table against
the frozen layout that keeps the outline, the ports, the pins with their
order, and the placement of every cell, the SRAMs among them. Its
exceptions (``signoff/pur_group_eco_frozen.toml``, written by ``make
eco-frozen``) are the 20 gates that the patched netlist no longer uses,
which were removed, and the 36 cells that the change's repair resized,
which were placed again. The top's table keeps ports, netlist and clock
tree against the frozen top's netlist, since the check refuses the frozen
top's DEF as a start (below); ``make eco-top-unchanged`` finds the two
routed DEFs the same, so outline, pins, their order and every placement,
the SRAMs and partitions among them, are unchanged.

Sign-off
--------

Both levels were signed off in whole runs (``--record``) in the working
build of commit ccf5a64, the partition first, whose report the top's
check ``levels`` reads:

::

   SIGNOFF PASS pur_group_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pur_top_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold
     - Cell area
     - Power
     - Static drop
   * - ``pur_group_eco``
     - +0.113 / +0.087 ns
     - 273,426 um2
     - 30.9 mW
     - 0.064%
   * - ``pur_top_eco``
     - +0.260 / +0.077 ns
     - 997,628 um2 (the top's own cells)
     - 185.9 mW
     - see the top's report

The first whole partition run failed ``electrical``: the new flip-flops sat
on leaf nets of up to 22 loads, against the limit of 8. The leaf copies
above fixed it. The first whole top run failed ``size``, ``equiv`` and
``gatesim``, since its configuration named a synthesized netlist of its
own that does not exist (the top's RTL is unchanged, so the frozen top's
serves), and ``frozen``, which refuses a start whose DEF equals the final
one: the change leaves the top's layout the same to the byte. The top's
table now starts from the frozen netlist and keeps ports, netlist and clock
tree, and ``make eco-top-unchanged`` compares the two DEFs.

Own checks on the ECO build
---------------------------

``make flat-timing-eco``, ``scan-shift-eco``, ``reset-x-eco`` and
``targets-eco`` run the frozen build's own checks on the ECO layouts: the
ECO top's netlist with the patched partition's netlist and parasitics, the
ECO top's clock arrivals with the patched partition's views, and the
latency bench on the patched RTL and model. They ran in the working build
of commit f9c4e4f:

::

   func slow: setup +0.052 ns, TNS 0.000, hold +0.127 ns, unconstrained 0, crossings setup +1.885 hold +0.127, ...: pass
   func fast: setup +2.085 ns, TNS 0.000, hold +0.072 ns, unconstrained 0, crossings setup +4.883 hold +0.105, ...: pass
   shift slow: setup +6.124 ns, TNS 0.000, hold +0.127 ns, unconstrained 0, ...: pass
   shift fast: setup +6.459 ns, TNS 0.000, hold +0.072 ns, unconstrained 0, ...: pass
   flat timing: pass
   scan shift: pur_group_eco pass
   scan shift: pur_top_eco pass
   reset from X: pur_group_eco pass
   reset from X: pur_top_eco pass
   targets: 26 passed, 0 failed, 40 reported without a bound

Against the frozen build, the flat setup slack rises from +0.033 to
+0.052 ns (the frozen worst path, ``fast_length_m1_active[2]`` to the fast
filter of lane 2, was among the paths that the change's repair rounds
touched), and the fast hold slack falls from +0.082 to +0.072 ns. The
partitions' register clock arrivals spread wider, from 2.984 to 3.229 ns
at the slow corner to 2.595 to 3.337 ns in place. Both ends are new
flip-flops, which hang on the clock tree where the patched netlist joined
them: in the partition's own arrivals (slow corner, ``make
targets-eco``), ``u_regs.holdoff[7]`` is the earliest register at
0.970 ns and ``since_invalid[5]`` of lane 1 the latest at 1.610 ns,
against 1.359 to 1.502 ns in the frozen partition. Sign-off and flat
timing time this skew with propagated clocks and pass; the change's
layout stage does not balance the tree for the new flip-flops, which is
listed as a weakness. The partition's mean register latency grows
from 1.187 to 1.225 ns (slow), and the partitions in place now sit +0.06 to
+0.16 ns from the top's register mean (frozen +0.02 to +0.12 ns), within
the plan's 0.2 ns, so the ECO top delays no partition clock pin. The
utilization target, measured with the ECO's synthesis on the frozen core,
is 63.13% (frozen 61.99%), within 60 to 64%.

``make antenna-strict-eco`` runs the stricter antenna deck on the ECO
top's GDS, which holds the patched partition, in the working build of
commit 88f1dba: 31 rules, 0 markers, 1,203 s.

The sign-off's slack group with the flow platform's older Liberty 0.1.3
(``-D cell_lib=`` the platform's folder, ``--only slack``), in the working
build of commit 0a2f11c: ``pur_group_eco`` +0.318 / +0.107 ns and
``pur_top_eco`` +0.462 / +0.094 ns setup / hold, against the frozen
build's +0.346 / +0.100 and +0.462 / +0.094 ns (runs record *Closure*).

The top's frozen comparison, tried again
----------------------------------------

``pur_top_eco``'s ``[frozen]`` table was tried again with the frozen top's
layout as its start and outline, ports, pins, pin order and placement
kept, in the working build of commit cb4df8d, ``--only frozen``:

::

   start = "build/pur_top/final.def":  error run: frozen.start is the final layout itself
   start = "build/pur_top/final.odb":  error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The check refuses a start whose DEF equals the final one, and the change
leaves the top's layout the same to the byte; it can't read the flow's
database either. The table keeps ports, netlist and clock tree from the
frozen netlist and says why in its ``reason``; ``make eco-top-unchanged``
stands in for the layout comparison, and ``signoff/pending`` lists the
item as the tool row ``top_eco_frozen_layout``.

The change's own target
-----------------------

``signoff/pur_group_eco.toml`` adds the goal that the workload run on the
patched RTL keeps 248 accepted events per 1,000 cycles or more at the
partition, which the frozen partition's limits leave to the top. A run of
``--only bench,goals`` in the working build of commit 0cb5405 measured
249.9 and passed that item (its other item, the die area, needs the
layout checks and was not measured there).

