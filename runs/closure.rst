Closure
=======

This record covers the work that turned the two signed-off levels into the
frozen build: one set of cell libraries for every step, clock arrival
balanced across the levels, hold repair at its cause, better tests for the
mutant survivors, the stricter antenna run, the supply fed at the chip's
feed points, and the mended flow scripts. The frozen build is commit
5b08158. Its layouts come from the flow scripts of commit b384269, which
later commits leave unchanged. Figures marked *local* come from the flow
and sign-off runs on those layouts in the working build; the deciding
run is the clean ``make signoff`` at the end.

Flow against sign-off timing
----------------------------

The partition signed off at +0.325 ns of setup while flat timing read
+0.034 ns. Both name the same worst path, from ``first_b`` to
``g_lane[0].u_lane.u_trap.trapezoid[20]`` inside the partition:

.. list-table::
   :header-rows: 1

   * - Run
     - Launch clock
     - Capture clock, less CRPR
     - Data path
     - Slack
   * - sign-off, platform Liberty 0.1.3
     - not kept
     - not kept
     - not kept
     - +0.325 ns
   * - sign-off, kit Liberty 0.1.4
     - 1.470 ns
     - 1.352 - 0.079 = 1.273 ns (0.039 early)
     - 5.976 ns
     - +0.101 ns
   * - flow extraction, kit Liberty 0.1.4
     - 1.484 ns
     - 1.364 - 0.079 (0.041 early)
     - 6.062 ns
     - +0.015 to +0.033 ns
   * - flat timing, kit Liberty 0.1.4
     - 3.297 ns
     - 2.991 - 0.262 (0.044 early)
     - 6.040 ns
     - +0.034 ns

Of the 0.29 ns, 0.22 ns is the library revision. Release 0.1.4 gives each
input pin a capacitance range whose upper end lies above 0.1.3's single
value, and about 1,800 of its table rows differ. The remaining 0.07 ns is
extraction: with the same rules file, the flow's extractor gives about 4%
more wire capacitance than the sign-off's, and the flow's session reads
+0.101 ns, the sign-off's figure, once it reads the sign-off's own SPEF.
Clock latency and derates differ by 5 ps. The flow is therefore the more
pessimistic by about 0.07 ns, and flat timing, which reads the flow's
parasitics, with it.

Every step now times with the kit's release 0.1.4: the sign-off
configurations name its files for each corner (``[[corner]] lib``), and
the flow, the views and flat timing read them already. On the frozen
layouts both revisions pass:

.. list-table::
   :header-rows: 1

   * - Level
     - Release 0.1.4, setup / hold
     - Release 0.1.3, setup / hold
   * - ``pur_group``
     - +0.102 / +0.090 ns (clean ``make signoff``)
     - +0.346 / +0.100 ns (slack group, working build)
   * - ``pur_top``
     - +0.260 / +0.077 ns (clean ``make signoff``)
     - +0.462 / +0.094 ns (slack group, working build)

Clock arrival across the levels
-------------------------------

The top's tree took each partition's latency from its timing view, whose
clock tree path is the latest register's (1.27 ns and more at the slow
corner), while the mean register latency inside the partition is 1.19 ns.
The views session now writes that mean beside each Liberty file, and the
top delays every partition's clock pin with ``sg13g2_buf_4`` cells until
the partition's mean meets the top's, at the tree and again on the routed
wires (``balance_blocks``). ``aclk`` is delayed at its port the same way,
coarse delay cells first and buffers after them, with a cell that would
leave it more than 0.05 ns late taken out again. The ADC strip's early
leaves are delayed on the routed wires down to 0.08 ns from the mean.

The plan's *Clocks* section derives the bound of 0.2 ns on every offset,
which ``make targets`` now enforces at both corners (its test gains a
faulty arrival file). A partition's latency is counted from the cells
behind its clock port, so that the port's driver in the partition's own
constraints does not count.

.. list-table::
   :header-rows: 1

   * - Offset from the top's ``clk`` register mean
     - Before, slow
     - After, slow
     - After, fast
   * - partition registers, flat timing, mean of all four
     - -0.31 ns
     - +0.08 ns
     - +0.05 ns
   * - partition registers in place, by instance (``make targets``)
     - -0.10 to -0.19 ns
     - +0.02 to +0.12 ns
     - +0.01 to +0.08 ns
   * - ``aclk`` registers
     - -0.26 ns
     - -0.06 ns
     - +0.11 ns
   * - ADC strip registers
     - -0.32 ns
     - -0.06 ns
     - +0.08 ns

Flat timing on the local layouts (``make flat-timing``):

::

   func slow: setup +0.033 ns, TNS 0.000, hold +0.154 ns, unconstrained 0, crossings setup +1.876 hold +0.154, clk arrival min/mean/max top 2.790/3.022/3.220, partitions 2.984/3.105/3.229 ns: pass
   func fast: setup +2.097 ns, TNS 0.000, hold +0.082 ns, unconstrained 0, crossings setup +4.876 hold +0.114, clk arrival min/mean/max top 1.046/1.119/1.239, partitions 1.105/1.168/1.229 ns: pass

Hold repair
-----------

The top had 2,455 hold cells. Sorted by the path each first cell of a
chain sits on (from its driving register, port or partition pin to the
cells it feeds):

.. list-table::
   :header-rows: 1

   * - Where
     - Before
     - After
   * - partition outputs into the top
     - 549
     - 9
   * - input ports (ADC data into the strip)
     - 471
     - 513
   * - top register to register, other unit
     - 435
     - 240
   * - livetime counters
     - 327
     - 48
   * - spectrum SRAM inputs
     - 285
     - 0
   * - top register to register, same unit
     - 232
     - 148
   * - output ports
     - 78
     - 7
   * - event buffer SRAM inputs
     - 72
     - 6
   * - partition inputs
     - 6
     - 45
   * - all
     - 2,455
     - 1,016

Three causes were fixed. The partitions' registers saw the clock 0.31 ns
before the top's, so every lane output into the tree needed a hold cell;
with the partitions balanced these are gone. The placement estimate of the
tree put the ADC strip 0.33 ns late and the registers' mean 0.26 ns early
against the routed wires, so hold cells asked for at the tree stage were
not needed once routed; the top now repairs hold on the routed wires
alone. The SRAM clocks ran 0.7 ns ahead of the registers, which the
plan's R12 arrangement meant to cover with delay cells in the pair
channels; they now run 1.2 ns ahead (0.5 ns at the fast corner), which
covers data-in hold by the flip-flops' own clock-to-output, so the SRAM
inputs need no delay cells. The ADC inputs now need two delay cells a bit,
because the strip sees the clock at the mean instead of 0.3 ns early, and
the inputs' minimum delay is 0 ns. The routed repair keeps the hold
margin of 0.05 ns. Fast-corner hold is +0.077 ns at sign-off (local).

Global route overflow
---------------------

The congestion report places the overflow in the southern spectrum pair
channel (banks 0 and 1). The spectrum's shared read-modify-write datapath
(the read multiplexer over the four banks' 64-bit capture registers, the
increment and the write data) was placed there: 1,230 unnamed gates lie
in that channel against 524 in the northern one. The 128 capture nets of
banks 2 and 3 then run down across banks 1 and 2 and along the southern
channel, which gives horizontal overflow in the channel and vertical
overflow over the SRAMs and west of them. Three attempts were made:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Global route (stage 10)
     - Outcome
   * - before: the layout of commit 59ea4dc
     - 273 edges over by 330 tracks
     - the best figure
   * - placement blockage at 50% density over the four pair channels
     - congestion spread over the top region, setup -3.85 ns
     - legalization moved the channel's cells far, setup -2.51 ns at detailed placement; dropped
   * - soft blockage over the two spectrum pair channels
     - 903 edges by 977 tracks
     - the channel fell from 169 to 28 tracks, but the datapath moved west of the SRAMs, where vertical overflow rose to 649; dropped
   * - no delay cells in the channels (SRAM clocks 1.2 ns ahead, hold repair after routing)
     - 484 edges by 527 tracks on the frozen layout
     - kept for the hold cells it saves; the overflow moved with the new clock feeds and the partition clock cells

Every overflowing edge has free tracks, and detailed routing ends clean,
but the plan's bar of no overflow is not met. The datapath is shared by
all four banks in the frozen RTL, so moving it out of one channel moves its
wires too. The row ``top_global_route`` stays in ``signoff/pending`` with
the best figure and this cause.

Mutant survivors
----------------

A new bench run, ``filters``, steps the fast filter through every length,
puts thresholds at their bounds, ramps the baseline both ways and reads the
reset state. It kills the partition's three survivors in the filters, so
the partition's check rose from 26 to 29 of 30. The top stays at 26 of 30.
Its survivors change nothing at the top's ports within a bench run: the
drop counter's saturation needs 2^32 drops, the inspector's pile-up term
only changes ``lane_pileup`` in the cycle of ``lane_accept``, the delay
line's write clock and mask condition change no read, ``bus_active``'s
reset gives a completion that no request can meet, and the partition
reset's ``test_mode`` term acts only in scan. The specification would need
to say what ``test_mode`` does with ``scan_en`` low for the last to be
testable. Each was rebuilt by hand and logged at the ports over all runs,
which never differed.

Antennas behind the partition edge
----------------------------------

``make antenna-strict`` runs a run-time copy of the kit's antenna deck that
gives a gate no credit for a diode that only a higher metal joins, on the
top's GDS. On the frozen layout (local) it took 1,131 s and found nothing:

::

   antenna: 31 rules, 0 markers in build/antenna/pur_top.lyrdb
   antenna: pass

Static drop at the feed points
------------------------------

The top's supplies are now fed only at both ends of each TopMetal2 strap,
where the integration notes say the chip's ring joins them, instead of
along every strap. The partitions stay fed over their TopMetal1 pins,
which the top's straps cross every 60.48 um.

.. list-table::
   :header-rows: 1

   * - Level
     - Fed over every strap (layout of 59ea4dc)
     - Fed at the strap ends (frozen layout, local)
   * - ``pur_group``
     - 0.046%
     - 0.063% (over its pins, as before)
   * - ``pur_top``
     - 0.084%
     - 0.259%
   * - both, limit 3%
     - 0.130%
     - 0.322%

Scripts mended
--------------

- The platform's technology and cell LEF are named once in make
  (``PLATFORM_LEFS``) and once in ``flow/common/init.tcl``.
- The SRAM clock buffers go in front of the pins by the macro's
  orientation in ``flow/common/sram_clock.tcl``, and the top's tree script
  no longer moves them.
- One routed repair stage, ``flow/common/11_detail_route.tcl``, serves both
  levels: clock balance, load and slew, setup, SRAM input pads and hold on
  the extracted wires at maximum RC, then incremental routing. The
  partition's final stage keeps only the antenna repair and fill.
- The supply connections and the SRAM macro grid live in
  ``flow/common/3_pdn.tcl``; each level's ``pdn.tcl`` holds its own grid.
- The testbench's AXI write and read share one task, and the model's two
  history functions are one.
- Row S5 of the design review names the top's sign-off.

Placed size
-----------

Standard cells without fill (the kit has no tap cell), antenna diodes
included, on the frozen layouts: 14,440 and 4 SRAMs in a partition, 53,855
and 8 SRAMs in the top, 111,615 cells and 24 SRAMs in the whole block,
against the requirements' estimate of about 128,000 and 24. The plan's
*Outline* section gives the table.

Clean make signoff
------------------

``make signoff SIGNOFF_CORES=8`` ran on a fresh clone of commit 5b08158
with an empty ``build/``. It built both levels to GDS and their hand-off
views, signed off the partition and then the top, and ran the own checks,
in 2,170 s with exit 0. A first attempt on commit b384269 was stopped,
because its partition run failed the check ``record``: runs/signoff.csv
still held the partition's setup slack on the older Liberty (+0.325 ns
against +0.102 ns). The figures were recorded from runs of the same
layouts in the working build, and the clean run repeated.

::

   SIGNOFF PASS pur_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pur_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   func slow: setup +0.033 ns, TNS 0.000, hold +0.154 ns, unconstrained 0, ...: pass
   func fast: setup +2.097 ns, TNS 0.000, hold +0.082 ns, unconstrained 0, ...: pass
   flat timing: pass
   scan shift: pur_group pass
   scan shift: pur_top pass
   reset from X: pur_group pass
   reset from X: pur_top pass
   targets: 26 passed, 0 failed, 40 reported without a bound
   signoff: the command and the own checks ran clean

.. list-table::
   :header-rows: 1

   * - Level
     - Setup / hold
     - Cell area
     - Power
     - Static drop
   * - ``pur_group``
     - +0.102 / +0.090 ns
     - 259,477 um2
     - 30.2 mW
     - 0.063%
   * - ``pur_top``
     - +0.260 / +0.077 ns
     - 997,628 um2
     - 183.1 mW
     - 0.259%

The clean run's figures equal those of the working build, so the flow is
deterministic at a fixed thread count.

Not run or not met
------------------

- The top's global route overflow (above).
- The top's mutant check stays exactly at its bar of 26 of 30.
- The flow's own timing of the partition reads 0.07 ns below the
  sign-off's, from the extractor.
