# Detailed routing

source flow/common/init.tcl

read_lefs
set ::clock_tree_built 1
open_stage 10_global_route $late_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/11_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose

hook after_detail_route
save_stage 11_detail_route 1

# Time the routed wires, after saving, since extraction drops the router's patches
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 11_detail_route
report_worst_slack -min -digits 3
