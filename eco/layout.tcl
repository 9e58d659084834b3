# Late change on the frozen routed partition

source flow/common/init.tcl

read_lefs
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
set max_fanout 8
set leaf_copy_buffer sg13g2_buf_4

source eco/changes.tcl

# Time the frozen layout on its extracted wires
extract_corners frozen
slacks frozen

note_layout

# Take the patched netlist in, in scan form, keeping what still serves
remove_fillers
global_route -start_incremental
if {![info exists ::env(FLOW_HOOKS)] || ![file exists $::env(FLOW_HOOKS)/eco_netlist.tcl]} {
    error "eco: no hook eco_netlist, which takes a netlist onto the routed layout"
}
hook eco_netlist
figure nets_with_other_pins $::eco_nets_changed

# Place only the new and resized cells, with every other cell locked
place_changed_cells

# Hang each new flop's reset and clock on the nets of the nearest frozen flops
# that have the same source, and keep every clock net within the fanout limit
source flow/common/scan_nets.tcl
figure resets_moved_to_leaves [move_new_resets]
lassign [move_new_clocks $max_fanout $leaf_copy_buffer] clocks_moved leaf_copies
figure clocks_moved_to_leaves $clocks_moved
figure clock_leaf_copies_for_new_flops $leaf_copies
figure clock_leaf_copies [split_clock_leaves $max_fanout $leaf_copy_buffer]
if {$leaf_copies} {
    set_dont_touch [get_cells eco_clock_copy_*]
}
place_changed_cells

# Take the wires off every net of a new, resized or moved cell, route them
# again, and repair the routed layout on its extracted wires, a round at a time
# until timing is met
set touched [unroute_changed_cells]
figure nets_unrouted_for_the_change $touched
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt
extract_corners eco_routed
slacks routed

repair_rounds $eco_repair_rounds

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
