Hold cells and transitions
==========================

Release 1.3's top carried 1,472 hold cells, against 590 in release 1.2,
and its worst setup path ran through size-1 gates with transitions up to
1.6 ns, which the flow read at +0.047 ns and the sign-off at +0.296 ns.
Release 1.4 sets a transition limit on the top's data nets, and pads
only the hold ends that miss the margin (plan, *Transition limit* and
*Clock arrival targets and hold cells*). Every run below is a full top
flow from the floorplan on the same partition views. The flow's figures
are its own final reports. Hold cells are counted by ``make hold-cells``
and clock offsets by a one-corner timing session on the flow's
extraction, against the mean of every register of ``clk``.

Hold cells at their causes
--------------------------

The arrivals below count from the registers' mean, at the fast corner
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Class
     - Launch
     - Capture (release 1.3)
     - Budget that sets the need
   * - ADC inputs
     - the mean (input delay from the mean)
     - ADC strip, +0.047 ns, behind three leaf delay cells; without
       them -0.206 ns (-0.734 ns slow)
     - minimum input delay 0 ns, since no hold time of the ADC bank is
       known
   * - partition ports
     - ADC strip, as above
     - partition registers, at the mean by the partition balancing
     - the partition's minimum input delay of 0.1 ns
   * - SRAM inputs
     - registers beside the macros, about the mean
     - SRAM clock pins, 0.41 to 0.49 ns early (fast), about 1.2 ns (slow)
     - the macros' hold time, 0.37 to 0.40 ns at the fast corner and
       1.0 ns at the slow one
   * - sum tree and configuration read registers (in *others*)
     - partition output registers, at the mean
     - +0.036 and +0.030 ns
     - the partition's minimum output delay of 0 ns
   * - livetime counters and most of *others*
     - scan flip-flops of the same chain
     - the next flip-flop of the chain
     - the scan inputs' hold in shift

Cause one: padding of ends that met the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the final wires of run 4 below (transition limit, flow repair to
0.55 ns, no clock target), the endpoints that carried hold cells were
timed with each cell's delay taken off its endpoint's slack:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints with cells
     - Under the 0.05 ns margin without them, fast corner
     - slow corner
   * - ADC inputs
     - 225
     - 225 (-0.071 to +0.017 ns)
     - 150
   * - SRAM inputs
     - 113
     - 3
     - 0
   * - partition ports
     - 101
     - 14
     - 5
   * - livetime counters
     - 103
     - 20
     - 0
   * - others
     - 363
     - 75
     - 5

The stage was run again from the same global route with a probe before
the routed hold repair. 294 ends lay under the margin there (227 ADC,
40 others, 21 livetime, 6 partition ports, no SRAM input), and the
repair inserted 1,145 cells: 556 before ends that held 0.05 ns or more
(443 others, 111 SRAM inputs, 2 partition ports), 476 in chains before
other new cells, 70 before ends under the margin and 43 before ends
without a hold check of their own, such as output ports. It met the ADC
inputs' need by sizing their port buffers up to delay cells. The
router's hold repair also pads ends that already meet the margin unless
told not to. With that turned off for the top (tools notes, *Hold
repair*) the same stage inserted 74 cells (run 5), and the final report
read the fast corner's hold at +0.049 ns against the margin of 0.05 ns.

Cause two: the ADC strip between two checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ADC inputs are the one class that needs delay at every placement,
about 0.12 ns a bit at the fast corner. The strip's registers stand
between the ADC inputs' hold, which wants their clock early, and the
partitions' ADC inputs, which want it late. Two clock arrival targets
were tried on the strip (runs 1 and 3 below), set at the slow corner
where the routed balancing decides. Each moved the delay from the ADC
inputs to the partitions' side rather than removing it, and run 3 put
the strip's mean 0.220 ns before the top's at the slow corner, over the
plan's bound of 0.2 ns, which ``make targets`` holds (design review,
rows S22-1 and S22-2). A delay cell adds about 0.08 ns at the fast
corner and 0.21 ns at the slow one, while the strip's own tree comes out
0.2 and 0.7 ns early, so no target inside the bound puts the strip
before the mean at the fast corner. The strip keeps the mean, and the
routed repair sizes each ADC input's port buffer up to a delay cell.

Cause three: the late change at the partitions' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ends padded only to the margin, the late change's top read
``u_group1/adc_data[31]`` at 0.020 ns of hold with the patched
partition's views, and its repair added 7 to 9 cells, so its DEF no
longer equalled the frozen top's. The over-range change moves the hold
constraint of a partition's ADC input by 0.03 ns or more. The routed
repair therefore pads every partition input to 0.10 ns first (56 cells
in the release layout), and the late change's top then needs no cell.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - ADC inputs
     - SRAM inputs
     - livetime
     - partition ports
     - others
     - total
     - setup, flow
   * - release 1.3
     - 627
     - 155
     - 25
     - 13
     - 652
     - 1,472
     - +0.047 ns
   * - 1: strip target -0.30 ns, column -0.10 ns, no limit
     - 364
     - 152
     - 28
     - 321
     - 694
     - 1,559
     - +0.099 ns
   * - 2: transition limit, no target
     - 386
     - 9
     - 120
     - 59
     - 566
     - 1,140
     - +0.541 ns
   * - 3: transition limit, strip target -0.15 ns
     - 264
     - 9
     - 96
     - 140
     - 575
     - 1,084
     - +0.697 ns
   * - 4: no target, flow repair to 0.55 ns
     - 234
     - 220
     - 219
     - 150
     - 600
     - 1,423
     - +0.323 ns
   * - 5: as 4, only ends under the margin padded
     - 225
     - 5
     - 24
     - 8
     - 67
     - 329
     - +0.325 ns
   * - 6 (release 1.4): as 5, margin 0.08 ns, partition inputs to
       0.10 ns, group 1 fed early
     - 225
     - 7
     - 55
     - 49
     - 144
     - 480
     - +0.030 ns
   * - 6 with placer seed 2
     - 226
     - 149
     - 40
     - 119
     - 63
     - 597
     - +0.775 ns
   * - 6 with placer seed 3
     - 225
     - 4
     - 7
     - 14
     - 48
     - 298
     - +0.434 ns

Runs 2 to 4 differ in the tree and the placement, and their SRAM,
livetime and *others* counts swing by hundreds with them: the default
padding follows whatever slack each end happens to have. Once it is off
(runs 5 and 6), the counts follow the ends that miss. The delay cells
that pad the partition inputs are counted in the *resize* column of
``make hold-cells``, since they are not named as hold cells.

Over the release layout and the two other seeds the ADC inputs stay at
225 or 226, one delay for each input. Four classes still move by more
than a quarter:

- SRAM inputs, 4 to 149. In seed 2 the SRAM pad step put 134 cells on the
  data inputs of the four spectrum banks. Their clock feed lands 0.41 ns
  before the mean at the fast corner there, against 0.40 ns of data hold,
  0.05 ns of uncertainty and the margin of 0.08 ns, and the data come
  from registers in the pair channel a few microns away. The feed aims at
  the slow corner (1.2 ns before the mean) and lands between 0.41 and
  0.61 ns early at the fast corner, depending on the tree net that it
  finds.
- Partition inputs, 14 to 119, padded to 0.10 ns. The ADC strip lands
  between 0.022 ns before and 0.013 ns after the mean at the fast corner
  over the three seeds, and every hundredth of a nanosecond moves about
  a tenth of the 224 ADC inputs of the partitions under 0.10 ns.
- Livetime counters (7 to 55) and *others* (48 to 144) sit mostly on scan
  inputs (``SCD`` pins). The chains are stitched by place after global
  placement, so each seed pairs other neighbors, and a pair that
  straddles two branches of the tree needs delay in shift.

Partition clock feed
~~~~~~~~~~~~~~~~~~~~

In run 5 and the first layouts of run 6 the tree clocked group 1 0.110 ns
after the top's mean at the tree stage and 0.142 ns after it on the
routed wires, and ``make targets`` measured its registers in place
0.209 ns after the top's, over the plan's bound of 0.2 ns. The balancing
only delays a partition. The tree stage now feeds a partition that comes
more than 0.05 ns late from an earlier tree net through a buffer beside
its clock pin. With an ``sg13g2_buf_4`` the long wire left group 1 at
0.108 ns, and with an ``sg13g2_buf_16`` at 0.018 ns before the mean.
In the release layout ``make targets`` gives the partitions +0.088 to
+0.154 ns (slow) and +0.008 to +0.038 ns (fast).

Hold margin and the late change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ends padded only to 0.05 ns, the sign-off read the top's hold at
the fast corner at +0.008 ns where the flow read +0.050 ns. The margin is
now 0.08 ns: the flow reads +0.079 ns and the sign-off +0.023 ns on the
release layout. The routed reroute after the repair leaves a few ends
just under the margin (0.079 ns). The late change's top repaired them in
a first try and changed the top, so it now repairs only what falls under
the frozen top's own final slack where that lies below a margin, as the
change itself causes. Its DEF equals the frozen top's.

Transition limit
----------------

The limit of 0.6 ns is set with ``set_max_transition`` in both modes of
the top, and the flow repairs to 0.55 ns (``flow_max_transition`` in the
top's settings), because on run 3's layout (DEF b0237890) the
sign-off's extraction read ``load_slew15821/A`` at 0.630 ns where the
flow's read 0.600 ns, and its electrical check failed there.

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - Release 1.3
     - Release 1.4
   * - data pins slower than 0.6 ns, flow's / sign-off's extraction
     - 5,103 / 4,986
     - 0 / 0
   * - slowest data pin, flow's / sign-off's extraction
     - 2.08 / 1.97 ns
     - 0.48 / 0.50 ns
   * - slowest clock pin, flow's extraction
     - not measured
     - 0.51 ns (the root nets)
   * - cell area, sign-off
     - 1,012,470 um2
     - 1,035,020 um2 (+2.2%, hold and partition input cells included)

The flow's and the sign-off's readings of the top's 20 worst setup ends
of ``clk``, in the flow's order, at the slow corner (the sign-off's
extraction loaded into a timing session with the flow's database and the
functional constraints, which gives the sign-off's worst slack to the
picosecond). Release 1.3:

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - Flow
     - Sign-off
     - Gap
   * - ``u_spectrum.g_bank[2].u_bank.take_data[21]``
     - +0.047
     - +0.297
     - +0.250
   * - ``sample_taken_q$_DFF_PP0_/SCD``
     - +0.264
     - +0.314
     - +0.050
   * - ``u_merge.send_word[24]``
     - +0.334
     - +0.432
     - +0.098
   * - ``u_merge.send_word[27]``
     - +0.336
     - +0.434
     - +0.098
   * - ``u_merge.send_word[26]``
     - +0.347
     - +0.444
     - +0.097
   * - ``u_merge.send_word[30]``
     - +0.364
     - +0.462
     - +0.098
   * - ``u_merge.send_word[25]``
     - +0.386
     - +0.484
     - +0.098
   * - ``u_merge.send_word[29]``
     - +0.388
     - +0.486
     - +0.098
   * - ``u_merge.send_word[28]``
     - +0.394
     - +0.492
     - +0.098
   * - ``g_writer[2].u_writer.queue_word[3][24]``
     - +0.427
     - +0.491
     - +0.064
   * - ``u_livetime.gen_counter[20].u_count.count[30]``
     - +0.432
     - +0.489
     - +0.057
   * - ``u_livetime.gen_counter[20].u_count.count[22]``
     - +0.455
     - +0.511
     - +0.056
   * - ``u_spectrum.g_bank[3].u_bank.data_high[2]``
     - +0.456
     - not among its 20
     -
   * - ``u_merge.send_left[0]``
     - +0.457
     - +0.554
     - +0.097
   * - ``u_livetime.gen_counter[20].u_count.count[24]``
     - +0.458
     - +0.515
     - +0.057
   * - ``u_livetime.gen_counter[20].u_count.count[26]``
     - +0.460
     - +0.514
     - +0.054
   * - ``u_livetime.gen_counter[20].u_count.count[28]``
     - +0.466
     - +0.522
     - +0.056
   * - ``u_spectrum.g_bank[2].u_bank.data_high[2]``
     - +0.489
     - not among its 20
     -
   * - ``g_writer[2].u_writer.queue_time[3][23]``
     - +0.495
     - +0.555
     - +0.060
   * - ``u_merge.send_word[2]``
     - +0.502
     - not among its 20
     -

Release 1.4:

.. list-table::
   :header-rows: 1

   * - Endpoint (D pin)
     - Flow
     - Sign-off
     - Gap
   * - ``u_merge.old_enough[0]``
     - +0.030
     - +0.187
     - +0.157
   * - ``u_merge.old_enough[1]``
     - +0.087
     - +0.170
     - +0.083
   * - ``u_merge.old_enough[2]``
     - +0.098
     - +0.270
     - +0.172
   * - ``u_pending.pending_sum[14][20]``
     - +0.104
     - +0.234
     - +0.130
   * - ``u_pending.pending_sum[14][21]``
     - +0.114
     - +0.245
     - +0.131
   * - ``u_merge.old_enough[3]``
     - +0.131
     - +0.218
     - +0.087
   * - ``u_pending.pending_sum[2][21]``
     - +0.151
     - +0.237
     - +0.086
   * - ``u_pending.pending_sum[10][20]``
     - +0.164
     - +0.250
     - +0.086
   * - ``u_pending.pending_sum[2][20]``
     - +0.204
     - +0.287
     - +0.083
   * - ``u_pending.pending_sum[8][20]``
     - +0.206
     - +0.314
     - +0.108
   * - ``u_pending.pending_sum[12][20]``
     - +0.208
     - +0.343
     - +0.135
   * - ``u_pending.pending_sum[10][21]``
     - +0.229
     - +0.317
     - +0.088
   * - ``u_pending.pending_sum[7][20]``
     - +0.251
     - +0.370
     - +0.119
   * - ``u_spectrum.next_bin[1]``
     - +0.252
     - +0.331
     - +0.079
   * - ``u_pending.pending_sum[6][20]``
     - +0.255
     - +0.373
     - +0.118
   * - ``u_pending.pending_sum[14][19]``
     - +0.255
     - not among its 20
     -
   * - ``u_spectrum.next_bin[6]``
     - +0.256
     - +0.333
     - +0.077
   * - ``u_pending.pending_sum[8][21]``
     - +0.277
     - not among its 20
     -
   * - ``u_spectrum.next_bin[7]``
     - +0.291
     - +0.366
     - +0.075
   * - ``u_spectrum.next_bin[4]``
     - +0.296
     - +0.373
     - +0.077

The transition limit closed the gap where it came from slow stages: the
worst end's gap fell from 0.250 to 0.157 ns, and no stage of the new
worst paths drives a transition over 0.5 ns. The mean gap over the ends
in both lists rose from 0.087 to 0.105 ns, because the worst ends are now
deep paths. On ``old_enough[0]`` (41 stages) the flow reads the data
path 0.071 ns slower, about 0.002 ns a stage, and the launch clock
0.122 ns later against 0.037 ns on the capture side. The rest of the gap
sits in the tree's long upper-level wires, whose capacitance the flow
scales by 1.12 like every other net. The worst end read by the sign-off
is ``old_enough[1]`` at +0.171 ns (release 1.3: ``take_data[21]`` at
+0.296 ns). That path was not repaired further because the flow read it
above its margin of 0.03 ns.

The synthesized netlist reads the constraints, so the limit changed it:
SHA-256 4a7a1c8d instead of 087e1094. Its synthesis inputs differ from
release 1.3's only by the limit's lines in the two SDC files. The
equivalence check proves it equal to the RTL (``make pur_top-equiv``:
"No difference was found", verdict EQUIVALENT).

The partition's frozen layout was timed on the sign-off's extraction of
release 1.3 at the slow corner: 790 of its pins switch slower than
0.6 ns, the slowest at 1.63 ns (``_16049_/B``). It keeps its constraints
without the limit, and the figure stays open in ``signoff/pending``.
