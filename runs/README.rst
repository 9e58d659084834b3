Runs
====

Each row is one run that decided something. Figures are the flow's own
reports unless the row names a sign-off run. Setup and hold are the worst
slack at the slow corner (hold at the fast corner where given), in ns.
Overflow is the global router's count of edges over their adjusted
capacity. The record named in the last column has the paths and the
diagnosis.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synthesis of the first RTL
     - pur_group
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 187,829
     - *Trial synthesis*
   * - synthesis of the first RTL
     - pur_top
     - synthesis
     - -1.23
     - n/a
     - n/a
     - n/a
     - n/a
     - 767,070
     - *Trial synthesis*
   * - first layout
     - pur_group
     - detailed routing
     - +0.061
     - 0
     - +0.050
     - 0
     - 0
     - n/a
     - *First layout*
   * - first layout, eight clk chains
     - pur_top
     - scan stitching (stopped)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *First layout*
   * - first layout, chain limit raised in a scratch copy
     - pur_top
     - detailed routing
     - -0.094
     - -0.114
     - -0.017
     - 1,304
     - 0
     - n/a
     - *First layout*
   * - final stage with the SRAM clock branch
     - pur_group
     - GDS
     - +0.034
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - n/a
     - *Partition to GDS*
   * - whole sign-off, second run
     - pur_group
     - SIGNOFF PASS
     - +0.325
     - 0
     - +0.088
     - 0
     - 0
     - 259,272
     - *Partition sign-off*
   * - one stack for each SRAM kind, routed repair
     - pur_top
     - detailed routing
     - +0.326
     - 0
     - +0.079 (fast)
     - 587
     - 0
     - 995,405
     - *Top closure*
   * - shared scan net procedures, dead scan_out buffers removed
     - pur_top
     - detailed routing
     - +0.043
     - 0
     - +0.076 (fast)
     - n/a
     - 0
     - n/a
     - *Top closure*
   * - whole sign-off on deterministic GDS
     - pur_group
     - SIGNOFF PASS
     - +0.325
     - 0
     - +0.088
     - 0
     - 0
     - 259,272
     - *Top sign-off*
   * - first whole sign-off, to GDS with edge diodes
     - pur_top
     - SIGNOFF FAIL (structure, electrical, drc)
     - +0.170
     - 0
     - +0.099
     - n/a
     - 144
     - 1,025,090
     - *Top sign-off*
   * - port buffers, rows 4.8 um from the SRAMs' sides
     - pur_top
     - SIGNOFF FAIL (drc)
     - +0.502
     - 0
     - +0.110
     - n/a
     - 5
     - 1,008,900
     - *Top sign-off*
   * - rows clear of the SRAMs' corners
     - pur_top
     - SIGNOFF PASS
     - +0.492
     - 0
     - +0.105
     - 273
     - 0
     - 1,013,600
     - *Top sign-off*
   * - layout of 59ea4dc timed with the kit's Liberty 0.1.4
     - pur_group
     - sign-off timing group
     - +0.101
     - 0
     - +0.076
     - 0
     - n/a
     - n/a
     - *Closure*
   * - partition clock balance, hold after routing, SRAM clocks 1.2 ns ahead
     - pur_top
     - GDS, flow extraction
     - +0.161
     - 0
     - +0.067
     - 484
     - 0
     - 997,628
     - *Closure*
   * - soft blockage over the spectrum pair channels (dropped)
     - pur_top
     - global routing
     - +0.046
     - 0
     - n/a
     - 903
     - n/a
     - n/a
     - *Closure*
   * - 50% density blockage over the pair channels (dropped)
     - pur_top
     - global routing
     - -3.849
     - -203.9
     - n/a
     - 10,308 tracks west of the SRAMs
     - n/a
     - n/a
     - *Closure*
   * - whole sign-off of the closure layout
     - pur_group
     - SIGNOFF PASS
     - +0.102
     - 0
     - +0.090
     - 0
     - 0
     - 259,477
     - *Closure*
   * - late change on the frozen partition
     - pur_group_eco
     - GDS, flow extraction
     - +0.033
     - 0
     - +0.098
     - 0
     - 0
     - n/a
     - *Late change*
   * - whole sign-off of the late change, partition
     - pur_group_eco
     - SIGNOFF PASS
     - +0.113
     - 0
     - +0.087
     - 0
     - 0
     - 273,426
     - *Late change*
   * - whole sign-off of the late change, top
     - pur_top_eco
     - SIGNOFF PASS
     - +0.260
     - 0
     - +0.077
     - 484
     - 0
     - 997,628
     - *Late change*
   * - clean make signoff of the frozen build (commit 5b08158)
     - both
     - SIGNOFF PASS, own checks pass
     - +0.102 / +0.260
     - 0
     - +0.090 / +0.077
     - 484 (top)
     - 0
     - 259,477 / 997,628
     - *Closure*
   * - clean make signoff of commit d1a1c7b, both builds (repeated on d4e5e12)
     - all four
     - SIGNOFF PASS at every level, own checks pass
     - +0.102 / +0.260 / +0.113 / +0.260
     - 0
     - +0.090 / +0.077 / +0.087 / +0.077
     - 484 (both tops)
     - 0
     - 259,477 / 997,628 / 273,426 / 997,628
     - *Release*
   * - clean make signoff of release 1.0 (commit d4e5e12), both builds
     - all four
     - SIGNOFF PASS at every level, own checks pass
     - +0.102 / +0.260 / +0.113 / +0.260
     - 0
     - +0.090 / +0.077 / +0.087 / +0.077
     - 484 (both tops)
     - 0
     - 259,477 / 997,628 / 273,426 / 997,628
     - *Release*
   * - spectrum slice per bank (attempt 1)
     - pur_top
     - global route
     - +0.429
     - 0
     - n/a
     - 106
     - n/a
     - n/a
     - *Spectrum slices*
   * - write data and incrementer per half (attempt 2)
     - pur_top
     - global route
     - +0.620
     - 0
     - n/a
     - 89
     - n/a
     - n/a
     - *Spectrum slices*
   * - command fields per pair (attempt 3), to GDS
     - pur_top
     - GDS, flow extraction
     - +0.201
     - 0
     - +0.067
     - 68
     - 0
     - n/a
     - *Spectrum slices*
   * - clean make signoff of release 1.1 (commit 2fc51c2), both builds
     - all four
     - SIGNOFF PASS at every level, own checks pass
     - +0.102 / +0.384 / +0.113 / +0.384
     - 0
     - +0.090 / +0.034 / +0.087 / +0.034
     - 68 (both tops)
     - 0
     - 259,477 / 1,022,716 / 273,426 / 1,022,716
     - *Release*
   * - strip from its cells, TopMetal1 at full capacity (attempt 1)
     - pur_top
     - global route
     - +0.750
     - 0
     - n/a
     - 9
     - n/a
     - n/a
     - *Top routing*
   * - rail vias two cuts wide (attempt 5)
     - pur_top
     - global route
     - +0.610
     - 0
     - n/a
     - 1
     - n/a
     - n/a
     - *Top routing*
   * - livetime clock entry (attempt 10), to GDS, sign-off slack
     - pur_top
     - GDS, sign-off slack
     - +0.525
     - 0
     - +0.077
     - 7
     - 0
     - n/a
     - *Top routing*
   * - strip tie cells with attempt 10 (attempt 12), to GDS, sign-off slack
     - pur_top
     - GDS, sign-off slack
     - +0.465
     - 0
     - +0.055
     - 5
     - 0
     - 1,017,090
     - *Top routing*
   * - row gap 15.36 um beside the SRAMs (attempt 14), to GDS
     - pur_top
     - GDS, flow extraction
     - +0.181
     - 0
     - +0.081
     - 4
     - 0
     - n/a
     - *Top routing*
   * - entry kept from copies, nets named apart (attempt 15, commit a932800), sign-off
     - pur_top
     - GDS, sign-off placement to ir
     - +0.707
     - 0
     - +0.057
     - 7
     - 0
     - 1,010,550
     - *Top routing*
   * - clean make signoff of release 1.2 (commit 5ebe3f9), both builds
     - all four
     - SIGNOFF PASS at every level under the release bars, own checks pass
     - +0.102 / +0.468 / +0.113 / +0.468
     - 0
     - +0.090 / +0.065 / +0.087 / +0.065
     - 7 (both tops)
     - 0
     - 259,477 / 1,011,083 / 273,426 / 1,011,083
     - *Release*
   * - tie cells among their loads (attempt 17), to GDS, sign-off slack
     - pur_top
     - GDS, sign-off slack
     - +0.226
     - 0
     - +0.065
     - 1
     - 0
     - n/a
     - *Constant inputs*
   * - one corridor beside event buffers 2 and 3 (attempt 18)
     - pur_top
     - global route
     - +0.677
     - 0
     - n/a
     - 8
     - n/a
     - n/a
     - *Constant inputs*
   * - a corridor beside each event buffer (attempt 19), to GDS, sign-off slack
     - pur_top
     - GDS, sign-off slack
     - +0.514
     - 0
     - +0.058
     - 0
     - 0
     - n/a
     - *Constant inputs*
   * - attempt 19 with the constraints read again after the routed balancing (commit bab9bbe), sign-off
     - pur_top
     - GDS, sign-off placement, routing, power and slack
     - +0.514
     - 0
     - +0.074
     - 0
     - 0
     - 1,000,966
     - *Constant inputs*
   * - corridor from the routing tracks' pitch (attempt 20), to GDS, sign-off slack
     - pur_top
     - GDS, sign-off placement, routing, power and slack
     - +0.296
     - 0
     - +0.077
     - 1
     - 0
     - 1,012,470
     - *Constant inputs*
   * - clean make signoff of release 1.3 (commit a711a43), both builds
     - all four
     - SIGNOFF PASS at every level under the release bars, own checks pass
     - +0.102 / +0.296 / +0.113 / +0.296
     - 0
     - +0.090 / +0.077 / +0.087 / +0.077
     - 1 (both tops)
     - 0
     - 259,477 / 1,012,470 / 273,426 / 1,012,470
     - *Release*
   * - floorplans of v1.2, v1.3 and v1.3 with one change taken back, pins compared
     - pur_top
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Pin plan*
   * - pin plan with release 1.3's scripts, rebuilt from the floorplan
     - pur_top
     - final
     - +0.047
     - 0
     - +0.077 (fast)
     - 1
     - 0
     - n/a
     - *Pin plan*
   * - run 1: ADC strip target -0.30 ns, column registers -0.10 ns
     - pur_top
     - final
     - +0.099
     - 0
     - +0.064 (fast)
     - 5
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 2: transition limit of 0.6 ns
     - pur_top
     - final
     - +0.541
     - 0
     - +0.077 (fast)
     - 1
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 3: transition limit, ADC strip target -0.15 ns
     - pur_top
     - final
     - +0.697
     - 0
     - +0.071 (fast)
     - 10
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 4: no clock target, flow repair to 0.55 ns (its global route log was not kept)
     - pur_top
     - final
     - +0.323
     - 0
     - +0.081 (fast)
     - n/a
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 5: only ends under the hold margin padded
     - pur_top
     - final
     - +0.325
     - 0
     - +0.049 (fast)
     - 2
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 6 (release 1.4): margin 0.08 ns, partition inputs to 0.10 ns, group 1 fed early, sign-off placement, routing, power, slack
     - pur_top
     - GDS, sign-off
     - +0.171 (sign-off)
     - 0
     - +0.023 (sign-off)
     - 12
     - 0
     - 1,035,020
     - *Hold cells and transitions*
   * - run 6 with placer seed 2
     - pur_top
     - final
     - +0.775
     - 0
     - +0.080 (fast)
     - 4
     - 0
     - n/a
     - *Hold cells and transitions*
   * - run 6 with placer seed 3
     - pur_top
     - final
     - +0.434
     - 0
     - +0.081 (fast)
     - 15
     - 0
     - n/a
     - *Hold cells and transitions*
   * - partition respin, first layout: pin plan, reset-open gates, transition limit
     - pur_group
     - final
     - +0.029
     - 0
     - +0.090 (fast)
     - 0
     - 0
     - 646,928 (design area)
     - *Partition respin*
   * - top on the first respun partition
     - pur_top
     - final
     - +0.193
     - 0
     - +0.081 (fast)
     - 343
     - 0
     - n/a
     - *Partition respin*
   * - the same with cells over the column moved east
     - pur_top
     - final
     - +0.307
     - 0
     - +0.079 (fast)
     - 20
     - 0
     - n/a
     - *Partition respin*
   * - the same with aclk's port loads split
     - pur_top
     - final
     - +0.519
     - 0
     - +0.076 (fast)
     - 21
     - 0
     - n/a
     - *Partition respin*
   * - late change, new flip-flops on frozen leaves, attempts A to D
     - pur_group_eco
     - final
     - +0.009 to +0.039
     - 0
     - +0.092 (fast)
     - n/a
     - 0
     - n/a
     - *Partition respin*
   * - release 1.5: extraction with the LEF's cut resistance, sign-off
     - pur_group
     - GDS, sign-off
     - +0.116 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 0
     - 0
     - 261,988
     - *Partition respin*, *Release*
   * - release 1.5, sign-off
     - pur_top
     - GDS, sign-off
     - +0.274 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 49
     - 0
     - 1,040,128
     - *Partition respin*, *Release*
   * - interval tag, run A: target 0.55 ns
     - pur_top
     - GDS; sign-off ``electrical`` failed on one SRAM input
     - +0.401
     - 0
     - +0.081
     - 8
     - 0
     - 1,032,817
     - *Interval tag*
   * - interval tag, run C: 0.55 ns and a repair on the global route
     - pur_top
     - detailed routing, 8 slew misses left
     - +0.088
     - 0
     - +0.081
     - 8
     - 0
     - 1,041,916
     - *Interval tag*
   * - interval tag, run B: target 0.53 ns
     - pur_top
     - GDS, sign-off
     - +0.480 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 5
     - 0
     - 1,042,720
     - *Interval tag*, *Release*
   * - partition write edges, scratch bench on the RTL
     - pur_top
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Partition write edges*
