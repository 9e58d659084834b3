# Partition settings

# Views
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
set flow_corners {slow}

# Outline, frozen at RTL freeze: the core width that the starting
# utilization gave at trial synthesis
set core_rows 132
set core_width 1956.96
set start_utilization 0.62
set core_space {3.78 3.78 4.8 4.8}

# Delay-line SRAMs along the north and south edges
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_halo 10.0
set sram_gap 20.0

# Pins: the plan, and the sides that it must keep
set pin_plan flow/pur_group/pins.csv
set west_pins {adc_data* adc_valid}
set end_pins {lane_*}
set end_pin_share 0.5

# Routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set grid_layers {Metal5 TopMetal1}

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 50.4
set strap_offset 12.6
set sram_strap_width 2.0
set sram_strap_pitch 15.12

# Repair transitions to 0.55 ns against the constraints' 0.6 ns, since the
# sign-off's extraction read a routed net 5% slower than the flow's
set flow_max_transition 0.55

# Placement, with a buffer on every port that switches
set place_density 0.70
set place_seed 1
set utilization_limit 0.78
set port_buffers 1

# Scan
set scan_chains 4
set scan_chain_max 1000

# Clock tree and repair
set setup_margin 0.0

# Pad hold by 0.1 ns before routing, since routing took about 0.06 ns of it at the SRAM inputs
set hold_margin 0.1

# Clock the SRAMs about 0.5 ns ahead of the registers, which adds that to the read path's margin
set sram_clock_advance 0.5
set sram_clock_buffer sg13g2_buf_4

# Corners from the clock tree on
set late_corners {slow fast}
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set tree_cluster_size 8
set tree_max_skew 0.15

# Global routing capacity cut by layer
set route_adjustments {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Routed timing with the capacitance of maximum and minimum RC, and its repair
set rc_scale {slow 1.12 fast 0.88}
set routed_margins {setup 0.03 hold 0.05}
