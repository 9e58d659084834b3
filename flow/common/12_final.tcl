# Final layout

source flow/common/init.tcl

read_lefs
set ::clock_tree_built 1
open_stage 11_detail_route $late_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build_dir/reports

# Clear the rows for repair cells and diodes
remove_fillers

# Repair antennas on the routed wires, then route the new diodes
set antennas [check_antennas -report_file $build_dir/reports/12_antennas_routed.rpt]
puts "final: $antennas antenna violations after detailed routing"
set round 0
while {$antennas > 0 && $round < 3} {
    incr round
    repair_antennas $antenna_cell -ratio_margin 10
    detailed_route -output_drc $build_dir/reports/12_drc.rpt
    set antennas [check_antennas -report_file $build_dir/reports/12_antennas_routed.rpt]
    puts "final: $antennas antenna violations after repair round $round"
}

# Fill the rows with plain fillers, since decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/12_antennas.rpt

hook after_final
save_stage final 1
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "final: wrote $build_dir/final.v"

# Time the routed wires at both corners, after saving, with the constraints
# read again on them
extract_corners final
reread_constraints
report_stage 12_final
set report [open $build_dir/reports/12_final_slack.rpt w]
foreach corner $late_corners {
    set line [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    puts $report $line
    puts "final: $line ns"
}
close $report
