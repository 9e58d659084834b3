Design review
=============

The plan was reviewed twice by reading it against the requirements. Each
finding was shown with a
failing case and fixed in the plan or the specification, and none eases a
requirement. The bench runs named below are the ``+test=`` runs of the
top-level testbench. A row whose test is not yet run or not yet passing
is marked as open, and the README lists it.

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
       beside the pins make up the rest.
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
       recovery and removal in the partition's sign-off; the top's
       sign-off is open
