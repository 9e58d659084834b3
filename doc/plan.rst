Kalemie-PUR implementation plan
===============================

Kalemie-PUR is the digital pulse processor of a 16-element SDD
spectrometer ASIC in IHP SG13G2. It takes 16 lanes of 14-bit ADC samples
at 75 MS/s, finds pulses with a fast filter, measures their energy with a
trapezoidal filter, rejects pile-up, adds back charge that is shared
between adjacent anodes, and delivers time-ordered events and a 2048-bin
energy spectrum. The core clock runs at 150 MHz, so every lane has exactly
two core cycles per sample. The behaviour at the ports and registers is
specified in *Kalemie-PUR interface*. This document gives the structure,
the floorplan, the clocking and the budgets, with their derivations.

Levels and names
----------------

The block is built in two levels. The partition ``pur_group`` is one
channel group of ``LANES`` lanes, hardened once and placed four times in
the top level ``pur_top`` as ``u_group0`` to ``u_group3``, group 0 at the
south. The top holds the neighbor-sum tree, the event path, the spectrum,
the livetime counters and the configuration port.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Levels
     - ``pur_top``, ``pur_group``
   * - Sizing parameter
     - ``LANES`` in ``pur_pkg``, 2 to 4, never overridden at an instance
   * - Clocks
     - ``clk`` (6.666 ns), ``aclk`` (13.332 ns)
   * - Modes
     - ``func``, ``shift`` (both clocks at 40 ns)
   * - Resets
     - ``rst_n`` (core), ``aresetn`` (AXI), both active low
   * - Port prefixes
     - ``adc_``, ``evt_``, ``s_axi_``, ``scan_``, ``test_mode``, and in the partition ``lane_`` and ``cfg_``

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``pur_lane``
     - partition
     - one lane: ``pur_baseline``, ``pur_fast_filter``, ``pur_trap_filter``, ``pur_inspector``
   * - ``pur_group_regs``
     - partition
     - the partition window and the checks on the block settings
   * - ``pur_adc_input``
     - top
     - ADC input registers of one group, in the west strip
   * - ``pur_event_path``
     - top
     - ``pur_sum_tree``, ``pur_event_pending``, four ``pur_event_writer``, ``pur_event_merge``, ``pur_spectrum`` with four ``pur_spectrum_bank``
   * - ``pur_livetime``, ``pur_timestamp``
     - top
     - counters, snapshots, live-interval tag, cycle counter
   * - ``pur_axi_slave``, ``pur_cfg_bridge``, ``pur_top_regs``
     - top
     - AXI4-Lite on ``aclk``, the core-domain configuration bus and its decode
   * - ``pur_reset_sync``
     - top
     - one for each reset
   * - ``pur_sram_2p``, ``pur_sram_1p``, ``pur_clock_gate``
     - both
     - wrappers of the SRAM macros and of ``sg13g2_slgcp_1``

Clocks
------

Both clocks come from the chip clock generator. ``aclk`` is ``clk``
divided by two, with its rising edges on rising edges of ``clk``, so every
path between the two domains is an ordinary single-cycle path of 6.666 ns.
The SDC creates both clocks on their ports with a common waveform origin
and no clock groups, and sign-off is told that they are related. There is
no multicycle path. The partitions use ``clk`` only.

The port budgets of both levels count from the mean clock arrival at
their own registers (see `Partition port budgets`_), so they add up to the
period only while a partition's registers and the top's see ``clk`` at the
same mean. An offset between the two means moves that much time from one
side of every boundary path to the other. The sign-off lets a register on
a port path stand up to 0.5 ns from its own level's mean in a level with
macros, and each level keeps its own port registers within 0.3 ns of it,
the allowance of a level without macros. A port register of one level
that is 0.3 ns off its own mean stays within 0.5 ns of the other level's
mean while the two means lie at most 0.2 ns apart. The same bound holds
for the ``aclk`` registers against the ``clk`` mean, because every
configuration access crosses between the two domains on single-cycle
paths, and for the ADC strip, whose registers feed the partitions' ADC
port registers. ``make targets`` fails when any of these means lies more
than 0.2 ns from the top's ``clk`` register mean at the slow or the fast
corner.

The top's tree takes a partition's latency from its timing view, whose
clock tree path is the latest register's, so it would feed the partition
early. The partition's views session therefore also writes the mean
latency from its clock pin to its registers, and the top delays each
partition's clock pin until that mean meets its own registers' mean, at
the tree and again on the routed wires. A delay cell that leaves a
partition later than the margin of 0.05 ns, and later than it was early,
is taken out again, at the tree or on the routed wires. A partition that
the tree clocks more than 0.05 ns after the top's mean is first fed from
an earlier net of the tree through an ``sg13g2_buf_16`` beside its clock
pin, which drives the long wire (group 1 came out 0.11 ns late in the
first layouts of release 1.4, and the routed wires made it 0.16 ns).
``aclk`` is delayed at its port the same way.

The port budgets name their reference register when the constraints are
read: the register whose arrival lies nearest the mean. Once the routed
wires have moved the tree, the flow reads the constraints again before
its routed repair, so that the budgets refer to a register at the new
mean. With the choice made before the balancing, a scan input's hold
slack of 0.019 ns (under the routed margin of 0.05 ns) read as 0.185 ns
to the repair in attempt 19 of runs record *Constant inputs*, and the late change's repair mended it instead, which
changed the frozen top's layout.

Clock arrival targets and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every register group of the top keeps the registers' mean as its clock
arrival target, at both corners. The two groups whose ports bind hold,
the ADC strip and the registers beside the column, were worked through
at both corners against their budgets.

The ADC strip's registers stand between two hold checks. Their inputs
come from the ADC pins with a minimum input delay of 0 ns from the mean,
since no hold time of the ADC bank is known, so they want their clock
early. Their outputs reach the partitions' ADC ports, whose minimum input
delay of 0.1 ns counts from the mean as well, so they want it late. The
strip lies near the clock's entry and its tree comes out early, 0.2 ns
at the fast corner and 0.7 ns at the slow one, and the routed balancing
delays its leaves to the mean. A delay cell adds about 0.08 ns at the
fast corner and 0.21 ns at the slow one. To stand 0.03 ns before the mean
at the fast corner, where the partitions' side still has spare, the strip
would need about 0.18 ns of delay at the fast corner and so stand about
0.3 ns before the mean at the slow one. That breaks the 0.2 ns bound on
the strip's mean (see above), so the strip keeps the mean, and each ADC
input needs about 0.12 ns of delay at the fast corner. The routed repair
gives it by sizing the input's port buffer up to a delay cell.

The registers beside the column that capture the partitions' outputs
(the sum tree's input registers and the configuration read registers)
take them from the partitions' output registers, with a minimum output
delay of 0 ns. With the partitions balanced to the mean, their D inputs
held 0.14 ns or more in release 1.3's layout before the routed repair, so
the mean serves them too.

The routed repair pads only the ends that miss the hold margin. By
default the router's hold repair also pads ends that already meet it, and
in release 1.3 and the first layouts of release 1.4 that put about 1,100
cells before ends that held the margin on the routed wires, among them
every cell before an SRAM input and most before the column's registers
and the scan inputs (runs record *Hold cells and transitions*). The
margin is 0.08 ns, since the sign-off's extraction read the fast
corner's hold 0.04 to 0.06 ns lower than the flow's once the padding was
gone. Every partition input is padded to 0.10 ns first, 0.02 ns above
the margin, because the late change moves the hold constraints of the
partition's inputs: in release 1.4 it moved ``u_group1/adc_data[31]``
by 0.03 ns at the fast corner. In releases 1.4 and 1.5 the late change's
top then needed no cell, and ``make eco-top-unchanged`` fails where a
larger move makes it add one.

.. list-table::
   :header-rows: 1

   * - Class of hold cells
     - Planned
     - Cause
   * - ADC inputs
     - 225, one for each input
     - the ADC budget's minimum of 0 ns against the strip at the mean
   * - partition ports
     - up to 228, one for each ADC input of the four partitions (56
       sample bits and ``adc_valid`` each), to keep 0.10 ns
     - the partitions' minimum input delay of 0.1 ns, met by the strip at
       the mean, and the late change's margin
   * - SRAM inputs
     - 0
     - the macros' hold time (0.40 ns on data at the fast corner, 1.03 ns
       at the slow one), covered by the early SRAM clock where it lands
       0.5 ns or more before the mean at the fast corner
   * - livetime counters and others
     - not planned path by path
     - scan flip-flops on neighboring branches of the tree, which the
       stitch by place pairs

The livetime counters enter the top's ``clk`` tree through one buffer at
the center of their registers and clock gates, which the tree then
reaches as one sink. A counter's count registers and its snapshot
registers, behind gates of their own, then share the tree down to that
buffer. In release 1.1 the tree split the counters between two sibling
branches that arrived 0.1 ns apart at the fast corner and shared only two
buffers, so every count-to-snapshot and scan path between them needed
hold delay, about 830 cells in all.

The lane registers that change once per sample are clocked through
``pur_clock_gate`` with the sample strobe as enable, so they see a 75 MHz
gated clock. They are still timed at the full period. The four lane
strobes and the registers that track the sample phase run on ``clk``,
which keeps each strobe exactly one core cycle wide.

Resets
------

Each reset is sampled as data by a two-stage synchronizer of its own
domain (``pur_reset_sync``), so that assertion and release are both
launched by a clock edge and every reset change inside the block is timed
by recovery and removal checks. No flip-flop of one domain is cleared by
the other domain's reset. The synchronized core reset leaves the top
through one register for each partition and enters the partition on its
``rst_n`` pin, where it is registered once more at the edge. In ``shift``
mode ``test_mode`` holds both synchronizer outputs and the partition's
edge register inactive, so that shifting never resets a flip-flop.

Every clock gate passes the clock while its domain's reset is asserted:
``pur_clock_gate`` takes the reset and opens when either the enable is
high or the reset is low. The lane gates and the livetime counters' gates
would otherwise stay shut through a reset, so the registers behind them
would see no clock edge until after the release. In silicon their
asynchronous reset acts on its level and clears them anyway. A
simulation that starts every register at a random two-state value, with
the reset low from time 0, sees no falling reset edge, though, and
applies the reset only at a clock edge, so those registers kept their
start values. This is why release 1.5 changed the RTL after the freeze.
The sign-off's register run failed from start 1 at both tops on the
layout of run 3 of runs record *Hold cells and transitions* (DEF
b0237890), release 1.2's netlist fails starts 13 and 15, and the register
run of release 1.4's RTL fails 17 of 200 random starts at the top level
and 142 of 200 at the partition level (``make random-start`` with that
RTL). The released layouts of releases 1.3 and 1.4 passed only because
their registers' names drew good start values. With the gates open,
``make random-start`` runs the register run from 200 random two-state
starts with the reset low from time 0 at both levels, and every start
passes. At the partition level only the partition's registers start at
random, and the rest of the design starts at X in four states.

At gate level the kit's flip-flop models apply a reset that is low from
time 0 without a falling edge, so ``make random-start-gates`` and
``make random-start-gates-eco`` (160 starts on each build's final
netlists) pass on release 1.4's netlists as well and can't show this
fault. The sign-off's own gate-level runs can.

The reset term keeps its place in the gate's enable in every mode. In
``shift`` the partition's edge register and the top's synchronizers are
held inactive by ``test_mode``, so the term is 0 and ``scan_en`` on the
gate's test input passes the clock. The term falls with the release of
the flip-flops, since both come from the same reset net, and from the
next edge on the gate follows its enable again. The release is timed by
recovery and removal checks on the gated clocks as before, because the
timing analysis never counted on the gate being shut.
The reset registers themselves (the synchronizers and the partition's
edge register) run on the free clock and have no reset of their own.

.. list-table::
   :header-rows: 1

   * - Step of the core reset
     - ``clk`` edges after the pin changes
   * - synchronizer, two stages
     - 2
   * - top logic cleared or released
     - 2
   * - distribution register to a partition
     - 3
   * - partition edge register, partition logic cleared or released
     - 4
   * - AXI slave sees the core state (one ``aclk`` edge, every second ``clk`` edge)
     - up to 6

The minimum low time must let every register see the reset and every
handshake that it clears come to rest. The longest chain is the AXI
slave's view of the core reset, which needs 6 edges to begin and must see
the reset at one ``aclk`` edge at least, plus the synchronizer's
uncertainty of one edge on a pin that changes between edges. That is 9
``clk`` cycles. The specification asks for 16 ``clk`` cycles (107 ns),
which leaves margin for the partition's own pipeline to be held in reset
for several cycles. The AXI reset needs 2 ``aclk`` edges through its
synchronizer and one more for the slave's outputs, so 4 ``aclk`` cycles
would do, and the specification asks for 8 (107 ns), the same time as the
core reset, so that a board can drive both from one pulse.

Lane pipeline
-------------

A lane runs one step per sample. The fast filter keeps its ``2 kf`` most
recent samples in flip-flops (16 at most). The energy filter keeps its
delay line in one two-port 256x32 SRAM. The word written at sample ``n``
holds ``x(n)`` and ``D(n) = x(n) - x(n - k)``, and two taps are read per
sample, ``x(n - k)`` and ``D(n - k - g)``. Port A writes in one cycle of
the sample and reads ``x(n - k)`` in the other, and port B reads
``D(n - k - g)``. Taps older than the fill start are masked to zero, so
the SRAM contents after power-up never reach the filter.

The inspector keeps a dead timer of ``2k + g - 1`` samples, restarted at
every trigger, and at most one open event. Its state machine uses an
output-coded state assignment, in which ``lane_accept`` and
``lane_pileup`` are state flip-flops that drive the partition pins
directly. The encoding follows *An Application of Synthesis Method of
Multilevel Combinational Circuits to Realization of Combinational Part of
Combined Mealy and Moore Model of Finite State Machine* (section 1) and
the PAL study on combining output registers with automaton memory.

Every partition input and output is registered at the partition edge.
The latency from a sample at the partition's ``adc_data`` pins to its
results in the partition output registers is ``GROUP_LATENCY`` = 8 cycles
in every lane of every instance, so that sample-to-trigger latency and
timestamps line up across the block.

Veto loop
---------

The veto must land in the inspector before the flat top is sampled, and
the loop from a partition's trapezoid output register to the veto
register in its inspector is fixed at 8 cycles at most. The pipeline uses
5.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
   * - 0
     - partition output register (``lane_trap``, ``lane_trig``)
   * - 1
     - tree input register in the top
   * - 2
     - trigger ages and neighbor window flags
   * - 3
     - claim decision
   * - 4
     - veto output register in the top
   * - 5
     - veto register in the inspector

Five cycles are less than three samples. The register check
``offset >= W_MAX + 4`` therefore holds the flat-top sample at least one
sample after the veto of a neighbor that triggered ``W_MAX`` samples late.
Of the loop's cycles, the two wire crossings (0 to 1 and 4 to 5) each
take a full cycle, and they are the ones that must close for groups 0 and
3 as well as for groups 1 and 2.

Top level
---------

The tree registers all 16 trapezoids and triggers (336 bits) as they
arrive, decides claims for the triggers of each sample by the rule of the
specification, and returns ``lane_veto``. The sums are formed in later
cycles, since they are needed only at ``lane_peak``. Each lane has one
pending event, which takes its timestamp and tag at ``lane_trig``, its sum
at ``lane_peak`` and its verdict at ``lane_accept`` or ``lane_pileup``.

Each group has an event writer and a two-port 256x32 event buffer. Since
the filter settings are common to the whole block, every lane reaches its
verdict a fixed time after its trigger and each buffer fills in timestamp
order. The merge keeps a head register for each buffer and sends the
oldest head when it is at least ``L_MAX`` = 512 cycles old and every
non-empty buffer has its head loaded. The longest time from a trigger to
its event in a head register is the window of at most ``2 x 64 + 63 =
191`` samples (382 cycles), plus the pending and writer pipeline and a
writer queue of ``LANES`` events (8 cycles), which is well under 512.

Spectrum
--------

The spectrum increments one bin per committed event by read, hold, add
and write on a single-port 256x64 SRAM, four cycles in all. The queues
hold ``LANES`` events for each group and are served in round-robin order.
At the bound ``2k + g >= 8 LANES`` samples, the 16 lanes commit at most
16 events per 64 cycles, exactly one per four cycles, so a legal setting
never fills a queue.

The engine (``pur_spectrum``) holds the queues, the bin mapping, the
round-robin choice, the four-cycle frame and the waiting bus access. It
does no arithmetic on bin values. Each bank has a slice
(``pur_spectrum_bank``) beside its macro, which holds the memory
controls, the capture register of the read word, an incrementer for each
32-bit half and the answer register. The engine sends a slice a command
for the next cycle, and the slice registers it into the macro's inputs.

.. list-table::
   :header-rows: 1

   * - Command field
     - Width
     - Meaning
   * - ``command_read``, ``command_write``, ``command_increment``, ``take``
     - 1 each, per bank
     - read the word, write ``command_data`` to the half, write the incremented half, answer the bus from the captured word
   * - ``command_word``
     - 8, per pair
     - memory word, bin bits 8:1 (bits 10:9 choose the bank)
   * - ``command_high``
     - 1, per pair
     - half, bin bit 0 of the increment in phase 2 and of the bus access
       in every other phase
   * - ``command_data``
     - 32, per pair
     - bus write data, zero for a clear

The frame runs in four phases, and each bank takes at most one memory
command in a phase. In phase 3 a bank can take the increment read and
answer the bus (``take``) together, since the answer comes from the
capture register and the read goes to the macro. The read reads the
whole word, so ``command_high`` carries the bus access's half then. The
memory acts at the end of the cycle after the command.

.. list-table::
   :header-rows: 1

   * - Phase
     - Command
     - Memory, one cycle later
   * - 3
     - increment read of the chosen bin's word; bus answer (``take``)
     - read, captured beside the macro at the end of phase 1
   * - 0
     - bus read or write of a waiting access
     - read, captured at the end of phase 2, or write
   * - 1
     - clear of the word just read, with read-clear set
     - write of zero to the bus half
   * - 2
     - increment write of the captured half plus one, saturating
     - write of the increment's half

Each slice computes both halves' increments from its capture register, one
beside each half's pins, and the write mask passes only the commanded
half. The other half's result is never written. A slice answers a bus read
with the commanded half of its capture register for one cycle and with
zero otherwise, and the engine joins the four answers by OR, first within
each pair. The answer reaches ``pur_top_regs`` in the same cycle as
``sp_done``, as in the design with one shared datapath, so every latency
at the ports is unchanged. The fields shared by the two banks of a pair
are zero while the pair has no command, so that a pair's command nets
stay still while the other pair works.

An access to either bin of the word that an increment holds waits until
the increment has written it, and an increment of the word that a waiting
access wants is held back one frame, so neither can starve the other.
Both rules live in the engine, which compares bin addresses only. Each
such wait costs the spectrum one frame, which the specification states.

The slices take the core reset from the same synchronizer as the engine.
Its assertion is timed, so a reset clears every slice register at one
clock edge, and the paths through the registers' clear pins into the
macro's enables are timed against the macro's early clock like any other
input. A command registered before that edge either completes whole or
not at all.

The bins' data therefore never leaves its bank's channel, except for the
32-bit answer of a bus read. Only the command fields and the answers run
between the channels and the engine. The 64-bit capture buses, which had
all met at one shared datapath, are gone from the wires between the
channels.


Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - trapezoid delay line, one per lane
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4 per partition, 16 in all
     - 702.83 x 136.97
   * - event buffer, one per group
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4 in the top
     - 702.83 x 136.97
   * - spectrum, 512 bins each
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 4 in the top
     - 784.48 x 118.78

All 24 are instantiated behind ``pur_sram_2p`` and ``pur_sram_1p``, with
BIST inputs inactive and ``A_DLY`` and ``B_DLY`` tied to 1 as the
datasheet requires.

At the slow corner the clock-to-output time is 5.25 to 5.5 ns. A read
path from the macro to a flip-flop beside it takes 5.5 ns plus the setup
of the flip-flop (about 0.15 ns), the uncertainty (0.2 ns) and 5% of late
derate on the macro (0.28 ns), 6.13 ns of the 6.666 ns period. Every read
output is therefore captured by a flip-flop with no logic in between.
The input hold time is about 0.85 ns on the address and 1.03 ns on data
and bit mask at the slow corner (0.34 and 0.40 ns at the fast corner).
The SRAM clock pins are driven from an earlier branch of the clock tree
than the registers, which adds the advance to the read path's margin and
to the data-in hold. Inside a partition the tree allows about 0.5 ns at
the slow corner, so a data pin driven by a flip-flop beside the macro sees
its data about 0.5 + 0.3 = 0.8 ns after the macro's edge, 0.28 ns short of
the 1.03 ns hold time plus the 0.05 ns uncertainty, and delay cells placed
beside the SRAM inputs make up the difference. The top's tree is deeper,
so its SRAMs are fed 1.2 ns ahead of the registers' mean at the slow
corner (0.5 ns at the fast corner). That covers data-in hold at both
corners with the flip-flops' own clock-to-output and about 0.05 ns to
spare at the fast corner, so the top's SRAM inputs need few delay cells.
The routed hold repair adds them where a slice register's own arrival
leaves less, and sign-off checks hold at every macro pin at both corners.

Floorplan
---------

The die is a rectangle of width 1.6 times its height. The four partitions
stand in a column along the west edge, group 0 at the south, with 10 um
channels between them, since no signal crosses a channel. West of the
column a strip of top rows holds each group's ADC input registers, their
port buffers and antenna diodes, and the delay cells that the inputs need
for hold, beside the partition's ADC pins. Each partition has its ADC pins on its west edge and every other pin on
its east edge, with the lane pins at the north end of that edge. Groups 2
and 3 are placed mirrored about the x-axis, so the lane pins of groups 1
and 2 lie beside the die's horizontal center line and those of groups 0
and 3 about 500 um from it.

The top region fills the east side at full height. The tree sits at its
west side on the center line, with the merge, spectrum engine, AXI slave
and registers east of it, and the event port and AXI4-Lite pins on the
east edge. The eight top SRAMs stand flush with the east edge in two
stacks at the north and south ends. Each stack is two face-to-face pairs
with one macro of each pair mirrored, so the two pin edges of a pair share
one channel of about 90 um. An event pair's channel holds the capture
flip-flops and write registers of its two writers. A spectrum pair's
channel holds the two slices of its banks, each along its own macro's pin
edge. The engine stands between the event stack, whose writers feed its
queues, and the spectrum stack.

The table counts the signal nets of the routed top that have pins in
both spectrum pairs (each pair bounded by its two macros and their
channel), and those with pins both inside and outside the spectrum stack
(``make spectrum-crossings``). The release 1.0 figures come from its
clean build. The placer puts the gates that form each pair's fields and
join the answers inside the channels, so the shared command and answer
nets still reach both pairs, mostly on Metal5 and TopMetal1 over the
banks, where the macros leave every track free.

.. list-table::
   :header-rows: 1

   * - Nets
     - One shared datapath (release 1.0)
     - A slice per bank
   * - between the two spectrum pairs
     - 197
     - 125
   * - between the spectrum stack and the top region
     - 281
     - 171
   * - of these, clock nets
     - 7 and 37
     - 7 and 16

Over the SRAMs, which block Metal1 to Metal4, TopMetal1 is the only
upright routing layer. Its 3.28 um pitch leaves two or three tracks in a
7.2 um gcell, so global routing takes it at full capacity. A 15% cut, as
on Metal4 and Metal5, rounds one of two tracks away, and in release 1.1 it
left columns of a single track over the spectrum banks, where the nets
between the engine and the southern pair's channel cross bank 0.

The SRAMs leave a corridor of about 520 to 600 um on their west side for
the lane buses of groups 0 and 3. Inside a partition, two delay-line SRAMs
lie along its north edge and two along its south edge with pins facing
inward, and the lane logic fills the band between them.

The writers' read data leave the event pair channels westward and run
north to the merge along the west side of the event stack. Beside an SRAM
Metal2, Metal4 and TopMetal1 are the upright layers. Their routing tracks
lie 0.48, 0.48 and 3.28 um apart, and global routing takes 35%, 85% and
100% of them, 2.80 tracks a micron. A corridor free of cells beside each
event buffer gives every read data net that passes it one such track,
beside the 4.8 um row gap. The floorplan script counts the nets from the
writers' read data registers and reads the track pitches from the
layout, both by query. The mouths of the pair channels stay open, because
the nets leave there.

.. list-table::
   :header-rows: 1

   * - Event buffer
     - Read data nets that pass it
     - Corridor
   * - 0
     - none
     - none
   * - 1 and 2
     - 64 (writers 0 and 1)
     - 23.04 um
   * - 3
     - 128 (all four writers)
     - 46.08 um

Without the corridor these nets filled the upright tracks in the 83 um
beside event buffer 3 (241 nets with routes crossing it, against about
242 tracks, in attempt 17 of runs record *Constant inputs*), and global routing overflowed there in most layouts.

ADC strip
~~~~~~~~~

The strip's width follows from the cells that it must hold level with
each partition's ADC pins, so that their wires run straight across it.
A group's 57 ADC pins span 176.4 um of the partition's west edge. Its 57
registers measure 3,620 um2 as scan flip-flops at synthesis, and port
buffers, diodes and the input hold cells bring a routed group to 1.8 times
that (6,499 um2 in release 1.1). At a density of 65% over the pins' span
the strip is 57.12 um wide, on the site grid. The floorplan script derives
the width from these figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - strip width
     - 25.44 um
     - 57.12 um
   * - scan flip-flops a row
     - 1
     - 2
   * - rows that a group's registers need
     - 57 (215 um, against 176 um of pins)
     - 29 (110 um)
   * - partition column, west edge
     - 25.44 um
     - 57.12 um
   * - top region east of the column, utilization as the floorplan
       script measures it (current netlist, flip-flops as scan
       flip-flops, strip cells apart)
     - 1,332.96 um wide, 60.3%
     - 1,301.28 um wide, 61.7%

In release 1.1 a scan flip-flop (16.8 um wide) filled a row of the strip,
so a group's registers stood about 20 um beyond each end of its pins and
their outputs ran along the strip to the pins. Global routing left 46
tracks of overflow there. The die, the ADC pins' places and their order,
which follows the partition's pin order, are unchanged. The scan pins on
the north and south edges, which follow the corridor, move east with the
column by 31.68 um.

The strip joins the top region only round the two ends of the column,
through gaps of 11.34 um, since the channels carry no signal. The
strip's clock, scan enable and scan chain pass there, and no constant
net does (see `Constant inputs`_).

Pins
~~~~

Every pin of the top has a fixed place, which the pin plan
(``flow/pur_top/pins.csv``) gives as edge, layer, center and shape. The
floorplan script places each pin from the plan and runs no pin placer.
The plan groups the pins by interface, and each interface has its
stretch of edge from the data flow. The floorplan script fails before any
cell is placed when a planned pin lies outside its stretch.

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Stretch of edge
   * - ``adc_data``
     - 224
     - west, Metal3
     - each pin level with the partition pin that its ADC register
       drives, y from 175.56 to 1,903.44 um
   * - ``adc_valid``
     - 1
     - west, Metal3
     - within 20 um of the middle of the edge, since it feeds all four
       partitions
   * - ``evt_*``
     - 34
     - east, Metal3
     - south of the middle of the east edge between the SRAM stacks, at
       least 25 um from it, toward the readout serializer
   * - ``s_axi_*``
     - 114
     - east, Metal3
     - north of that middle, at least 25 um from it
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``,
       ``test_mode``
     - 6
     - east, Metal3
     - within 20 um of that middle, between the two ports
   * - ``scan_in``, ``scan_out``
     - 58
     - south and north, Metal2
     - over the corridor, from 10 um east of the column to 10 um west of
       the spectrum SRAMs

The ADC pins sit level with the partitions' own ADC pins, so that each
wire crosses the strip straight, and their order is the partition's pin
order. The scan pins stand over the corridor beside the partitions'
scan pins, which are on their east edges, and clear of the event and
AXI4-Lite pins. The partitions' chains (0 to 15) enter and leave at the
south edge for groups 0 and 1 and at the north edge for groups 2 and 3.
The top's ``clk`` chains run from south to north, so the first enters at
the south edge and leaves at the north, and the others enter and leave
at one edge, the first half south and the rest north.

Inside its stretch each pin keeps the place that it had in release 1.3,
because integration holds that release's LEF. Those places came from the
pin placer, which in release 1.3 still chose them at the floorplan. It
makes a trial placement of the unplaced cells first, so any change to the
floorplan's database moves its choice (runs record *Pin plan*). A pin is
moved only by a change of the plan, and the integration notes list each
move with its reason. ``make pin-plan`` and ``make pin-plan-eco`` compare
the name, edge, layer, center and shape of every pin of each build's
routed top with the plan, and fail on a single difference.

The partition's pins have a plan of their own (``flow/pur_group/pins.csv``),
taken from the routed partition of release 1.4, because the top's ADC
pins, its strip and the chip's integration all follow them. Its
floorplan script places them in the same way and fails on a pin outside
its interface's stretch:

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge and layer
     - Stretch of edge
   * - ``adc_data``, ``adc_valid``
     - 57
     - west, Metal3
     - between the south and north SRAMs and their halos, y from 150.75 to
       355.77 um
   * - ``lane_*``
     - 104
     - east, Metal3
     - the north half of the edge, from y = 253.26 um
   * - ``cfg_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 87
     - east, Metal3
     - the south half of the edge

``make pin-plan`` and ``make pin-plan-eco`` compare each build's routed
partition with this plan too.

Constant inputs
~~~~~~~~~~~~~~~

Synthesis ties every constant input of the top to one tie-high and one
tie-low cell: 4,086 unused reset inputs of flip-flops, 2 data inputs of
flip-flops, and 1,584 SRAM pins (BIST, delay and bit-mask pins, and the
data and enable pins of the event buffers' ports that the design does not
use), 5,672 loads in all, as the tie step counted them in the clean run
of release 1.3. Placement and repair
then hang buffers behind those two cells across the die. A constant
needs no buffer and has no timing, so the top drives its constant inputs
by these rules:

- a tie cell stands among its loads, with at most 8 loads (the cells'
  fanout limit) that lay within a 40 um square at global placement, so
  that its net stays on the lower layers within a few rows (legalization
  then moves cells a few microns);
- no buffer or inverter stands on a constant net;
- the loads of one tie cell lie in one area, the ADC strip beside one
  partition or the top region east of the column, so that no constant
  net crosses a partition or a channel.

A flow step ahead of the placement repair finds the tie cells by their
Liberty function and follows their nets through buffers and inverters to
the loads. It removes the buffers and the old tie cells, sorts the loads
by area and value along rows of 40 um bands, and cuts each run into tie
cells of up to 8 loads inside a 40 um square, each placed at the middle of
its loads. The constant nets are then kept from the repairs. The ADC
strip's loads, which release 1.2 gave one tie cell a group with 57 loads
behind buffers, get their tie cells by the same rule. ``make
constant-nets`` counts the tie cells, their loads, their wire and the
spread of each tie cell's pins on the routed top. It walks every routed
segment and via of each constant net, and fails on a buffer or inverter
on a constant net, a tie cell over 8 loads, a constant net without routed
wire, a wire, tie cell or load over a partition or channel, and a load or
wire outside the area of its tie cell. The areas are those of the tie
step: west of the column's middle, split at the channels' middles into
one strip a group, and east of it the top region. It reports the tie
cells whose pins spread over more than 40 um, which legalization can
cause, and does not fail on them.

Power
-----

A partition routes signals on Metal1 to Metal5 and carries its grid on
Metal5 (horizontal, crossing the SRAMs' Metal4 supply pins) and TopMetal1,
whose straps are the partition's supply pins. The top routes signals up to
TopMetal1 and carries power on TopMetal1 and TopMetal2. It joins the
partitions from TopMetal2 and its own SRAMs through Metal5 straps over
each macro. The static drops of the two levels add, so the 3% budget is
shared out as 1.5% inside a partition and 1.5% in the top.

The top's TopMetal1 straps join the Metal1 rails through stacked vias two
cuts wide. A stack as wide as the 3 um strap covers six Metal2 and six
Metal4 tracks in every row, which halved the upright routing capacity of
each strap's column in the logic. Two cuts carry a rail's few microamperes
with a negligible drop.

Test
----

Every flip-flop is a scan flip-flop. Chains stay within one clock domain,
so no lockup latch is needed, and hold at most 1,000 flip-flops. A
partition has 4 chains of about 560 flip-flops. The top has about 9,200
``clk`` flip-flops, so it has 12 ``clk`` chains of about 770 and one
``aclk`` chain, 29 chains in all at the top's ports. No chain ends on a synchronizer's
first stage. Clock gates are ``sg13g2_slgcp_1`` behind
``pur_clock_gate``, with ``scan_en`` on their test input. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 25 MHz. In
``func`` both are 0.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ``adc_*``
     - 2.7 ns input delay on ``clk``, into the top's ADC registers
   * - ``evt_*``
     - 3.3 ns input and output delay on ``clk``, ``evt_ready`` and the outputs registered
   * - ``s_axi_*``
     - 6.7 ns input and output delay on ``aclk``
   * - ``scan_*`` in ``shift``
     - 10 ns input and output delay
   * - uncertainty
     - setup 0.2 ns on ``clk``, 0.4 ns on ``aclk``, hold 0.05 ns, OCV 5%

Every step times with the kit's current cell Liberty, release 0.1.4:
synthesis, the layout, the partition's timing views, flat timing and the
sign-off. The flow platform's older copy, release 0.1.3, reads the
partition's worst path 0.22 ns faster, so the current release is the one
that binds, and it is the kit's own. Both must leave setup and hold
non-negative (runs record *Closure*).

Transition limit
~~~~~~~~~~~~~~~~

The top's data nets switch within 0.6 ns, which both of its modes set
with ``set_max_transition``, so that the repairs of the flow work
against it. The limit follows from the gap between the flow's extraction
and the sign-off's. The flow times the routed top on its own extraction,
with the capacitance scaled by 1.12 for maximum RC, and the sign-off
extracts afresh. On the worst setup path of release 1.3 the flow read
4 to 10% more delay than the sign-off in each stage that drove a slow
transition, and almost nothing in the others:

.. list-table::
   :header-rows: 1

   * - Stage (release 1.3, ``bus_bin[10]`` to ``take_data[21]``)
     - Transition, flow
     - Delay, flow
     - Delay, sign-off
   * - ``sg13g2_inv_1`` into 182 fF
     - 0.922 ns
     - 0.760 ns
     - 0.708 ns
   * - ``sg13g2_buf_2`` into 195 fF
     - 0.623 ns
     - 0.603 ns
     - 0.550 ns
   * - ``sg13g2_or3_1`` into 174 fF
     - 1.095 ns
     - 1.170 ns
     - 1.128 ns
   * - ``sg13g2_a22oi_1`` into 124 fF
     - 1.611 ns
     - 1.447 ns
     - 1.362 ns
   * - the other five stages together
     - 0.098 to 0.434 ns
     - 2.003 ns
     - 1.994 ns

Those four stages carry 0.232 ns of the 0.241 ns by which the flow read
the data path slower. A load-bound stage takes about 0.9 times its
output transition, so a stage held to 0.6 ns (9% of the period, and
under the Liberty's table point at 0.64 ns) opens about 0.05 ns between
the two readings, and a path opens that much for each such stage. The
SRAM pins keep their own, lower limit of 0.595 ns from their Liberty.
The flow repairs the top to 0.53 ns. Two layouts repaired to 0.55 ns
left an event buffer's data input at 0.598 and 0.759 ns, read alike by
the flow and the sign-off. That buffer's write-data registers were placed
north of the macro while its pins face the pair channel to the south, so
the router took the net round the macro's west end, where the routed
repair did not mend it (runs record *Interval tag*). The
clock tree stays below the limit too: its root nets reach 0.51 ns at the slow corner,
and its register pins 63 ps at the typical corner, as the sign-off
measures them.

The partition carries the same limit in both modes, and the flow
repairs it to 0.55 ns. Release 1.4's partition had 790 pins over 0.6 ns
on the sign-off's extraction at the slow corner, the slowest at 1.63 ns.
The partition's gap between the two readings does not come from slow
stages, though. Its worst paths are deep adder chains of small cells
whose transitions stay under 0.3 ns, and the flow reads each stage 0.001
to 0.007 ns slower than the sign-off, because its extraction reads the
same wires with about 4% more capacitance (median over the partition's
nets above 5 fF). The limit therefore leaves that gap as it was (runs
record *Partition respin*).

The flow's extraction now takes the cuts' resistance from the technology
LEF, as the sign-off's does. It had extracted with the tenth of it that
the platform's RC settings give the estimates, and read long nets at half the sign-off's
resistance, so a net that the flow read at 0.34 ns switched in 0.67 ns at
sign-off, over an SRAM input's own limit.

Partition port budgets
----------------------

One set of budgets serves all four instances. Every partition pin is
registered on both sides, so a path across the boundary runs from a
flip-flop in one level to a flip-flop in the other, through the pin and
the top's wire. The partition keeps about a third of the period for its
side, and the top gets the rest for its wires and buffers, which must
close for groups 0 and 3, whose lane pins lie about 500 um farther from
the tree than those of groups 1 and 2.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - input and output delay outside the partition, ``func``
     - 0.66 T = 4.40 ns
   * - left inside the partition, uncertainty included
     - T - 4.40 = 2.27 ns (34%)
   * - minimum input delay, minimum output delay
     - 0.1 ns, 0.0 ns
   * - ``shift``, all ports
     - 0.66 x 40 ns = 26.4 ns
   * - reference
     - the mean clock arrival at the partition's registers

The 2.27 ns inside covers a pin-to-flip-flop path of the input buffer and
a short wire (about 0.5 ns at the slow corner) and a flip-flop-to-pin path
of clock-to-output and an output buffer (about 0.8 ns). The 4.40 ns
outside covers a wire of up to about 1.5 mm with repeaters at the slow
corner, which is more than the distance from the lane pins of groups 0
and 3 to the tree. ``rst_n`` is a timed input with the same budget.

Outline
-------

The outline follows from the measured areas of the first synthesis
(runs record *Trial synthesis*). Flip-flops are counted at the area of
their scan twins.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - partition cells, flip-flops as scan flip-flops
     - 220,226 um2 (10,399 cells, 2,232 flip-flops)
   * - partition SRAMs, four
     - 385,067 um2
   * - partition core at 62% starting utilization
     - 976,279 um2
   * - partition core height, 132 rows of 3.78 um
     - 498.96 um
   * - partition core width, on the site grid
     - 1,956.96 um
   * - partition outline with its margins
     - 1,966.56 x 506.52 um
   * - column of four partitions and three 10.08 um channels
     - 2,056.32 um high
   * - die height, with end spaces rounded to rows
     - 2,079.00 um
   * - die width at 1.6 times the height
     - 3,326.40 um
   * - die area (the specification's limit 7.0 mm2)
     - 6.916 mm2
   * - top cells, flip-flops as scan flip-flops, and top SRAMs
     - 887,423 + 757,789 um2
   * - top region east of the column and ADC strip
     - 1,332.96 x 2,079 um, 59.4% utilized

The plan's estimate of 25,000 cells for a partition was high. With
``LANES`` = 4, the largest value allowed, the partition synthesizes to
10,399 cells, so ``LANES`` stays at 4 and the partition is narrower than
planned (1,957 um against 2,310 um). The top came out larger than
planned, 43,007 cells and 9,289 flip-flops against 28,000 and 5,400,
mostly because of the 3,264 flip-flops of the livetime counters and their
snapshots and the 5,088 of the event path. The column height sets the die,
since the top region fits at 59% against the 70% budget, and the die
stays within 7 mm2 by 84,000 um2 (1.2%). The outline is frozen at RTL
freeze and never grows. Release 1.2 moves the column 31.68 um east for a
wider ADC strip (*ADC strip*), which leaves the top region 1,301.28 um
wide inside the same die.

The outline was frozen at RTL freeze with the figures below, each
measured on the layouts of that commit by the run named (runs record
*Top sign-off*).

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
     - Measured by
   * - ``pur_top`` die
     - 3,326.40 x 2,079.00 um, 6.916 mm2, aspect ratio 1.600
     - ``make targets``; sign-off figure ``die_area_um2``
   * - ``pur_group`` outline
     - 1,966.56 x 506.52 um, 0.996 mm2
     - partition LEF; sign-off figure ``die_area_um2`` of ``pur_group``
   * - partition starting utilization
     - 61.99%, flip-flops counted as scan flip-flops (58.67% without)
     - ``make targets``
   * - channels between partitions
     - 10.08 um, all three
     - ``make targets``

The requirements estimated about 128,000 cells and 24 SRAMs as placed,
25,000 cells in each partition and 28,000 in the top. The placed counts
of the frozen build are below, standard cells without fill (the kit has
no tap cell), antenna diodes included. The partition is 42% below its
estimate and the top nearly twice its own, for the reasons above, and
the block as a whole is 13% below the estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells placed
     - SRAMs
     - Estimate
   * - ``pur_group``, one copy
     - 14,440
     - 4
     - 25,000
   * - ``pur_top``, its own cells
     - 53,855
     - 8
     - 28,000
   * - the whole block, four partitions and the top
     - 111,615
     - 24
     - 128,000

The late change
---------------

The expected change makes the ADC over-range code freeze the lane's
baseline and veto the lane for a programmable hold-off, held in a new
partition register. It goes into an unused block word of the partition
window (words 0x03 to 0x0F), so the top's broadcast already reaches it
and the top RTL is unchanged. The partition keeps whitespace from its 62%
start for the new cells, which are placed and routed incrementally on the
frozen database with outline, pins and SRAM placement kept, and
``lane_live`` reports the hold-off as dead time.

The change adds 116 flip-flops, which the patched netlist joins to the
root of their clock, the trunk or a lane clock gate's output. There they
would be clocked about 0.4 ns before the frozen registers, and every path
from or to them would lose or gain that much. The ECO stage therefore
hangs each new flip-flop on the leaf net of the nearest frozen register
with the same clock root, where that leaf has room under the fanout
limit of 8 and its registers' box reaches the new one within 5 um.
Otherwise it shares a copy of a nearby leaf buffer (at least
``sg13g2_buf_4``) among up to 8 new flip-flops. The copy stands beside
the buffer that it copies, on a feed net with room, so that no frozen
net carries a far load. At the slow corner the new flip-flops are then
clocked 1.433 to 1.622 ns after the partition's pin, and the frozen
registers of the same layout 1.408 to 1.620 ns, so the latest new
flip-flop stands 0.002 ns after the latest frozen one. The frozen build's
own registers read 1.385 to 1.583 ns, and the new flip-flops miss that
range by 0.039 ns. The difference is the change's new and rerouted wires
beside the unchanged tree, whose coupling adds capacitance to it
(``clknet_0_clk`` keeps its wire and its loads and reads 0.162 pF instead
of 0.151 pF), so the whole tree arrives later: the registers' mean by
0.036 ns at the slow corner and 0.013 ns at the fast one. The frozen top
can't follow, so ``make targets-eco`` holds the change's partitions to
0.15 ns of the top's register mean, 0.05 ns inside the bound of *Clocks*.
The same shift lowers the hold of the top's ends at the partition's
inputs, by 0.012 ns at the fast corner. The change's top repairs only
what falls under the frozen top's own final slack less that shift, so
that it keeps the frozen top's layout to the byte; its worst such end
reads +0.062 ns in the flow against that floor of +0.060 ns.
