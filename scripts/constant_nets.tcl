# Constant nets of the routed top

# BUILD_DIR holds the routed top, CONSTANT_LAYOUT names another layout in it.
# CONSTANT_OUT is the table, written only when every rule holds: no buffer or
# inverter on a constant net, at most tie_fanout loads a tie cell, and no
# constant net over a partition or a channel.
source flow/common/init.tcl
set layout [expr {[info exists ::env(CONSTANT_LAYOUT)] ? $::env(CONSTANT_LAYOUT) : "$build_dir/final.odb"}]
set out_file $::env(CONSTANT_OUT)
if {![file readable $layout]} {
    error "constant nets: can't read $layout"
}

# Read the cells' Liberty and the layout
read_liberty [cell_lib slow]
read_db $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "constant nets: $layout, [llength [$block getInsts]] instances"

proc microns {value} {
    expr {$value / double($::dbu)}
}

# Partitions and the channels between them
set boxes {}
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $blocks} continue
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $partitions]} {
    error "constant nets: no partition of $blocks in $layout"
}
set partitions [lsort -integer -index 2 $partitions]
set boxes $partitions
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    lassign $lower lower_name x_min_1 - x_max_1 y_top
    lassign $upper upper_name x_min_2 y_bottom x_max_2 -
    lappend boxes [list "channel $lower_name-$upper_name" [expr {max($x_min_1, $x_min_2)}] $y_top \
        [expr {min($x_max_1, $x_max_2)}] $y_bottom]
}

# Follow each tie cell's net through buffers and inverters to its loads
set faults {}
set ties 0
set loads 0
set repeaters 0
set repeater_area 0.0
set wire 0.0
set longest 0.0
set fanouts [dict create]
set widest 0.0
set spread_ties 0
proc follow {net} {
    global faults loads repeaters repeater_area wire longest
    if {[llength [$net getBTerms]]} {
        lappend faults "[$net getName] reaches a port"
    }
    set length 0.0
    set net_wire [$net getWire]
    if {$net_wire ne "NULL"} {
        set length [microns [$net_wire getLength]]
    }
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
    set box [$net getTermBBox]
    foreach area $::boxes {
        lassign $area name x_min y_min x_max y_max
        if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
            lappend faults "[$net getName] crosses $name"
        }
    }
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            lappend faults "$kind [$inst getName] on constant net [$net getName]"
            incr repeaters
            set master [$inst getMaster]
            set repeater_area [expr {$repeater_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    follow [$output getNet]
                }
            }
        } else {
            incr loads
        }
    }
    return $fanout
}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ni {0 1}} continue
    incr ties
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [[$iterm getNet] getTermBBox]
        set spread [microns [expr {max([$box dx], [$box dy])}]]
        set widest [expr {max($widest, $spread)}]
        if {$spread > $tie_span} {
            incr spread_ties
        }
        set fanout [follow [$iterm getNet]]
        dict incr fanouts $fanout
        if {$fanout > $tie_fanout} {
            lappend faults "[$inst getName] drives $fanout pins, over $tie_fanout"
        }
    }
}
if {$ties == 0} {
    error "constant nets: no tie cell in $layout"
}

# Placed cells of the top, their share of the core outside the macros, and
# that of the top region east of the partitions outside its SRAMs
set column_east 0
foreach partition $partitions {
    set column_east [expr {max($column_east, [lindex $partition 3])}]
}
set cells 0
set cell_area 0.0
set region_cell_area 0.0
set macro_area 0.0
set region_macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set east [expr {[[$inst getBBox] xMin] >= $column_east}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {$east} {
            set region_macro_area [expr {$region_macro_area + $area}]
        }
    } elseif {[$master getName] ni $fill_cells} {
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {$east} {
            set region_cell_area [expr {$region_cell_area + $area}]
        }
    }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set region_area [expr {[microns [expr {[$core xMax] - $column_east}]] * [microns [$core dy]]}]
set region_utilization [expr {100.0 * $region_cell_area / ($region_area - $region_macro_area)}]

# Report, and refuse a layout that breaks a rule
puts [format "constant nets: %d tie cells, %d loads, %d buffers and inverters (%.0f um2)" \
    $ties $loads $repeaters $repeater_area]
puts [format "constant nets: %.0f um of routed wire, longest net %.1f um" $wire $longest]
puts "constant nets: tie cells by fanout [lsort -integer -stride 2 $fanouts]"
puts [format "constant nets: %d tie cells with pins spread over more than %.0f um, the widest %.1f um" \
    $spread_ties $tie_span $widest]
puts [format "constant nets: %d cells placed (%.0f um2), %.1f%% of the core outside the macros" \
    $cells $cell_area $utilization]
puts [format "constant nets: top region east of the partitions %.1f%% placed (%.0f um2 of cells outside its SRAMs)" \
    $region_utilization $region_cell_area]
foreach fault [lrange $faults 0 9] {
    puts "constant nets: fault: $fault"
}
if {[llength $faults]} {
    error "constant nets: [llength $faults] faults in $layout"
}
set channel [open $out_file w]
puts $channel "layout $layout"
puts $channel "tie_cells $ties"
puts $channel "loads $loads"
puts $channel "buffers_and_inverters $repeaters"
puts $channel [format "buffer_area_um2 %.0f" $repeater_area]
puts $channel [format "routed_wire_um %.0f" $wire]
puts $channel [format "longest_net_um %.1f" $longest]
puts $channel "fanouts [lsort -integer -stride 2 $fanouts]"
puts $channel "ties_spread_over_span $spread_ties"
puts $channel [format "widest_spread_um %.1f" $widest]
puts $channel "placed_cells $cells"
puts $channel [format "placed_cell_area_um2 %.0f" $cell_area]
puts $channel [format "utilization_outside_macros_percent %.1f" $utilization]
puts $channel [format "top_region_utilization_percent %.1f" $region_utilization]
close $channel
puts "constant nets: wrote $out_file"
