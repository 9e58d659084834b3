# Late change at the top: the frozen routed top with the patched partition

source flow/common/init.tcl

source eco/block_views.tcl

set ::clock_tree_built 1
read_views $late_corners
read_db $::env(ECO_FROZEN)
set_wire_values
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir $build_dir/reports
set figures [open $build_dir/reports/eco_figures.txt w]
set eco_repair_rounds 4

source eco/changes.tcl

# Time the frozen top on its extracted wires with the patched partition, with
# the constraints read again on them as at the frozen top's routed repair
extract_corners frozen
reread_constraints
slacks frozen
note_layout

# Bring the partitions back to the top's registers where the change moved
# their latency, then repair the boundary on the routed wires
remove_fillers
global_route -start_incremental
source flow/common/clock_balance.tcl
proc latency_in {dir name corner} {
    set channel [open $dir/${name}_$corner.latency]
    set text [read $channel]
    close $channel
    if {![regexp {^clk ([0-9.]+)\s*$} $text -> latency]} {
        error "eco: $dir/${name}_$corner.latency holds no latency"
    }
    return $latency
}
proc block_latency {name corner} {
    latency_in $::env(ECO_BLOCK_DIR) $name $corner
}
proc frozen_block_latency {name corner} {
    latency_in $::env(ECO_FROZEN_BLOCK_DIR) $name $corner
}
# Only add delay: a cell taken out would change the frozen top's layout
figure partition_delay_cells [balance_blocks $clock_delay_margin $block_clock_delay_cells $block_clock_delay_cells_max 0 0]
set touched [unroute_changed_cells]
global_route -end_incremental
if {$touched > 0} {
    detailed_route -output_drc $build_dir/reports/eco_drc.rpt
    extract_corners eco_routed
}
slacks balanced

# Repair what the change leaves under the margins, or under the frozen top's
# own final slack where that already lies below a margin. The frozen top's
# reroute leaves a few ends just under the hold margin, and mending them
# here would change the top for nothing that the change did.
set frozen_report [file dirname $::env(ECO_FROZEN)]/reports/12_final_slack.rpt
set channel [open $frozen_report]
set floors $routed_margins
set corners_read 0
set hold_corner ""
foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) setup (\S+) hold (\S+)$} $line -> corner setup hold]} {
        incr corners_read
        dict set floors setup [expr {min([dict get $floors setup], $setup)}]
        if {$hold < [dict get $floors hold]} {
            dict set floors hold $hold
            set hold_corner $corner
        }
    }
}
close $channel
if {$corners_read != [llength $late_corners]} {
    error "eco: $frozen_report gives $corners_read corners, expected [llength $late_corners]"
}

# Lower the hold floor by what the change adds to the partition's latency at
# the corner that set it. The partition's registers then take their clock
# that much later, and the hold of the ends at its inputs falls with it,
# which no cell of the unchanged top can give back short of changing it.
if {$hold_corner ne ""} {
    set latency_shift [expr {max(0.0, [block_latency pur_group $hold_corner] \
        - [frozen_block_latency pur_group $hold_corner])}]
    figure partition_latency_shift_$hold_corner [format %.3f $latency_shift]
    dict set floors hold [expr {[dict get $floors hold] - $latency_shift}]
}
figure repair_floor_setup [dict get $floors setup]
figure repair_floor_hold [format %.3f [dict get $floors hold]]
repair_rounds $eco_repair_rounds $floors
repair_eco_antennas

# Fill, save, and count what moved
filler_placement $fill_cells
global_connect
check_placement -verbose
count_changes

save_stage final 1
write_verilog -remove_cells $fill_cells $build_dir/final.v
extract_corners final
slacks final
report_stage eco_final
close $figures
