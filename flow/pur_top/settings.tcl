# Top settings

# Views
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set flow_corners {slow}

# Outline
set aspect_ratio 1.6
set top_utilization 0.70
set end_space 10.08
set channel 10.08
# ADC strip, sized for its registers at this density once port buffers,
# diodes and input hold cells have grown them by the factor given (6,499
# against 3,620 um2 a group in the routed strip of release 1.1)
set strip_density 0.65
set strip_growth 1.8
set partition_halo 1.44

# Top SRAMs in two stacks of face-to-face pairs along the east edge
set event_master RM_IHPSG13_2P_256x32_c2_bm_bist
set spectrum_master RM_IHPSG13_1P_256x64_c2_bm_bist
set pair_channel 90.0
set pair_gap 10.08
set sram_halo 10.0
set sram_row_gap 4.8
# Writers' read data registers, whose nets pass beside the event stack
set corridor_registers {u_event_path.g_writer*.u_writer.read_data*}

# Pins
set async_inputs {rst_n aresetn}
set pin_layer_h Metal3
set pin_plan flow/pur_top/pins.csv
set east_pins_share 0.8

# Routing
set signal_layers Metal1-TopMetal1
set clock_layers Metal2-TopMetal1
set channel_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 60.48
set strap_offset 12.0
set rail_via_columns 2
set cross_width 5.0
set cross_pitch 60.48
set cross_offset 30.0
set sram_strap_width 2.0
set sram_strap_pitch 15.12

# Tie cells beside their loads, within the cells' fanout limit
set tie_high_cell sg13g2_tiehi
set tie_low_cell sg13g2_tielo
set tie_fanout 8
set tie_span 40.0
set repair_steps {flow/pur_top/tie_cells.tcl}

# Repair transitions to 0.53 ns against the constraints' 0.6 ns and the SRAM
# inputs' 0.595 ns. At 0.55 ns the top was twice left with an event buffer's
# data input over 0.595 ns, on a net that the router took round the macro and
# that the routed repair did not mend.
set flow_max_transition 0.53

# Placement, with a buffer on every port that switches
set place_density 0.70
set place_seed 1
set port_buffers 1
set place_steps {flow/pur_top/column_cells.tcl}

# Scan chains as the package declares them, the partitions' first
set package_file [open rtl/pur_pkg.sv]
set package [read $package_file]
close $package_file
foreach name {GROUPS GROUP_CHAINS TOP_CLK_CHAINS TOP_ACLK_CHAINS} {
    if {![regexp "localparam int $name = (\\d+);" $package -> value]} {
        error "settings: no $name in the package"
    }
    set package_value($name) $value
}
set scan_first_chain [expr {$package_value(GROUPS) * $package_value(GROUP_CHAINS)}]
set scan_chains_clk $package_value(TOP_CLK_CHAINS)
set scan_chains_aclk $package_value(TOP_ACLK_CHAINS)
set scan_chain_max 1000

# Clock tree and repair
set setup_margin 0.0

# Repair hold on the routed wires alone. The placement estimate of the tree
# put the ADC strip 0.33 ns late and the registers' mean 0.26 ns early, so
# hold cells that it asked for were not needed once routed.
set hold_margin {}

# Corners from the clock tree on
set late_corners {slow fast}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_cluster_size 8
set tree_max_skew 0.15
# Clock entries: clock, then the registers and gates that share one branch
set clock_entries {clk u_livetime.*}
set clock_entry_cell sg13g2_buf_8
# Aim the SRAM clocks 1.2 ns ahead of the registers' mean at the slow corner
# (about 0.5 ns at the fast corner), so that the flip-flops' own clock-to-output
# covers the data-in hold and the SRAM inputs need few delay cells
set sram_clock_advance 1.2
set sram_clock_buffer sg13g2_buf_4

# Bring aclk and the partitions to the registers' mean of clk, to within the
# margin, at the tree and again on the routed wires
set balanced_clocks {aclk}
set clock_delay_margin 0.05
# A partition that the tree clocks late is fed through this buffer, which
# drives the long wire from an earlier tree net
set block_clock_feed_cell sg13g2_buf_16
set port_clock_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set port_clock_delay_cells_max 12
set block_clock_delay_cells {sg13g2_buf_4 sg13g2_buf_8}
set block_clock_delay_cells_max 6
set leaf_margin 0.08
set leaf_delay_cell sg13g2_dlygate4sd1_1
set leaf_delay_rounds 4

# Pad the SRAM inputs beside their pins before the general hold repair
set sram_hold_cell sg13g2_dlygate4sd1_1
set sram_hold_rounds 3
# Keep 0.10 ns of hold at the partitions' inputs: the late change moved the
# hold constraint of a partition's ADC input by 0.03 ns
set block_hold_margin 0.10

# Global routing capacity cut by layer. TopMetal1 keeps all of its two or
# three tracks a gcell, since a cut rounds one of two away, and over the SRAMs
# it is the only upright layer.
set route_adjustments {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Partitions
set blocks {pur_group}

# Routed timing with the capacitance of maximum and minimum RC, and its repair
set rc_scale {slow 1.12 fast 0.88}
# The sign-off's extraction read the fast corner's hold about 0.04 ns
# lower than the flow's, so hold is repaired to 0.08 ns
set routed_margins {setup 0.03 hold 0.08}
# Pad only the ends that miss the hold margin. Padding the others too put
# about 1,100 hold cells before ends that already held 0.05 ns or more on
# the routed wires.
set hold_pad_met_ends 0
