Design review
=============

The plan was reviewed twice by reading it against the requirements. Each
finding of those two reviews was shown with a failing case and fixed in
the plan or the specification, and none eases a requirement. The late
change had a review of its own, at the end. The bench runs named below
are the ``+test=`` runs of the top-level testbench. A row whose test is
not yet run or not yet passing is marked as open, and the README lists
it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sum was captured at ``lane_accept``, after the flat top. An
       isolated pulse at k = 16, g = 4 is accepted when the trapezoid is
       back at baseline, so every event carried about zero energy.
     - high
     - ``lane_peak`` marks the flat-top sample. The top keeps one pending
       event per lane, with the timestamp from ``lane_trig`` and the sum
       from ``lane_peak``, and commits or drops it on the verdict.
     - ``isolated``: energy and timestamp against the model at k = 16,
       g = 4 and at k = 64 with a gap of 4 or more. The k = 64, g = 0
       setting of the review is refused by the flat-top bound, and the run
       checks that refusal.
   * - R2
     - Lane outputs come from registers on the sample clock enable, so a
       strobe would be high for two cycles and the top would count every
       event twice.
     - medium
     - Each lane strobe is high for exactly one core cycle per event, from
       flip-flops on the ungated clock.
     - ``counters``: ``TRIGGERS`` and ``ACCEPTS`` totals against the
       model's trigger and commit counts
   * - R3
     - The merge could send events out of time order when a head refills
       while another group's head is sent, and lanes with different
       windows fill a buffer out of order.
     - high
     - Filter settings are common to the whole block (see S4). A head is
       sent only when it is at least ``L_MAX`` = 512 cycles old and every
       non-empty buffer has its head loaded.
     - ``order``: bursts over all groups with an assertion that
       timestamps never decrease and that ties go to the lower group, and
       a check that a block setting written through one window reads back
       in all four
   * - R4
     - At k = 8, g = 4 with a pulse every 21 samples on all lanes, 16
       lanes accept 0.38 sums per cycle against the 0.25 that the
       spectrum's read-modify-write allows.
     - high
     - The partition refuses a window ``2k + g`` under ``8 LANES``
       samples. Each group's spectrum queue holds ``LANES`` entries, and a
       full queue drops and counts.
     - ``registers`` (the bound, inside and outside), ``workload`` at the
       limit with zero drops (``FIGURE events_per_kcycle``)
   * - R5
     - Vetoing every lane whose charge went into a neighbor's sum vetoed
       both lanes of a pair, losing the photon. The bound between the
       offset and the window could not be checked on either side.
     - high
     - Trigger order decides, with the keeper and claim rule of the
       specification (extended by S2). ``W`` is clamped to ``W_MAX``, and
       the partition checks the offset and flat-top bounds against
       ``W_MAX``.
     - ``shared``: pairs within a group and across groups 0 and 1,
       simultaneous and offset triggers, triples
   * - R6
     - A clear of bin 500 during its increment was undone by the
       increment's write, and a full-word write undid a clear of the
       partner bin.
     - high
     - An access to the word in flight waits until the increment has
       written it. The increment writes only its own half through the bit
       mask.
     - ``spectrum``: reads, writes and read-clears of a bin and of its
       partner in every cycle of an increment
   * - R7
     - At k = 64 a 10,000-code step gives 640,000, which wraps to
       -408,576 in 20 bits.
     - high
     - The lane carries the trapezoid without loss and puts out
       ``(T - baseline) >>> trap_shift`` saturated to 20 bits signed.
     - ``isolated``: a full-scale positive step and a preamplifier reset
       step at k = 64
   * - R8
     - A write could be half accepted across a core reset and land after
       it.
     - medium
     - ``s_axi_awready`` and ``s_axi_wready`` rise together, only when
       both are offered. An access already accepted at a core reset is
       answered with SLVERR.
     - ``resets``: a core reset in every ``aclk`` cycle of a write whose
       data comes late
   * - R9
     - About 4,900 top flip-flops at 63.5 um2 took 79% of the top's cell
       budget and made the die about 7.07 mm2.
     - high
     - Flip-flops are budgeted from a register count, channels are 10 um
       since no signal crosses them, and the outline is derived from the
       measured areas.
     - trial synthesis of both levels and the outline derivation in the
       plan (runs record *Trial synthesis*); the frozen outline and cell
       areas of the sign-off runs (runs record *Top sign-off*)
   * - R10
     - In a stack of four top SRAMs with pins toward the center, three pin
       edges face another macro, and 40 um channels between stacked SRAMs
       failed global routing on this kit.
     - high
     - The stacks are face-to-face pairs sharing a channel of about 90 um.
     - top global and detailed routing on the designed floorplan (runs
       records *First layout* and *Top closure*), and the sign-off routing
       and DRC checks of the top (runs record *Top sign-off*); the global
       route still leaves 273 edges over their adjusted capacity in the
       pair channels, listed as open
   * - R11
     - The top had no rows near its ADC ports, so 225 ADC nets ran 2.4 mm
       through the channels, and a partition's early clock pin ended the
       port paths.
     - medium
     - The ADC inputs are registered in a strip of top rows along the west
       edge, beside each partition's ADC pins.
     - top placement and routing, and the sign-off clock and electrical
       checks of the top, which needed the strip's clock leaves delayed
       and every port buffered (runs record *Top sign-off*)
   * - R12
     - An SRAM clock 0.5 ns early does not cover data-in hold, which is
       1.03 ns at the slow corner, on about 1,250 pins.
     - medium
     - SRAM clocks are as early as the tree allows, and hold delay cells
       beside the pins make up the rest. At the top the tree allows
       1.2 ns, which covers the hold without delay cells.
     - the sign-off slack check, hold at the slow and fast corners, at
       both levels (runs records *Partition sign-off* and *Top sign-off*)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At k = 16, g = 12, offset 24, pulse E2 came 10 samples after E1 in
       one lane. E1 ended as pile-up and E2 was accepted, although its
       flat top still held 10/16 of E1.
     - high
     - A dead timer of ``2k + g - 1`` samples restarts at every trigger,
       and an event whose trigger falls while it runs ends with
       ``lane_pileup``.
     - ``pileup``: that case, and pulses just inside and just outside the
       dead time
   * - S2
     - Three lanes triggered by one photon in one sample: lane 4 kept 90%
       and lane 6 either lost its 10% or reported a second 90% event.
     - high
     - Runs of simultaneous triggers split into threes, whose middle lane
       keeps, and only a keeper claims, so each trapezoid enters exactly
       one kept sum.
     - ``shared``: the simultaneous triple, the staggered chain and runs
       across group boundaries
   * - S3
     - A neighbor summed into an accepted event had a second pulse before
       the keeper's flat top, adding 0.75 E to the event.
     - high
     - A keeper's event is tainted and dropped when a lane that it claimed
       was not live at the claimed trigger or triggers again up to its
       ``lane_peak``.
     - ``pileup``: a second pulse in the claimed lane, and an earlier
       pulse still decaying at the claim
   * - S4
     - Legal but different settings in groups 0 and 1 made a sum across
       the boundary add a neighbor still on its rise.
     - high
     - ``k``, ``g``, ``offset``, ``trap_shift``, ``kf`` and ``bl_shift``
       are block settings, and a write through any group's window loads
       all four partitions in the same cycle.
     - ``order`` and ``registers``: settings written through one window
       read back from every group
   * - S5
     - A core reset asserted just before an ``aclk`` edge cleared core
       flip-flops at once, untimed, inside the setup window of AXI
       flip-flops that kept running.
     - medium
     - Both synchronizers sample their reset as data, so assertion and
       release are launched by a clock edge and timed, and no flip-flop is
       cleared by the other domain's reset.
     - ``resets``: a core reset in every ``aclk`` cycle of a transfer;
       recovery and removal in the sign-off of both levels (runs records
       *Top sign-off* and *Closure*)

Late change review
------------------

The specification of the over-range hold-off (ECO build), the ``HOLDOFF``
row of the partition window and the over-range row of *Where requests
meet* were read against the requirements, the frozen specification and
the frozen partition RTL. Nothing was simulated. The fixes of T1, T2 and
T3 are in the specification. T4 has no fix, because a disabled lane gives
no trigger in either build, and a lane that is disabled while a neighbor's
event claims it leaves that event committed after any later pulse too, so
the specification names the case as its exception. The four cases run as
the last four parts of one ECO bench run,
``+test=interval,overrange_counters,overrange_restart,overrange_reset,overrange_edge``,
which passes at both levels on the ECO build. Its first part is the
frozen bench's ``interval`` run, since the sign-off takes twelve bench
runs at most.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At k = 16, g = 8, ``kf`` = 2 and the reset threshold (256, rearm
       below 192), a lane rests at 1,000 and then reads 6,000, 12,000 and
       16383. The fast filter triggers two samples before the over-range
       code and is not rearmed, and the hold-off start triggers again, so
       ``TRIGGERS`` counts one pulse twice where the frozen build counts
       it once. The specification does not say so.
     - low
     - Say in the hold-off subsection and at ``TRIGGERS`` that the start
       counts as a trigger of its own, so a pulse whose leading edge
       crossed the threshold first counts twice, and that dead time is
       corrected from ``LIVE`` and ``REALTIME``. The extra trigger stays,
       because the top drops a neighbor's sum that claimed the first
       trigger only when the lane triggers again.
     - ECO bench run part ``overrange_counters``: that pulse, with
       ``TRIGGERS``, ``LIVE`` and ``ACCEPTS`` against the model
   * - T2
     - Over-range codes at samples s and s + 1 of an enabled lane. The
       14'h3FFF row of *Where requests meet* makes every over-range code
       the start of a hold-off, and a start is a trigger. The hold-off
       subsection makes s + 1 a restart, which is not. A test written
       from the row expects a second ``lane_trig`` at s + 1.
     - low
     - Reword the row: the code starts a hold-off when the lane was not
       held at the sample before, and otherwise restarts the running
       hold-off without a trigger.
     - ECO bench run ``interval,overrange_counters,...``, part
       ``overrange_restart``: codes at s and s + 1 give one ``lane_trig``,
       codes at the last held sample and at the first sample after it
       restart without one, since the sample before each was held, and a
       code one sample later gives one
   * - T3
     - A core reset returns ``HOLDOFF`` to 0. The front end is still over
       range when the reset ends and comes back into range at sample
       500, with the reset filter settings. The driver writes
       ``HOLDOFF`` = 3000 at sample 800 and sets ``enable`` at sample
       900. The last over-range sample took H = 0, so the lane is live
       from sample 900 while the front end recovers until about sample
       3500, and its pulses are committed.
     - low
     - Reset ``HOLDOFF`` to 4095, so that every over-range sample before
       the first write holds the lane for the longest time. The frozen
       build still reads 0 at word 0x03, so a read alone tells the builds
       apart. Change the reset value in the partition window table and in
       the ``rst_n`` row of the hold-off cases.
     - ECO bench run part ``overrange_reset``: over-range codes in the
       first samples after a core reset, with no write, hold the lane
       for ``4095 + 2k + g`` samples, and ``HOLDOFF`` reads 4095 after
       each reset
   * - T4
     - At k = 16, g = 8, offset 20 and W = 2, lane 4 (group 1) triggers
       at t and keeps, and lane 3 (group 0) triggers at t + 1 and is
       claimed. ``enable`` of lane 3 is cleared at t + 5 and lane 3 reads
       16383 at t + 10. A disabled lane gives no trigger, so lane 4's
       event is not tainted and commits ``P4 + P3`` at t + 20 with the
       over-range sample inside ``P3``. The subsection names this case as
       an exception, against its own rule that no result depends on an
       over-range sample.
     - low
     - None. The review proposed making the start a trigger in a
       disabled lane whose dead timer runs, one gate in the inspector,
       but that breaks the rule that clearing ``enable`` stops new
       triggers, and the frozen build leaves the same event committed
       after any later pulse in a disabled lane. The specification names
       the case as its exception.
     - ECO bench run part ``overrange_edge``: the case on lanes 3 and 4
       and on lanes 11 and 12, where the keeper commits its sum as the
       exception says, and again with the claimed lane enabled, where
       the start's trigger taints the keeper's event and nothing commits

Spectrum slices review
----------------------

The change that gives each spectrum bank its own slice (plan,
*Spectrum*) was reviewed by reading the requirements, the changed plan and
the specification, with no part in the change. The cases were worked
cycle by cycle on the plan's phase table, and the budgets recomputed.
Nothing was simulated in the review. The fixes are in the plan and the
specification. The bench is locked for this release, so no run was added,
and a row that no existing run covers is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S13-1
     - At k = 14, g = 4 (``2k + g`` = 32, legal), all 16 lanes commit into
       one memory word at the highest rate, so every frame is used. An AXI
       read of that word waits for the increment in flight, and the next
       increment of the word is held back one frame, which then does none.
       The queues never catch up, so after two such reads a queue
       overflows and an event is counted in ``SPECTRUM_DROPS`` at a legal
       setting, which the specification excluded. The rule is the same as
       in release 1.0.
     - medium
     - The specification now states that each such access costs one frame
       and that at the rate bound it can make a queue overflow. The engine
       is unchanged.
     - open: no bench run combines the highest commit rate with AXI
       accesses to the busy word
   * - S13-2
     - In phase 3 an AXI read of bin 2m in bank 0 is answered while the
       next increment reads bin 2n + 1 of the same pair. If the pair's half
       field followed the increment, bank 0 would answer with bin 2m + 1.
       The plan also allowed one command per bank in a phase, which the
       same case with both bins in bank 0 breaks.
     - medium
     - The plan states that the half field carries the bus access's half
       in every phase but 2, and that a bank can answer and take the
       increment read in phase 3. The RTL does so.
     - ``spectrum``: reads, writes and clears of a bin, its partner and
       another word of the same bank in every cycle of an increment
   * - S13-3
     - The plan gave ``command_word`` as bin bits 9:1, nine bits for an
       eight-bit field, and named no bank bits.
     - low
     - Bits 8:1 are the word and bits 10:9 the bank.
     - ``spectrum`` and ``registers``, with equivalence of the netlist to
       the RTL
   * - S13-4
     - At the fast corner the macros' 0.5 ns advance covers the data and
       mask hold time and uncertainty (0.45 ns) by only 0.05 ns. A slice
       register clocked 0.13 ns before the mean, with 5% OCV on 1 ns of
       unshared clock, misses by about 0.01 ns.
     - medium
     - The plan says that the routed hold repair adds delay cells where a
       slice register's own arrival needs them, and no longer that the
       channels hold none.
     - sign-off hold at the slow and fast corners at every macro pin
   * - S13-5
     - If the core reset cleared a slice's data register in time but its
       write enable late, the macro would write zero into the half of an
       increment in flight.
     - low
     - None needed. The reset's assertion is timed, and the paths through
       the registers' clear pins into the macro's enables are timed
       against its early clock. The plan says so.
     - sign-off setup and recovery at the slow corner; bench run
       ``resets``
   * - S13-6
     - A read with ``read_clear`` writes its zero at the end of phase 2.
       A core reset at that edge clears the engine before the answer, so
       the AXI slave answers SLVERR for a clear that took effect.
     - low
     - The specification's reset row now says that a write or a clearing
       read answered with SLVERR may have taken effect.
     - ``resets``: core reset in mid-traffic, with the spectrum read
       across it
   * - S13-7
     - The far pair's command fields and answer reach its channel over the
       near pair's banks or through the channel's west end, about 1.3 mm,
       in one cycle with the engine's choice logic. The plan named no
       route and no budget.
     - low
     - The plan's *Floorplan* section gives the measured nets and their
       layers (Metal5 and TopMetal1 over the banks). Their timing is left
       to sign-off.
     - sign-off setup at the slow corner
   * - S13-8
     - Once a queue can overflow (S13-1), two commits of one group in one
       cycle into a queue with one free entry count one bin and drop one
       event, and neither document said which.
     - low
     - The specification states that events enter a queue in the order of
       the group's event buffer, the lower lane first.
     - open: no bench run overflows a spectrum queue

The reviewer worked these cases and found that they held: an increment
against an AXI read, write or clear of the same bin or its partner, an
increment and a bus access to another word of the same bank in one frame,
an access that arrives as its word's increment is chosen, starvation,
saturation, the core reset in each phase, the answer path, the read path
into the capture register, address hold, and the channel area of two
slices.

ADC strip review
----------------

The change that widens the ADC strip and moves the partition column east,
with two-cut rail vias and the full TopMetal1 capacity in global routing
(plan, *Floorplan* and *Power*), was reviewed by reading the requirements
and the changed plan, with no part in the change. The reviewer also read
the kit's technology LEF and cell Liberty for via resistance, cell sizes
and limits. Nothing was run in the review. The rows below give the fix
that followed and the run of release 1.2 that covers each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S16-1
     - The tie net of the strip registers' unused resets runs from the top
       region through the 11.34 um end gaps to 228 loads, far over the
       library's fanout of 8, and the plan counted it among the nets that
       must pass the gaps.
     - medium
     - Each group's strip gets a tie cell of its own (plan, *ADC strip*),
       so the tie net stays inside the strip, where the flow's load repair
       buffers its 57 loads. The strip registers have a reset pin alone,
       not the set and reset that the reviewer assumed, so the load is
       half the reviewer's figure.
     - sign-off ``electrical`` of ``pur_top``
   * - S16-2
     - A two-cut rail via stack has about 44 ohm (20 ohm a cut). Beside a
       clock buffer that draws 0.18 mA it would drop about 4 mV, 22% of
       the top's 18 mV share, against 1.3 mV for the stack as wide as the
       strap.
     - medium
     - None in the plan. The sign-off's static drop of the top with two-cut
       stacks is 0.409% (4.9 mV), against 0.391% with full-width stacks
       in release 1.1 and the top's share of 1.5%, since each crossing
       carries only the current of its rail's 30 um on either side of the
       strap.
     - sign-off ``ir`` of ``pur_top``
   * - S16-3
     - The plan's *Outline* table gives the top region as 1,332.96 um wide
       at 59.4%, and the *ADC strip* table gives 60.3% for the same region
       and 61.7% for the new one, which do not agree.
     - low
     - The *Outline* table is the derivation from the first synthesis and
       stays. The *ADC strip* table now says that its figures are the
       floorplan script's, from the current netlist with flip-flops at
       their scan twins' area and the strip's cells apart.
     - the top's floorplan log
   * - S16-4
     - Moving the column moves the four partitions and every scan pin on
       the north and south edges by 31.68 um, which a comparison with the
       release 1.1 top would fail, and the top LEF that integration holds
       changes. The scan pins did not need to move.
     - low
     - The ECO build is compared with the frozen build of the same
       release, whose top it reuses, so its comparison holds. The scan
       pins follow the corridor as before, and the integration notes give
       their new span and say that the top's LEF changed in release 1.2.
     - ``make eco-top-unchanged``; sign-off ``frozen`` of ``pur_top_eco``

The reviewer worked these cases and found that they held: the boundary
timing of the nearest and the farthest partition, since the tree moves
with the top region's west edge; the veto loop, still five register steps
against eight; the ADC inputs' setup and hold, with the strip register to
partition pin wire longer by at most 31.68 um; the first top chain along
the strip, about 770 flip-flops against 1,000; and the strip width's
arithmetic.

Constant inputs review
----------------------

The change of release 1.3 at the top, tie cells among their loads, the
corridor beside the event stack and the port budgets' reference read again
after the routed balancing (plan, *Constant inputs*, *Floorplan* and
*Clocks*), was reviewed by reading the requirements and the changed plan,
with no part in the change. The reviewer also read the flow scripts and
queried the routed top of the working build (the layout of attempt 19,
runs record *Constant inputs*), read-only. The sign-off command, DRC, LVS
and the gate-level simulations were not run in the review. The rows give
the fix that followed and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S19-1
     - The reference register of the port budgets still depended on when
       the constraints were read. The final stage and the late change's
       top read them before the routed parasitics, and picked an ADC
       strip register, where the routed repair, after them, picked a
       merge register. On the same wires the worst slow hold read
       0.147 ns one way and 0.186 ns the other, and one port path
       (``test_mode`` to ``u_cfg_bridge.reset_stretch``) 0.147 and
       0.312 ns. A path between the two readings would pass the routed
       repair and then be mended by the late change, which would move
       the frozen top.
     - medium
     - The final stage and the late change's top read the constraints
       again on the extracted wires. Both now report the routed repair's
       figures (slow hold 0.198 and 0.200 ns, fast 0.077 ns, on the layout
       of attempt 20).
     - ``make eco-top-unchanged``; the late change's figures file against
       the detailed-routing stage's slack report
   * - S19-2
     - The corridor widths took TopMetal1 at its technology LEF pitch
       (2.28 um), 2.94 tracks a micron. Its routing tracks lie 3.28 um
       apart, 2.80 tracks a micron, so the corridors held about 61 and
       122 tracks for 64 and 128 nets, short of the plan's one track a
       net.
     - medium
     - The floorplan script reads the pitches from the layout's track
       grids: corridors of 23.04 and 46.08 um. With them the global route
       leaves 1 edge by 1 track at the north edge, where the narrower
       corridors had left none (runs record *Constant inputs*).
     - the floorplan log; global route of the top
   * - S19-3
     - The 40 um square held at global placement, but legalization
       spread 19 tie cells' loads over more than 40 um (the widest
       42.72 um), and no check reported it.
     - low
     - The plan states the square at global placement. ``make
       constant-nets`` reports the tie cells whose pins spread over 40 um
       and the widest, and does not fail on them.
     - ``make constant-nets``
   * - S19-4
     - The plan counted 4,084 reset loads and named only BIST, delay and
       bit-mask pins. The build has 4,086 reset loads, 2 data inputs of
       flip-flops and 1,584 SRAM pins with unused port data and enables,
       5,672 in all. The plan also called release 1.2's strip tie cells
       cases of the rule, though each drove 57 loads.
     - low
     - The plan gives the build's counts and says that the strip's loads
       now get their tie cells by the rule.
     - plan, *Constant inputs*

The reviewer checked these cases and found that they held: every constant
net keeps its dont_touch mark and has no buffer, inverter, hold cell or
diode; no tie load is a scan pin or a partition pin, and ``scan_en`` and
``test_mode`` are reached by no tie cell; no routed constant net enters a
partition, a channel or the strip's end gaps; tie cells of SRAM pins stand
in the pair channels within 23 um of their loads; no instance and net of
either final netlist share a name, and the routed top is equivalent to the
RTL; the late change leaves the top the same to the byte; and the corridor
counts and geometry follow the plan. The reviewer suspected, without a
failing case, that ``make constant-nets`` judges the partition and channel
rule by the pins' bounding box rather than the routed wire.

Pins, clocks and transitions review
-----------------------------------

Release 1.4's changes at the top, the pin plan, the clock arrival
targets and hold cells, the transition limit and the constant nets'
areas (plan, *Pins*, *Clock arrival targets and hold cells*, *Transition
limit* and *Constant inputs*), were reviewed by reading the requirements
and the changed plan, with no part in the change. The reviewer also read
the pin plan, the flow scripts and settings, the constraints and the
Liberty, and queried release 1.3's routed top and partition LEF,
read-only. The reviewed plan still aimed the ADC strip at 0.15 ns before
the mean at the slow corner. No layout, sign-off or simulation was run in
the review. The rows give the fix that followed and the run that covers
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S22-1
     - A target set at the slow corner does not decide the side of the
       mean on which the strip lands at the fast corner. The balancing
       adds whole delay cells (0.18 to 0.21 ns slow, 0.08 to 0.09 ns
       fast), so a leaf can land anywhere from 0.23 ns before the mean to
       0.02 ns after it at the slow corner, and release 1.3's strip, at
       -0.104 ns slow, would not have moved at all.
     - high
     - The strip keeps the mean as its target. The plan works the strip
       through both corners and shows why no target inside the bounds
       puts it before the mean at the fast corner.
     - plan, *Clock arrival targets and hold cells*; runs record *Hold
       cells and transitions*
   * - S22-2
     - The target broke the plan's own bound of 0.2 ns on the strip's
       mean, which ``make targets`` holds: the strip stood 0.220, 0.234
       and 0.215 ns before the mean at the slow corner over three
       placements.
     - high
     - As S22-1: no target, so the strip stays within the bound.
     - ``make targets`` on the release build
   * - S22-3
     - The table of planned hold cells contradicted the text and the
       runs: 0 planned at the partition ports against 140 to 290
       measured, 0 for the livetime counters against 23 to 267, mostly
       on scan inputs, and 217 and 86 cells counted before the column's
       registers whose D inputs held 0.17 ns.
     - medium
     - The cause was found in the routed hold repair, which also padded
       ends that met the margin. It now pads only ends that miss it, to
       0.08 ns, and the partition inputs to 0.10 ns for the late change.
       The plan's table gives each class's cause and planned count, and
       the runs record the measured ones over three seeds.
     - ``make hold-cells`` on the release build and on two other placer
       seeds (runs record *Hold cells and transitions*)
   * - S22-4
     - The plan said a stage held to 0.6 ns opens at most about
       0.04 ns between the two extractions, but its own ``sg13g2_buf_2``
       row opened 0.053 ns at 0.623 ns, and the gaps add along a path.
       The partition's open item had no row in ``signoff/pending``. The
       flow's slowest pin stood at 0.600 ns, so the sign-off's extraction
       could read it over the limit.
     - low
     - The plan gives about 0.05 ns a stage. The partition's figure
       stands in ``signoff/pending``. The sign-off read one net at
       0.63 ns on run 3 of runs record *Hold cells and
       transitions*, so the flow repairs to 0.55 ns.
     - sign-off ``electrical`` on the release layouts
   * - S22-5
     - The partitions' scan pins of groups 1 and 2 lie at the south end
       of their east edges, so 16 scan nets run 530 to 712 um along the
       corridor's west side to the top's pins. Chain 21 starts at a
       register placed in the ADC strip, so a second chain goes round a
       column end.
     - low
     - Accepted. The partitions' pins and the top's pins are frozen, the
       scan nets switch only in shift, where the period is 40 ns, and the
       top routes them clean. One flip-flop on a second chain crosses at
       the column's end with the strip's clock and scan enable.
     - top routing and DRC; ``make scan-shift``
   * - S22-6
     - The east edge's stretches have almost no slack: ``rst_n`` stands
       0.075 um inside its window, so moving the SRAM stacks by 0.16 um
       fails the floorplan.
     - low
     - Accepted. The stretches follow the stacks on purpose: a change of
       the stacks is a change of the floorplan that must revisit the
       pin plan, and the floorplan's failure asks for that.
     - the floorplan stage

The reviewer checked these and found that they held: all 224 ADC data
pins lie level with the partition pins that their registers drive, in
the mirrored groups too; ``adc_valid`` is 18.48 um from the middle of the
west edge; the event and AXI4-Lite pins lie between the stacks in their
stretches; chains 0 to 7 reach groups 0 and 1 at the south edge and 8 to
15 groups 2 and 3 at the north, chain 16 holds all 228 strip flip-flops
(785 in all) and the ``aclk`` chain 95; the pin check compares positions
exactly; the Liberty's table point, the SRAM pins' limit and the clock
slew are as stated; and the tie step and the constant net check draw the
same areas. The reviewer could not check the sign-off on release 1.4 or
its routed layout.

Partition respin review
-----------------------

Release 1.5's changes, the clock gates that open during reset, the
partition's pin plan, the transition limit in the partition and the
clocks of the late change's new flip-flops (plan, *Resets*, *Pins*,
*Transition limit* and *The late change*; specification, *Clocks and
resets*), were reviewed by reading the requirements and the changed plan
and specification, with no part in the change. The reviewer also read
the integration notes, both pin plans, the RTL of the gates and resets,
the late change's patch and clock script, the partition's constraints and
settings and the kit's Liberty, and applied the patch to a copy of the
RTL. No layout, sign-off or simulation was run in the review. The
reviewed plan gave the arrivals of the first layout of the release; the
rows give the fix that followed and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S25-1
     - The late change moves the partition's tree about 0.03 ns later at
       the slow corner and the frozen top can't follow. A frozen
       partition at +0.13 ns passes ``make targets`` (0.2 ns) and lands
       at +0.16 ns in the change's build, past the 0.15 ns that the
       change must keep. At +0.18 ns frozen, a top port register 0.3 ns
       early stands 0.51 ns from the partition's mean.
     - medium
     - ``make targets-eco`` holds the change's partitions to 0.15 ns of
       the top's mean at both corners, with a test case at +0.17 ns. The
       frozen top's partitions stand at +0.006 to +0.101 ns at the slow
       corner and +0.009 to +0.074 ns at the fast one, so the change's
       shift of 0.036 and 0.013 ns leaves them inside it.
     - ``make targets-eco`` in the release run; ``make test-targets``
   * - S25-2
     - The integration notes gave the frozen partition's mean register
       latency as 1.187 ns at the slow corner, below the 1.361 ns at
       which the plan put its earliest register, without saying that
       the two count from different starts. Their late change figures
       and flat timing table came from earlier releases.
     - medium
     - The notes give both figures of release 1.5: the views' latency
       from the pin with an ideal edge, which the top's balancing uses,
       and the arrivals from the pin's first cells with the constraints'
       driving cell, which the checks use. The late change's and flat
       timing figures come from the release run.
     - the release run's views and ``make targets``, ``flat-timing``
   * - S25-3
     - The specification said a reset acts two to four cycles after the
       port changes. A fall at 6.0 ns clears the top at edge 2, 1.1
       cycles later, and a fall that misses edge 1 clears the partitions
       at edge 5.
     - low
     - The specification gives each level's edge (top 2, partitions 4,
       the AXI slave by 6, ``aresetn`` 2) and one edge more where the
       port changes too close before an edge.
     - bench run ``resets`` on the RTL and both netlists
   * - S25-4
     - The partition inputs are padded to 0.10 ns against a margin of
       0.08 ns, so they absorb 0.02 ns, while the plan said that the
       late change moves their hold by 0.03 ns or more and that its top
       then needs no cell.
     - low
     - The plan gives the measured move (0.03 ns on one input in release
       1.4) and says that ``make eco-top-unchanged`` fails where a larger
       move makes the change's top add a cell.
     - ``make eco-top-unchanged`` in the release run
   * - S25-5
     - The hold cell table allowed up to 224 cells at the partition
       ports, but the partitions have 228 ADC inputs (444 inputs in
       all).
     - low
     - 228, one for each ADC input, with ``adc_valid`` counted.
     - ``make hold-cells``
   * - S25-6
     - In the transition table the four slow stages add up to 0.232 ns
       and the path to 0.241 ns, not 0.238 and 0.242 ns.
     - low
     - Figures corrected. The conclusion stands.
     - the plan's table

The reviewer worked the reset's assertion, release and shift through
edge by edge and found no fault: the gate's latch takes the reset term
only while the clock is low, so the term can't cut a clock pulse; every
gated register takes its clear from the same net as its gate's reset
term; ``test_mode`` holds the term at 0 in shift; the reset registers
run on free clocks; and the AXI domain has no gate. All 248 partition
pins lie in their stretches, every top ADC pin lies within 5 nm of the
partition pin that its strip register drives, in the mirrored groups
too, and the integration notes' table matches both plans. The flow's
0.55 ns target stays under the SRAMs' 0.595 ns with the 5% gap between
the extractions, and none of the new flip-flops is a port register. The
reviewer did not check the new flip-flops' arrivals at the fast corner,
the partition's clock tree transitions or the per-partition offsets of
release 1.5, which the reviewed plan did not give.
