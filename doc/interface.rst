Kalemie-PUR interface
=====================

Kalemie-PUR is the pulse processor of a 16-element SDD spectrometer. It
takes 16 lanes of 14-bit ADC samples, one sample per lane every two core
cycles, and delivers time-ordered events on a 32-bit valid/ready port and
a 2048-bin energy spectrum behind an AXI4-Lite slave. This document gives
what you can see at the ports and registers of both levels, ``pur_top``
and the partition ``pur_group``, and it is the reference for the
testbench and its model. Numbers that a test needs are given here once.

Notation
--------

A *sample* is one value of one lane, taken in a core cycle in which
``adc_valid`` is high. Samples of a lane are numbered ``n`` from the start
of the lane's fill (see `Fill`_). ``x(n)`` is the ADC code of sample
``n``, and ``x(m) = 0`` for every ``m < 0``. All arithmetic is on signed
integers without loss unless a width is given. ``floor`` rounds toward
minus infinity, so ``>>>`` is ``floor(v / 2^s)``. ``sat20(v)`` clamps ``v``
to the range -524,288 to 524,287.

The lanes are numbered 0 to 15 in the order of the anodes of the linear
detector. Lane ``i`` is lane ``i mod LANES`` of group ``i / LANES``, with
``LANES = 4``. Lanes ``i - 1`` and ``i + 1`` are its neighbors, across
group boundaries too; lanes 0 and 15 have one neighbor each.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 150 MHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges on rising edges of ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``aresetn``
     - in
     - 1
     -
     - AXI reset, active low
   * - ``adc_data``
     - in
     - 224
     - clk
     - lane ``i`` in bits ``14i+13:14i``, unsigned code 0 to 16383
   * - ``adc_valid``
     - in
     - 1
     - clk
     - samples present, high in every second cycle
   * - ``evt_data``
     - out
     - 32
     - clk
     - event word
   * - ``evt_valid``
     - out
     - 1
     - clk
     - event word present
   * - ``evt_ready``
     - in
     - 1
     - clk
     - event word taken
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     -
     -
     - aclk
     - write channels: ``awaddr`` (16), ``awvalid``, ``awready``, ``wdata`` (32), ``wstrb`` (4), ``wvalid``, ``wready``, ``bresp`` (2), ``bvalid``, ``bready``
   * - ``s_axi_ar*``, ``s_axi_r*``
     -
     -
     - aclk
     - read channels: ``araddr`` (16), ``arvalid``, ``arready``, ``rdata`` (32), ``rresp`` (2), ``rvalid``, ``rready``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test controls, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 29
     - clk, aclk
     - scan chains, see `Test`_

The AXI4-Lite slave has no ``awprot`` or ``arprot`` input, since no access
depends on them.

Clocks and resets
-----------------

``aclk`` is synchronous to ``clk``. Every path between the two is timed as
a single cycle of ``clk``, and no synchronizer stands between them.

Each reset is taken through a two-stage synchronizer of its own clock,
in assertion and in release, so every reset change inside the block is
launched by a clock edge. A change of ``rst_n`` acts on the top's core
logic at the second rising edge of ``clk`` after it, on the partitions at
the fourth, and reaches the AXI slave by the sixth. A change of
``aresetn`` acts on the AXI slave at the second rising edge of ``aclk``.
Each of these comes one edge later where the port changes too close
before an edge to be sampled at it. You must hold ``rst_n`` low for at least 16
``clk`` cycles and ``aresetn`` low for at least 8 ``aclk`` cycles
(107 ns each). A shorter pulse may be missed or act on part of the logic.
The derivation is in the plan, section *Resets*. Both clocks must run
while a reset is held. Every clock gate of the block passes the clock
while its domain's reset is asserted, so every register has taken its
reset value by the end of the minimum low time, whatever its state at
power-up, also when the reset is low from power-up and never falls.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``rst_n`` low, ``aresetn`` high
     - All core-domain logic returns to its reset state: the lanes, the
       partition registers, the top registers, the counters, the pending
       events, the event buffers, the spectrum queues and the timestamp.
       ``evt_valid`` is low from the reset's action until an event is
       ready after it. The spectrum bins keep their values, except that an
       increment, write or clear in flight may be lost, and no other word
       changes. A write or a read with ``read_clear`` that is answered with
       SLVERR may still have taken effect. The AXI slave keeps running: it
       holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low
       while the core domain is in reset, and an access that it accepted
       before the reset and has not answered is answered with SLVERR.
       An event whose ``word0`` was taken before the reset acts never
       sends its ``word1``, so the event port's receiver must be reset
       with ``rst_n``.
   * - ``aresetn`` low, ``rst_n`` high
     - The AXI slave returns to idle with ``s_axi_bvalid`` and
       ``s_axi_rvalid`` low and the ready outputs low. An access that
       already reached the core domain completes there, and its response
       is discarded. The core domain keeps processing samples.
   * - both low
     - Both of the above.
   * - the first access after a reset ends
     - The ready outputs rise only once both domains are out of reset, a
       few ``aclk`` cycles after the later release. An access offered in
       the first ``aclk`` cycle after a release waits and then completes
       with OKAY against the reset state, so a read returns the reset
       value.

No port accepts a transfer while the logic behind it is in reset.

Timestamps
----------

The timestamp counter counts ``clk`` edges modulo 2^32. The first rising
edge of ``clk`` at which ``rst_n`` is high after a core reset is edge 0.
The timestamp of a sample is the number of the edge that captures it, so
a sample on ``adc_data`` with ``adc_valid`` high in the cycle that ends
with edge ``e`` has timestamp ``e``. Samples captured before edge 3 are
ignored, since the partitions leave reset at edge 3, the fourth edge.

Sample cadence
--------------

A sample is taken in each cycle in which ``adc_valid`` is high, unless a
sample was taken in the cycle before, in which case ``adc_valid`` is
ignored in that cycle. ``adc_valid`` may stay low for any number of
cycles. The filters count samples, not cycles, so a gap lengthens every
window in time. Timestamps still give the cycle of each sample.

Lane processing
---------------

Each lane applies, once per sample, the following steps. The settings
``k``, ``g``, ``offset``, ``trap_shift``, ``kf`` and ``bl_shift`` come
from the block registers and are the same in every lane. ``threshold``,
``hysteresis`` and ``enable`` belong to the lane.

Fill
~~~~

A lane starts to fill after a core reset and after every accepted write
to ``FILTER`` or ``FAST``. Its sample numbers then restart at 0, the
history of ``x`` is taken as zero, and the trapezoid, the baseline and the
fast filter start from zero. While ``n < 2k + g`` the lane is *filling*:
it gives no trigger and is not live. An event that is open when a fill
starts ends with ``lane_pileup`` at once, so the top drops it.

Fast filter and trigger
~~~~~~~~~~~~~~~~~~~~~~~

::

   F(n) = sum(x(n-j), j = 0 .. kf-1) - sum(x(n-j), j = kf .. 2kf-1)

The trigger logic holds an *armed* flag, set at the start of a fill. At
sample ``n``, if armed and ``F(n) >= threshold``, the sample is a trigger
candidate and armed is cleared. If not armed and
``F(n) < threshold - hysteresis``, armed is set. A candidate is a trigger
when the lane is enabled and not filling. The armed flag runs whether or
not the lane is enabled.

Trapezoid and baseline
~~~~~~~~~~~~~~~~~~~~~~

::

   D(n) = x(n) - x(n-k)
   T(n) = T(n-1) + D(n) - D(n-k-g),   T(-1) = 0
   r(n) = T(n) - (B(n) >>> 8)
   P(n) = sat20(r(n) >>> trap_shift)

A step of height ``A`` at sample ``s`` gives ``T = kA`` on the flat top,
samples ``s + k - 1`` to ``s + k + g - 1``, and ``T = 0`` again from
sample ``s + 2k + g - 1``. ``P(n)`` is the lane's restored trapezoid,
``lane_trap``.

The baseline ``B`` is held with eight fraction bits and starts at zero.
After a sample at which the lane was live (see below) and gave no
trigger,

::

   B(n+1) = B(n) + ((256 T(n) - B(n)) >>> bl_shift)

and otherwise ``B(n+1) = B(n)``.

Inspector
~~~~~~~~~

Each trigger restarts a dead timer, which covers the ``2k + g - 1``
samples after the trigger. The lane is *live* at sample ``n`` when it is
enabled, not filling, and no trigger fell in the ``2k + g - 1`` samples
before ``n``. A trigger at a live sample is *clean*.

A lane has at most one event open. A trigger at sample ``t`` opens one
and, if an event was open, first ends that one with ``lane_pileup`` at
``t``. The event that opened at ``t``:

- gives ``lane_peak`` at sample ``t + offset``;
- is vetoed if ``lane_veto`` arrives while it is open;
- ends with ``lane_pileup`` at the lane's next trigger if that falls at
  sample ``t + 1`` to ``t + 2k + g - 1``, the last one included;
- else ends at sample ``t + 2k + g - 1`` with ``lane_accept`` if its
  trigger was clean and it was not vetoed, and with ``lane_pileup`` if
  not.

So every trigger within ``2k + g - 1`` samples of an earlier one rejects
both pulses, whether or not the earlier one had been accepted already.
Clearing ``enable`` stops new triggers, and an open event runs to its
verdict.

Each lane presents its results to the top once per sample. ``lane_trig``,
``lane_peak``, ``lane_accept`` and ``lane_pileup`` are each high for
exactly one core cycle per event. ``lane_trap`` holds ``P(n)`` and
``lane_live`` holds the lane's live state at ``n`` for the two cycles of
sample ``n``, and a strobe for sample ``n`` comes with them. While
``adc_valid`` is low, ``lane_live`` keeps the state of the last sample,
so ``LIVE`` counts the cycles of a gap that follows a live sample. The
results of the sample with timestamp ``e`` are loaded into the
partition's output registers at edge ``e + 8``, in every lane of every
partition.

Over-range hold-off (ECO build)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection applies to the ECO build only. In the frozen build, word
0x03 of the partition window is unused and the over-range code is a
sample like any other. Both builds have the same ports, top registers and
``ID``, so you can tell them apart by reading word 0x03, which reads as
zero in the frozen build and as the reset value 4095 in the ECO build.

The ADC puts out the code 16383 (14'h3FFF) when its input is over range.
That sample and the front end's recovery after it carry no energy
information, so the lane gives no result that depends on them and counts
the time as dead. Each lane has its own hold-off, and its neighbors are
not held.

A sample with ``x(n) = 16383`` is an *over-range sample*. ``H`` is the
``holdoff`` field of ``HOLDOFF``, 0 to 4095, in samples like every filter
length. Sample ``n`` is *invalid* when the latest over-range sample ``s``
at or before it lies at most ``H`` samples before it, with the ``H`` that
``s`` took. Samples are counted across fills here, and a core reset
clears this history. The lane is *held* at sample ``n`` when one of the
samples ``n - 2k - g + 1`` to ``n`` is invalid, because ``T(n)`` depends
on exactly these samples.

One over-range sample ``s`` therefore holds the lane at samples ``s`` to
``s + H + 2k + g - 1``, which is ``H + 2k + g`` samples, and the lane can
be live again from sample ``s + H + 2k + g``. A further over-range sample
during a hold-off restarts the count from itself, since the front end
recovers from its last over-range sample. A hold-off of 0 still
holds the lane for the ``2k + g`` samples whose trapezoid contains the
over-range sample, so no setting lets that sample reach an event or the
baseline. ``HOLDOFF`` resets to its largest value, 4095 samples (54.6 us
at 75 MS/s), so that a lane is never live during a recovery before the
register is written. Set ``H`` to the recovery time of the front end in
samples.

The hold-off counts samples, so a gap in ``adc_valid`` lengthens it in
time. A fill neither starts nor ends it, and it runs in a disabled lane
too, like the armed flag.

An over-range sample at which the lane was not held at the sample before
starts a hold-off. If the lane is enabled and not filling, that sample is
a trigger, whether or not the fast filter crossed its threshold there. It
acts as every trigger does (see `Inspector`_). It gives ``lane_trig``,
counts in ``TRIGGERS``, ends an open event with ``lane_pileup``, opens an
event and restarts the dead timer. The lane is held at that sample, so
the trigger is not clean and its event ends with ``lane_pileup``. The
trigger is needed because the top drops a neighbor's sum that has already
claimed the lane only when the lane triggers again (see `Neighbor sums
and vetoes`_). An over-range sample that restarts a running hold-off is
not a trigger by itself.

A pulse that crosses the fast filter's threshold before it reaches the
over-range code therefore counts twice in ``TRIGGERS``, once for the fast
filter's trigger and once for the start. Correct for dead time with
``LIVE`` and ``REALTIME``, never with ``TRIGGERS``.

While the lane is held:

- It is not live. The lane is live at sample ``n`` when it is enabled,
  not filling, not held, and no trigger fell in the ``2k + g - 1``
  samples before ``n``.
- The baseline therefore keeps the value ``B(s)`` that it had at the
  start, and ``BASELINE_VALUE`` reads that value. Tracking resumes from
  it at the first sample at which the lane is live and gives no trigger.
- Both filters take every sample, over-range samples included. Their
  arithmetic is exact, so an over-range sample leaves the fast filter
  after ``2 kf`` samples and the trapezoid after ``2k + g`` samples, and
  replacing it would add logic without saving an event.
- ``lane_trap`` shows ``P(n)`` by the formula of `Trapezoid and
  baseline`_, with the frozen baseline.
- The fast filter's triggers are not suppressed. Each is a trigger as
  usual and its event is not clean. A pulse in a held lane can share
  charge with a neighbor, and its trigger lets the top drop that
  neighbor's sum.
- An event that is open at a held sample is vetoed, as if ``lane_veto``
  had arrived, and ends with ``lane_pileup`` at its usual end unless a
  trigger ends it first. In an enabled lane the start of the hold-off has
  already ended the event that was open, so this rule matters for an
  event left open when ``enable`` was cleared.

The top needs no change, because its rules give the following outcomes.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - an event of the lane that is open at the start, before or after
       its ``lane_peak``
     - ends with ``lane_pileup`` together with the start's ``lane_trig``
       (in a disabled lane at its usual end), so the top drops its
       pending event
   * - an event that the lane opens at a held sample
     - is not clean, ends with ``lane_pileup`` and is dropped
   * - a neighbor's event that claimed the lane before the start, with its
       ``lane_peak`` at or after the start
     - is tainted, since the claimed lane triggers again, and is dropped
   * - a neighbor's event that claims a trigger of the lane at a held
       sample
     - is tainted, since the claimed lane is not live, and is dropped
   * - a neighbor's event that the lane claims as keeper
     - receives ``lane_veto`` as usual and is dropped
   * - an event of the lane whose verdict came before the start
     - keeps its verdict
   * - a neighbor's event with its ``lane_peak`` before the start
     - keeps its verdict, since its sum holds no invalid sample

So no committed sum contains ``P(n)`` of a held sample. The exception is
a lane whose ``enable`` is cleared while a neighbor's event claims it.
Such a lane gives no trigger at the start, so the neighbor's event can
still be committed, as it can in both builds after any later pulse in
that lane.

``LIVE[i]`` counts only the cycles in which ``lane_live`` is high, so the
hold-off is dead time and you correct for it with ``LIVE`` and
``REALTIME`` as for any other dead time.

The results of the over-range sample with timestamp ``e`` are loaded into
the partition's output registers at edge ``e + 8``, as for every sample.
If it starts a hold-off in an enabled lane, that load has ``lane_live``
low, ``lane_trig`` high, and ``lane_pileup`` high when an event was open.
``lane_live`` is then low for the two cycles of every held sample. For
an isolated over-range sample in a live lane at the normal cadence, with
no later trigger that keeps the lane dead, it rises again at edge
``e + 8 + 2 (H + 2k + g)``, so the hold-off takes ``2 (H + 2k + g)``
cycles from ``LIVE``. The start's trigger reaches the neighbor-sum tree
like every trigger, and a ``lane_veto`` that it causes arrives with the
usual loop latency.

``HOLDOFF`` (word 0x03, byte ``0x100C + 0x400 g``) is a block setting,
because the top sends every write to words 0x00 to 0x0F to all four
partitions and every lane has the same ADC. A write through any group's
window is loaded into all four partitions in the same cycle, and a read
returns the addressed group's copy. ``HOLDOFF`` takes every value and
starts no fill, since the filters do not use it.

Each over-range sample takes the value of ``HOLDOFF`` in effect when it
reaches the partition. That is the new value when the sample is at the
partition's ``adc_data`` pins at least one cycle after the cycle in which
``cfg_sel`` and ``cfg_write`` of the write are high at its pins, and the
old value otherwise. A running hold-off keeps the length of its latest
over-range sample, so a write during a hold-off acts from the next
over-range sample, which restarts the count with the new length.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - an over-range sample during a hold-off
     - restarts the count from itself with the ``H`` that it takes, and
       is not a trigger by itself
   * - a write to ``HOLDOFF`` during a hold-off
     - the running hold-off keeps its length until the next over-range
       sample
   * - a write to ``HOLDOFF`` and an over-range sample at the partition
       pins in the same cycle
     - the sample takes the old value
   * - a write to ``FILTER`` or ``FAST`` during a hold-off
     - the fill starts as usual and the baseline starts from zero, the
       hold-off runs on, and the lane is live only when both have ended.
       Whether sample ``n`` is held is judged with the ``k`` and ``g`` in
       effect at ``n``
   * - ``enable`` set or cleared during a hold-off
     - the hold-off runs on, and an enabled lane is live only after it
   * - ``rst_n`` low, alone or with ``aresetn``
     - every hold-off ends and ``HOLDOFF`` returns to its reset value
       4095 with the rest of the core domain
   * - ``aresetn`` low, ``rst_n`` high
     - hold-offs run on and ``HOLDOFF`` keeps its value, except that a
       write which had reached the core domain takes effect although its
       response is lost, so read the register back

The minimum lengths of both resets are the same as in the frozen build.

Neighbor sums and vetoes
------------------------

The top register ``COINC`` gives the coincidence window ``W``, 0 to
``W_MAX`` = 4 samples. The top decides, for the triggers of each sample
``t`` in order, which lanes keep their events and which are claimed by a
neighbor.

1. A lane ``j`` that triggers at ``t`` is claimed by a neighbor ``i``
   that holds a kept event whose trigger fell at ``t - W`` to ``t - 1``
   and that did not itself trigger at ``t``. Where both neighbors
   qualify, the one with the earlier trigger claims ``j``, and at equal
   times the lower lane.
2. The other lanes that trigger at ``t`` form runs of adjacent lanes.
   Each run is split into groups of three from its lower end. The middle
   lane of a group of three keeps its event and claims both others. Of a
   remaining pair the lower lane keeps and claims the upper. A remaining
   single lane keeps alone.
3. Every claimed lane receives ``lane_veto`` for the event that the
   trigger opened, so its inspector ends that event with ``lane_pileup``.

Only a keeper claims, and each trigger is claimed at most once, so each
trapezoid enters exactly one kept sum. Three lanes triggered by one photon
in the same sample give one event from the middle lane. A chain staggered
in time (lanes 4, 5 and 6 at ``t``, ``t + 1`` and ``t + 2``) gives one
event from lane 4 with lanes 4 and 5, and one from lane 6.

The sum of keeper ``i`` at sample ``n`` is

::

   S(n) = P_i(n) + c_left P_(i-1)(n) + c_right P_(i+1)(n)

where ``c_left`` and ``c_right`` are 1 for the neighbors that its event
claimed. The sum is 22 bits signed and exact. Its event is *tainted*,
and will be dropped, if a lane that it claimed was not live at the
claimed trigger, or triggers again after the claim up to and including
the sample of the keeper's ``lane_peak``.

Events
------

For each lane the top holds one pending event. It takes the timestamp and
the live-interval tag at ``lane_trig``, the tag being the one in effect
when the trigger reaches the top, 10 cycles after its sample, and ``S(t + offset)`` at
``lane_peak``. It commits the event at ``lane_accept`` when the lane is a
keeper and the event is not tainted, and drops it otherwise. A committed
event goes to its group's event buffer, which holds 128 events, and to its
group's spectrum queue. An event counts among its buffer's 128 until the
merge starts to send it. At most two events that have left their buffers
wait in the merge's output stage, the one on the port among them.

Each event leaves on ``evt_data`` as two words, first ``word0`` and then
``word1``, with no other word between them.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``word0``
     - 31:0
     - timestamp of the keeper's trigger
   * - ``word1``
     - 31:28
     - keeper lane, 0 to 15
   * - ``word1``
     - 27:22
     - live-interval tag at the trigger
   * - ``word1``
     - 21:0
     - sum ``S``, signed

Events leave in the order of their timestamps, compared modulo 2^32. At
equal timestamps the lower group goes first, and within a group the lower
lane. The order is exact while no buffered event is older than 2^31
cycles and while ``adc_valid`` keeps its cadence. The merge waits 512
cycles for older events, and an event can take up to about 400 cycles
from its sample to the merge at the longest window, so gaps in
``adc_valid`` that add up to more than about 100 cycles within one window
can put events out of order. An event leaves no earlier than ``L_MAX`` = 512 cycles after its
timestamp. ``evt_data`` holds still while ``evt_valid`` is high and
``evt_ready`` is low. A committed event that finds its buffer full is
dropped and counted in ``EVENT_DROPS``. While ``evt_ready`` stays high
the port can take one word per cycle.

Spectrum
--------

The spectrum has 2048 bins of 32 bits. A committed event with sum ``S``
increments bin 0 when ``S < 0``, else bin ``min(S >> SPECTRUM_CTRL.shift,
2047)``, with the ``shift`` in effect when the increment is served, not
at its commit. Bins saturate at 2^32 - 1. No reset clears the bins, so
they are undefined after power-up. Write 0 to every bin, or read each
with ``read_clear`` set, before the first acquisition. Committed events
wait in a queue of ``LANES`` entries for each group, and the queues are
served in round-robin order of groups, one increment per four cycles at
most. A committed event that finds its queue full is not counted in the
spectrum and is counted in ``SPECTRUM_DROPS``. Events of one group enter its
queue in the order of its event buffer, the lower lane first for commits
in the same cycle. A legal setting allows at most 16 commits per ``2k +
g`` samples, so without AXI accesses to the spectrum no queue overflows.
An AXI access to a word whose increment waits in the next frame holds that
increment back one frame, and that frame does no increment. At ``2k + g =
8 LANES`` samples with every lane committing at the highest rate, the
queues never catch up on a lost frame, so such accesses can make a queue
overflow and its events are counted in ``SPECTRUM_DROPS``.

Bin ``b`` is the AXI word at ``0x8000 + 4b``. A read returns the bin. A
write sets the bin to ``wdata``, so writing 0 clears it. With
``SPECTRUM_CTRL.read_clear`` set, a read returns the bin and clears it.
Bins ``2m`` and ``2m + 1`` share one memory word. An access to either bin
of a word that an increment holds waits until the increment has written
it, so a read returns the value after the increment, and a clear or write
is never undone. An increment writes only its own bin.

Registers
---------

Addresses are byte addresses on ``s_axi_awaddr`` and ``s_axi_araddr``,
word aligned, with bits 1:0 ignored. A write with ``s_axi_wstrb`` other
than 4'hF changes nothing and is answered with SLVERR. Every other access
is answered with OKAY. Unused addresses read as zero and ignore writes.
Bits outside the fields that the tables list read as zero and are
ignored by writes, and the checks on a ``FILTER`` write judge its fields
alone. A write loads a top register, and drives the partitions'
``cfg_*`` pins, at the third ``clk`` edge after the ``aclk`` edge of its
AW and W handshake.
Writes and reads are served one at a time. When a read and a write are
offered in the same cycle, the write goes first. ``s_axi_awready`` and
``s_axi_wready`` rise together, only when both an address and data are
offered.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x0000 to 0x03FF
     - top control and status
   * - 0x0400 to 0x07FF
     - livetime counters and snapshots
   * - 0x1000 to 0x1FFF
     - partition windows, 0x400 bytes for each group, group ``g`` at ``0x1000 + 0x400 g``
   * - 0x8000 to 0x9FFF
     - spectrum, one word for each bin

Top control and status
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x50550404
     - 31:16 0x5055, 15:8 groups, 7:0 lanes per group
   * - 0x004
     - ``COINC``
     - RW
     - 2
     - 2:0 ``W``; a value above ``W_MAX`` in bits 2:0 is stored as ``W_MAX``
   * - 0x008
     - ``SPECTRUM_CTRL``
     - RW
     - 0
     - 3:0 ``shift``, 8 ``read_clear``
   * - 0x00C
     - ``INTERVAL``
     - RW
     - 0
     - read: 5:0 tag; a write of any value starts a new live interval
   * - 0x010
     - ``TIMESTAMP``
     - R
     - 0
     - the timestamp counter when the read reaches the core domain
   * - 0x014
     - ``EVENT_COUNT``
     - R
     - 0
     - events sent on the event port, modulo 2^32, each counted when its
       ``word1`` is taken
   * - 0x020 + 4g
     - ``EVENT_DROPS[g]``
     - RW
     - 0
     - events of group ``g`` lost to a full buffer, saturating; a write clears it
   * - 0x030 + 4g
     - ``SPECTRUM_DROPS[g]``
     - RW
     - 0
     - events of group ``g`` lost to a full queue, saturating; a write clears it

Livetime
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Contents
   * - 0x400 + 4i
     - ``LIVE[i]``
     - core cycles with lane ``i`` live
   * - 0x440 + 4i
     - ``TRIGGERS[i]``
     - triggers of lane ``i``
   * - 0x480 + 4i
     - ``ACCEPTS[i]``
     - events committed with lane ``i`` as keeper
   * - 0x4C0
     - ``REALTIME``
     - core cycles
   * - 0x500 + offset
     - ``SNAP_*``
     - the snapshot of the counter at 0x400 + offset

The counters are read only, reset to zero and wrap modulo 2^32. A write
to ``INTERVAL`` acts in one core cycle, the one that begins at the edge
at which the write is loaded (see `Registers`_): every counter is copied
to its snapshot and restarts from zero with that cycle, and the tag steps
by one modulo 64. An event carries the tag that was in effect when its
trigger reached the top, the same interval in which ``TRIGGERS`` counted
it.

Partition window
~~~~~~~~~~~~~~~~

Each group has a window of 256 words. Words 0x00 to 0x0F hold the block
settings: a write to one of them through any group's window is loaded
into all four partitions in the same cycle, so the settings are always
the same in every group. A read returns the addressed group's copy.
Words 0x10 and up belong to the group. The word index ``w`` is at byte
``0x1000 + 0x400 g + 4w``.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``FILTER``
     - RW, block
     - 0x00140810
     - 6:0 ``k``, 13:8 ``g``, 23:16 ``offset``, 26:24 ``trap_shift``
   * - 0x01
     - ``FAST``
     - RW, block
     - 1
     - 2:0 ``kf - 1``
   * - 0x02
     - ``BASELINE``
     - RW, block
     - 4
     - 3:0 ``bl_shift``
   * - 0x03
     - ``HOLDOFF``
     - RW, block
     - 4095
     - 11:0 ``holdoff``, in samples, ECO build only (see `Over-range hold-off (ECO build)`_)
   * - 0x10 + l
     - ``THRESHOLD[l]``
     - RW
     - 0x00400100
     - 15:0 ``threshold``, 31:16 ``hysteresis``, both unsigned
   * - 0x20 + l
     - ``LANE_CTRL[l]``
     - RW
     - 0
     - 0 ``enable``
   * - 0x30 + l
     - ``BASELINE_VALUE[l]``
     - R
     - 0
     - ``B >>> 8`` of lane ``l``, 22 bits signed, sign-extended
   * - 0x40
     - ``GROUP_INFO``
     - R
     - 4
     - 7:0 lanes per group

A write to ``FILTER`` is refused, and the register keeps its value, unless
all of these hold:

- ``2 <= k <= 64``;
- ``2k + g >= 8 LANES`` (32), which holds the whole block to one commit
  per four cycles;
- ``offset >= W_MAX + 4``, so that a veto lands before the flat top is
  sampled;
- ``k - 1 + W_MAX <= offset <= k + g - 1``, so that a neighbor triggered
  up to ``W_MAX`` samples later is on its flat top at the sample and the
  keeper still is.

So ``g`` must be at least ``W_MAX``. ``FAST`` and ``BASELINE`` take every
value. An accepted write to ``FILTER`` or ``FAST`` starts a fill in every
lane. Refused writes are answered with OKAY, and you can read the
register back to see whether a write was taken.

Take ``h`` as the edge of a write's AW and W handshake. A write to
``FILTER``, ``FAST`` or ``HOLDOFF`` acts from the first sample captured at
edge ``h + 4`` or later, and earlier samples finish with the old
settings. For ``FILTER`` and ``FAST`` that sample is sample 0 of the
fill. ``THRESHOLD`` acts from the first sample captured at edge ``h`` or
later, and ``LANE_CTRL`` and ``BASELINE`` from the first captured at edge
``h - 1`` or later, because the lane reads them at later stages.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - increment against an AXI read, write or clear of the same bin or its partner
     - the AXI access waits for the increment's write; the read sees the
       incremented value, and the increment never undoes a write or a clear
   * - two commits in one group in one cycle
     - the lower lane is written to the buffer first
   * - a full event buffer
     - the event is dropped and counted in ``EVENT_DROPS``
   * - a full spectrum queue
     - the event is not counted in the spectrum and is counted in ``SPECTRUM_DROPS``
   * - equal timestamps at the merge
     - lower group first
   * - neighbors triggered in the same sample
     - step 2 of `Neighbor sums and vetoes`_
   * - a trigger inside an open window
     - the open event ends with ``lane_pileup`` with the new ``lane_trig``,
       and the new event will end with ``lane_pileup`` too
   * - a veto and a new trigger in the same lane within the loop latency
     - the order is free, since both events end with ``lane_pileup``
   * - ``adc_valid`` in two adjacent cycles
     - the second is ignored (see `Sample cadence`_)
   * - the over-range code 14'h3FFF
     - a sample like any other in the frozen build, and in the ECO build
       the start of a hold-off, or the restart of a running one, which is
       no trigger (see `Over-range hold-off (ECO build)`_)
   * - an AXI read and write in the same cycle
     - the write first
   * - a write to a block setting through two groups' windows
     - served one at a time, the later one holds
   * - the timestamp counter at 2^32
     - wraps; order is kept while no buffered event is older than 2^31 cycles
   * - a livetime, trigger or accept counter at 2^32
     - wraps
   * - a drop counter at 2^32 - 1
     - saturates
   * - a spectrum bin at 2^32 - 1
     - saturates

Test
----

In functional operation ``scan_en`` and ``test_mode`` are 0. For scan
shift, both are 1 and both clocks run at 25 MHz. ``test_mode`` then holds
both reset synchronizer outputs inactive. Scan chain ``c`` runs from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 15 are the partitions' (4
for each group, group ``g`` at ``4g`` to ``4g + 3``), chains 16 to 27 are
the top's ``clk`` chains and chain 28 the ``aclk`` chain. The RTL
declares the scan ports, with the outputs low. The flow connects the
chains after placement.

Partition ports
---------------

The partition ``pur_group`` has one clock, ``clk``, and every input and
output is registered at its edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top, active low, a timed input
   * - ``adc_data``, ``adc_valid``
     - in
     - 14 x ``LANES``, 1
     - samples from the top's ADC registers
   * - ``lane_trap``
     - out
     - 20 x ``LANES``
     - ``P(n)`` of each lane
   * - ``lane_trig``, ``lane_peak``, ``lane_accept``, ``lane_pileup``
     - out
     - ``LANES`` each
     - event strobes
   * - ``lane_live``
     - out
     - ``LANES``
     - live state
   * - ``lane_veto``
     - in
     - ``LANES``
     - one-cycle veto pulse from the tree
   * - ``cfg_sel``, ``cfg_write``, ``cfg_read``
     - in
     - 1 each
     - configuration request, one cycle
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 8, 32
     - word index and write data
   * - ``cfg_rdata``
     - out
     - 32
     - read data, at the pins two cycles after the request is at the pins
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - test
