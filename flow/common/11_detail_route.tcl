# Detailed routing and routed repair

source flow/common/init.tcl

read_lefs
set ::clock_tree_built 1
open_stage 10_global_route $late_corners
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/reports/11_drc.rpt

# Time the routed wires at maximum and minimum RC
extract_corners routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $build_dir/reports/11_routed.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $build_dir/reports/11_routed.rpt

# Repair on the extracted wires and route what changed. Placement estimates
# left long routed nets over their capacitance limit, and margins keep the new
# buffers under it once their wires are routed.
global_route -start_incremental

# Bring early clock branches, partitions and clocks to the registers' mean
# on the routed wires, which the placement estimate of the tree misses
source flow/common/clock_balance.tcl
if {$leaf_margin ne ""} {
    delay_early_leaves clk $leaf_margin $leaf_delay_cell $leaf_delay_rounds 0
}
if {[llength $blocks]} {
    balance_blocks $clock_delay_margin $block_clock_delay_cells $block_clock_delay_cells_max 0
}
foreach clock $balanced_clocks {
    delay_clock_port $clock $clock_delay_margin $port_clock_delay_cells $port_clock_delay_cells_max 0
}

# Read the constraints again once the balancing has moved the tree
if {$leaf_margin ne "" || [llength $blocks] || [llength $balanced_clocks]} {
    reread_constraints
}

repair_design -cap_margin 20 -slew_margin 10
repair_timing -setup -setup_margin [dict get $routed_margins setup]
if {$sram_hold_cell ne ""} {
    source flow/common/sram_hold.tcl
    pad_sram_inputs [dict get $routed_margins hold] $sram_hold_cell $sram_hold_rounds 0
}
if {$block_hold_margin ne ""} {
    pad_block_inputs $block_hold_margin $sram_hold_cell $sram_hold_rounds 0
}
repair_hold [dict get $routed_margins hold]
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/11_congestion.rpt
detailed_route -output_drc $build_dir/reports/11_drc.rpt

# Fill, save and time the routed wires, since extraction drops the router's
# patches. Mend the nets that new routes put over a load or slew limit, and
# route them again, until none is left.
proc finish_route {} {
    filler_placement $::fill_cells
    global_connect
    check_placement -verbose
    hook after_detail_route
    save_stage 11_detail_route 1
    extract_corners detail_route
}

finish_route
for {set round 1} {$round <= $limit_repair_rounds} {incr round} {
    set misses [expr {[sta::max_capacitance_violation_count] + [sta::max_slew_violation_count]
        + [sta::max_fanout_violation_count]}]
    puts "detail route: $misses load, slew and fanout misses"
    if {$misses == 0} break
    remove_fillers
    global_route -start_incremental
    repair_design -cap_margin 20 -slew_margin 10
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build_dir/reports/11_drc.rpt
    finish_route
}

report_stage 11_detail_route
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
set report [open $build_dir/reports/11_slack.rpt w]
foreach corner $late_corners {
    set line [format "%s setup %.3f hold %.3f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    puts $report $line
    puts "detail route: $line ns"
}
close $report
