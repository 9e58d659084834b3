# Faulty constraints for the flow check

# Period the layout can't meet, and a hold margin it can't meet either
create_clock -name clk -period 3.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 1.0 [get_clocks clk]

# Every input constrained, but only the lane outputs
set_input_delay -clock clk 0.5 [get_ports {adc_* cfg_addr* cfg_wdata* cfg_sel cfg_write cfg_read lane_veto* rst_n}]
set_input_delay -clock clk 0.5 [get_ports {scan_en scan_in* test_mode}]
set_output_delay -clock clk 0.5 [get_ports {lane_trap* lane_trig* lane_peak* lane_accept* lane_pileup* lane_live*}]

# A register that does not exist
set_false_path -to [get_pins no_such_register/D]

# A slew limit that no cell meets
set_max_transition 0.05 [current_design]
