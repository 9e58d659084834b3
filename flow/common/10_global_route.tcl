# Global routing

source flow/common/init.tcl

read_lefs
set ::clock_tree_built 1
open_stage 9_cts $late_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

global_route -congestion_report_file $build_dir/reports/10_congestion.rpt
repair_antennas $antenna_cell -ratio_margin 30
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
if {$hold_margin ne ""} {
    repair_hold $hold_margin
}
detailed_placement

# Route the repairs again, with a congestion report of its own, so that the
# first one stays that of the global route
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/reports/10_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
hook after_global_route
report_stage 10_global_route
report_worst_slack -min -digits 3
save_stage 10_global_route
