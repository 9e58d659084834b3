# pur_top scan shift mode

# Clocks
create_clock -name clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name aclk -period 40.0 -waveform {0 20.0} [get_ports aclk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -setup 0.4 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk aclk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Select the chains and hold the reset synchronizers inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports adc_*]
set_load 0.020 [get_ports evt_*]
set_load 0.020 [get_ports s_axi_*]
set_load 0.020 [get_ports scan_*]

# Data transitions
# A stage that drives a slower transition reads 4 to 10% slower on the
# flow's extraction than on the sign-off's, over 0.03 ns, so the two would
# disagree on which paths bind.
set_max_transition 0.6 [current_design]

source /opt/signoff/sdc.tcl

# Scan chains
# The last chain shifts on aclk, all others on clk.
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival aclk]
set axi_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_inputs [get_ports scan_en]
set core_outputs {}
foreach port [get_ports scan_in[*]] {
    if {[get_full_name $port] ne "scan_in\[$axi_chain\]"} {
        lappend core_inputs $port
    }
}
foreach port [get_ports scan_out[*]] {
    if {[get_full_name $port] ne "scan_out\[$axi_chain\]"} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_input_delay {*}$axi_clock -max 10.0 [get_ports scan_in[$axi_chain]]
set_input_delay {*}$axi_clock -min 0.0 [get_ports scan_in[$axi_chain]]
set_output_delay {*}$axi_clock -max 10.0 [get_ports scan_out[$axi_chain]]
set_output_delay {*}$axi_clock -min 0.0 [get_ports scan_out[$axi_chain]]

# ADC bank
set_input_delay {*}$core_clock -max 2.7 [get_ports adc_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports adc_*]

# Event port
set_input_delay {*}$core_clock -max 3.3 [get_ports evt_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports evt_ready]
set_output_delay {*}$core_clock -max 3.3 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {evt_data[*] evt_valid}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_clock -max 6.7 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 6.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Resets
# rst_n and aresetn are asynchronous and enter only the first stage of their
# synchronizers, so the path is bounded to one core period from the pin and
# its hold check is dropped.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.666 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
