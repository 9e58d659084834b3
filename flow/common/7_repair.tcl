# Placement repair

source flow/common/init.tcl

read_lefs
open_stage 6_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Run the level's own steps ahead of the repair
foreach step $repair_steps {
    source $step
}
estimate_parasitics -placement

# Buffer the ports where the level asks for it
if {$port_buffers} {
    buffer_ports
}

# Mend slew, load and fanout, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin

hook after_repair
report_stage 7_repair
save_stage 7_repair
