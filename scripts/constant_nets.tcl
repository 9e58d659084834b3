# Constant nets of the routed top

# BUILD_DIR holds the routed top, CONSTANT_LAYOUT names another layout in it.
# CONSTANT_OUT is the table, written only when every rule holds.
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

proc point {x y} {
    format "(%.2f, %.2f)" [microns $x] [microns $y]
}

# Partitions and the channels between them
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

# Take the areas of the tie step. The top region lies east of the column's
# middle, and west of it the strip beside each partition reaches to the
# middle of each channel beside it, or to the die's edge. The rows beyond
# the column's ends are thus split at its middle, and the partition and
# channel rules keep the column itself out of every area.
partition_column
set area_names [list "east region"]
foreach partition $partitions {
    lappend area_names "strip beside [lindex $partition 0]"
}

proc area_at {x y} {
    set area [constant_area $x $y]
    expr {$area eq "east" ? "east region" : "strip beside [string range $area 6 end]"}
}

# A shape lies in an area when both its corners do, since every area is a
# rectangle
proc inside {x_min y_min x_max y_max name} {
    expr {[area_at $x_min $y_min] eq $name && [area_at $x_max $y_max] eq $name}
}

proc over {x_min y_min x_max y_max} {
    set names {}
    foreach box $::boxes {
        lassign $box name box_x_min box_y_min box_x_max box_y_max
        if {$x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
            lappend names $name
        }
    }
    return $names
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc fault {rule net message} {
    lappend ::faults [list $rule [$net getName] $message]
}

# Check that a cell of a constant net stands off the partitions and
# channels, with its pin in the net's area. A moved cell can leave the
# routed wire where it was, so the wire alone would not show it.
proc check_cell {iterm net area} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    foreach name [over [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        fault crossing $net "[$inst getName] on [$net getName] is placed over $name"
    }
    lassign [pin_point $iterm] x y
    set pin_area [area_at $x $y]
    if {$pin_area ne $area} {
        fault area $net "[$net getName] joins the $area to the $pin_area at [$inst getName]/[[$iterm getMTerm] getName] [point $x $y]"
    }
}

# Walk a net's routed wire, segments and vias, and check each shape against
# the partitions, the channels and the net's area. Every constant net here
# has two pins at least and is routed, so a net without wire is a fault.
proc check_wire {net area} {
    global segments vias layer_segments unrouted wired_nets
    set wire [$net getWire]
    set count 0
    set crossed {}
    set left 0
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            incr count
            if {[$shape isVia]} {
                incr vias
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set what "via [$via getName] ([[$via getBottomLayer] getName]-[[$via getTopLayer] getName])"
            } else {
                incr segments
                set layer [[$shape getTechLayer] getName]
                dict incr layer_segments $layer
                set what "$layer segment"
            }
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set where "[point [$shape xMin] [$shape yMin]] to [point [$shape xMax] [$shape yMax]]"
            foreach name [over {*}$box] {
                if {$name in $crossed} continue
                lappend crossed $name
                fault crossing $net "[$net getName] has a $what over $name, $where"
            }
            if {!$left && ![inside {*}$box $area]} {
                set left 1
                fault area $net "[$net getName] leaves the $area with a $what, $where"
            }
        }
    }
    if {$count == 0} {
        incr unrouted
        fault routing $net "[$net getName] has no routed wire"
        return 0.0
    }
    incr wired_nets
    return [microns [$wire getLength]]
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
set segments 0
set vias 0
set layer_segments [dict create]
set unrouted 0
set wired_nets 0
set area_ties [dict create]
proc follow {net area} {
    global loads repeaters repeater_area wire longest
    if {[llength [$net getBTerms]]} {
        fault port $net "[$net getName] reaches a port"
    }
    set length [check_wire $net $area]
    set wire [expr {$wire + $length}]
    set longest [expr {max($longest, $length)}]
    set fanout 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr fanout
        check_cell $iterm $net $area
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            fault buffer $net "$kind [$inst getName] on constant net [$net getName]"
            incr repeaters
            set master [$inst getMaster]
            set repeater_area [expr {$repeater_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    follow [$output getNet] $area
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
        set net [$iterm getNet]
        set area [area_at {*}[pin_point $iterm]]
        dict incr area_ties $area
        check_cell $iterm $net $area

        # Spread of the pins, reported only: legalization can move them apart
        set box [$net getTermBBox]
        set spread [microns [expr {max([$box dx], [$box dy])}]]
        set widest [expr {max($widest, $spread)}]
        if {$spread > $tie_span} {
            incr spread_ties
        }

        set fanout [follow $net $area]
        dict incr fanouts $fanout
        if {$fanout > $tie_fanout} {
            fault fanout $net "[$inst getName] drives $fanout pins, over $tie_fanout"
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

# Count the nets that break each rule
set rule_nets [dict create crossing {} area {}]
foreach entry $faults {
    lassign $entry rule net
    dict lappend rule_nets $rule $net
}
set rule_faults [dict create]
dict for {rule nets} $rule_nets {
    dict set rule_faults $rule [llength [lsort -unique $nets]]
}
set area_list {}
foreach name $area_names {
    if {[dict exists $area_ties $name]} {
        lappend area_list "$name [dict get $area_ties $name]"
    }
}
set layer_list {}
foreach layer [lsort [dict keys $layer_segments]] {
    lappend layer_list "$layer [dict get $layer_segments $layer]"
}

# Report, and refuse a layout that breaks a rule
puts [format "constant nets: %d tie cells, %d loads, %d buffers and inverters (%.0f um2)" \
    $ties $loads $repeaters $repeater_area]
puts [format "constant nets: %.0f um of routed wire, longest net %.1f um" $wire $longest]
puts "constant nets: tie cells by fanout [lsort -integer -stride 2 $fanouts]"
puts [format "constant nets: %d tie cells with pins spread over more than %.0f um, the widest %.1f um" \
    $spread_ties $tie_span $widest]
puts "constant nets: wires of $wired_nets nets walked, $segments segments ([join $layer_list {, }]) and $vias vias,\
    $unrouted nets without wire"
puts "constant nets: [dict get $rule_faults crossing] nets with cells or wire over [llength $partitions] partitions\
    and [expr {[llength $partitions] - 1}] channels"
puts [format "constant nets: areas split at x %.2f um (column middle) and at the channel middles" \
    [microns $column_center]]
puts "constant nets: tie cells by area [join $area_list {, }]; [dict get $rule_faults area] nets leave their area"
puts [format "constant nets: %d cells placed (%.0f um2), %.1f%% of the core outside the macros" \
    $cells $cell_area $utilization]
puts [format "constant nets: top region east of the partitions %.1f%% placed (%.0f um2 of cells outside its SRAMs)" \
    $region_utilization $region_cell_area]
set shown [dict create]
foreach entry $faults {
    lassign $entry rule net message
    dict incr shown $rule
    if {[dict get $shown $rule] <= 10} {
        puts "constant nets: fault: $message"
    }
}
if {[llength $faults]} {
    set counts {}
    dict for {rule count} $shown {
        lappend counts "$rule $count"
    }
    error "constant nets: [llength $faults] faults in $layout ([join $counts {, }])"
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
puts $channel "wired_nets $wired_nets"
puts $channel "wire_segments $segments"
puts $channel "wire_vias $vias"
puts $channel "segments_by_layer [join $layer_list { }]"
puts $channel [format "area_split_x_um %.2f" [microns $column_center]]
foreach name $area_names {
    set key area_[string map {" " _} $name]
    puts $channel "${key}_tie_cells [expr {[dict exists $area_ties $name] ? [dict get $area_ties $name] : 0}]"
}
puts $channel "placed_cells $cells"
puts $channel [format "placed_cell_area_um2 %.0f" $cell_area]
puts $channel [format "utilization_outside_macros_percent %.1f" $utilization]
puts $channel [format "top_region_utilization_percent %.1f" $region_utilization]
close $channel
puts "constant nets: wrote $out_file"
