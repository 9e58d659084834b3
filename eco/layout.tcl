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

# Hang each new flop's reset on the reset net of the nearest frozen flop that
# has the same source. The patched netlist joined them to the trunk of the
# reset tree, whose repair then lengthened the frozen flops' recovery paths.
source flow/common/scan_nets.tcl
proc tree_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} { return [$net getName] }
        set net [[$driver findITerm A] getNet]
    }
}
set frozen_flops {}
set new_flops {}
foreach inst [all_flops] {
    if {[dict exists $before [$inst getName]]} {
        lappend frozen_flops [list $inst [tree_root [[$inst findITerm RESET_B] getNet]] {*}[$inst getLocation]]
    } else {
        lappend new_flops $inst
    }
}
set moved_resets 0
foreach inst $new_flops {
    set pin [$inst findITerm RESET_B]
    set old_net [$pin getNet]
    set root [tree_root $old_net]
    lassign [$inst getLocation] x y
    set best ""
    foreach entry $frozen_flops {
        lassign $entry other other_root other_x other_y
        if {$other_root ne $root} continue
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    }
    if {$best eq ""} continue
    set target [[[lindex $best 0] findITerm RESET_B] getNet]
    if {$target eq $old_net} continue
    $pin disconnect
    $pin connect $target
    sweep_net $old_net
    incr moved_resets
}
figure resets_moved_to_leaves $moved_resets

# Give the new flops leaf buffers of their own where the patched netlist put
# them on a net of the tree beyond the fanout limit: a copy of the net's
# buffer, fed from the same net, for every eight of them. A feed that the
# copies take over the limit is split the same way in turn.
set db [ord::get_db]
set leaf_copies 0
set copies {}
set waiting [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; set net }]
while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    set driver ""
    set added_pins {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        incr loads
        if {![dict exists $before [[$iterm getInst] getName]]} { lappend added_pins $iterm }
    }
    if {$loads <= $max_fanout || ![llength $added_pins] || $driver eq ""} continue
    set master [$driver getMaster]
    if {[regexp {^sg13g2_buf_\d+$} [$master getName]]} {
        set feed [[$driver findITerm A] getNet]
    } else {
        set feed $net
        set master [$db findMaster $leaf_copy_buffer]
    }
    for {set first 0} {$first < [llength $added_pins]} {incr first $max_fanout} {
        set group [lrange $added_pins $first [expr {$first + $max_fanout - 1}]]
        incr leaf_copies
        set copy [odb::dbInst_create $block $master eco_clock_leaf_$leaf_copies]
        set copy_net [odb::dbNet_create $block eco_clock_leaf_net_$leaf_copies]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $feed
        [$copy findITerm X] connect $copy_net
        set x 0
        set y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] load_x load_y
            set x [expr {$x + $load_x / [llength $group]}]
            set y [expr {$y + $load_y / [llength $group]}]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation [expr {int($x)}] [expr {int($y)}]
        $copy setPlacementStatus PLACED
        lappend copies [$copy getName]
    }
    # A copy fed from the net itself leaves nothing above to split
    if {$feed ne $net} {
        lappend waiting $feed
    }
}
foreach name $copies {
    set_dont_touch [get_cells $name]
}
figure clock_leaf_copies $leaf_copies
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
