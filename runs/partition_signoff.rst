Partition sign-off
==================

Two whole sign-off runs of ``pur_group`` on its final layout, with 4 cores.

The first run failed two checks. ``structure`` found two drivers on
each ``scan_out`` net:

::

   fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]

Synthesis had left a tie cell and four buffers on the constant
``scan_out`` nets. Scan stitching reconnected the ports to the chain
ends but kept those nets, whose old names then clashed with the ports. The
stitch now removes a cut port's net with the ties, buffers and inverters
that only drove it. The ``record`` check failed because runs/signoff.csv
had no row yet.

The second run, on commit 88f274e with the stitch fix and ``--record``,
passed every check. Excerpt of its report:

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 14 s
   PASS  crossings    2 of 2 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 301 s
   PASS  parasitics   3 of 3 items passed, 302 s
   PASS  corners      12 of 12 items passed, 302 s
   PASS  slack        36 of 36 items passed, 302 s
   PASS  lvs          10 of 10 items passed, 415 s
   PASS  rtl          6 of 6 items passed, 486 s
   PASS  bench        13 of 13 items passed, 490 s
   PASS  constrained  19 of 19 items passed, 524 s
   PASS  clocks       10 of 10 items passed, 524 s
   PASS  exceptions   3 of 3 items passed, 524 s
   PASS  sdc          20 of 20 items passed, 524 s
   PASS  power        3 of 3 items passed, 553 s
   PASS  grid         7 of 7 items passed, 611 s
   PASS  coverage     3 of 3 items passed, 611 s
   PASS  placement    3 of 3 items passed, 612 s
   PASS  routing      6 of 6 items passed, 657 s
   PASS  antenna      1 of 1 items passed, 672 s
   PASS  macros       7 of 7 items passed, 675 s
   PASS  ir           2 of 2 items passed, 753 s
   PASS  gatesim      20 of 20 items passed, 828 s
   PASS  mutants      2 of 2 items passed, 930 s
   PASS  drc          3 of 3 items passed, 931 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pur_group: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, worst of modes and corners (ns)
     - 0.335
     - 0.325
   * - hold slack (ns)
     - 0.102
     - 0.088
   * - cell area (um2)
     - 258,294
     - 259,272
   * - static IR drop (%)
     - 0.051
     - 0.046
   * - mutants caught, all and control (%)
     - 86.7, 90.0
     - 86.7, 90.0

Not judged by this run: flat timing across both levels, the partition's
Liberty against its layout, and the IR drop with real feed points (the
grid was fed over all its TopMetal1 pins, which reads low).
