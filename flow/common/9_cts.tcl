# Clock tree

source flow/common/init.tcl

read_lefs
open_stage 8_detail_place $late_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Leave the SRAM clock pins out of the tree where the level feeds them early
if {$sram_clock_advance ne ""} {
    source flow/common/sram_clock.tcl
    set early_pins [sram_clock_pins]
    detach_sram_clocks $early_pins
}

clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
if {$sram_clock_advance ne ""} {
    feed_sram_clocks $early_pins $sram_clock_advance $sram_clock_buffer
}

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
if {$hold_margin ne ""} {
    repair_hold $hold_margin
}
detailed_placement
check_placement -verbose

estimate_parasitics -placement
hook after_cts
report_stage 9_cts
report_worst_slack -min -digits 3
save_stage 9_cts
