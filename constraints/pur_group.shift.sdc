# pur_group scan shift mode

# Core clock at the tester's 25 MHz
set period 40.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan enable and test mode on while shifting
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads of every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Data transitions, the top's limit
# A stage that drives a slower transition reads 4 to 10% slower on the
# flow's extraction than on the sign-off's, over 0.03 ns, so the two would
# disagree on which paths bind.
set_max_transition 0.6 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets, two thirds of the period for the top's wires
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.66 * $period}]

# Samples from the top's ADC registers
set_input_delay {*}$outside -max $top_share [get_ports {adc_data* adc_valid}]
set_input_delay {*}$outside -min 0.1 [get_ports {adc_data* adc_valid}]

# Lane results to the neighbor-sum tree, vetoes back
set lane_outputs [get_ports {lane_trap* lane_trig* lane_peak* lane_accept* lane_pileup* lane_live*}]
set_output_delay {*}$outside -max $top_share $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs
set_input_delay {*}$outside -max $top_share [get_ports lane_veto*]
set_input_delay {*}$outside -min 0.1 [get_ports lane_veto*]

# Configuration bus and the synchronized reset
set_input_delay {*}$outside -max $top_share [get_ports {cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* rst_n}]
set_input_delay {*}$outside -min 0.1 [get_ports {cfg_sel cfg_write cfg_read cfg_addr* cfg_wdata* rst_n}]
set_output_delay {*}$outside -max $top_share [get_ports cfg_rdata*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_rdata*]

# Test ports
set_input_delay {*}$outside -max $top_share [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0.1 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $top_share [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
