# Top tie cells

# A constant input gets a tie cell among its loads, with at most
# $tie_fanout loads within $tie_span of each other, and no buffer. The loads
# of one tie stay in one area (the ADC strip beside one group, or the top
# region east of the column), so no constant net crosses a partition or a
# channel. Synthesis gives the whole top one tie cell of each value, and
# timing-driven placement hangs buffers behind them.

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a constant net through buffers and inverters to its loads
proc collect_loads {net value} {
    if {[llength [$net getBTerms]]} {
        error "tie cells: constant net [$net getName] reaches a port"
    }
    lappend ::constant_nets $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind ni {buffer inverter}} {
            lappend ::constant_loads [list $iterm $value]
            continue
        }
        lappend ::constant_repeaters $inst
        if {$kind eq "inverter"} {
            set next_value [expr {1 - $value}]
        } else {
            set next_value $value
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                collect_loads [$output getNet] $next_value
            }
        }
    }
}

# Find the tie cells and every load behind them
set old_ties {}
set constant_nets {}
set constant_loads {}
set constant_repeaters {}
foreach inst [$block getInsts] {
    set value [cell_kind [$inst getMaster]]
    if {$value ni {0 1}} continue
    lappend old_ties $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            collect_loads [$iterm getNet] $value
        }
    }
}
set repeater_area 0.0
foreach inst $constant_repeaters {
    set master [$inst getMaster]
    set repeater_area [expr {$repeater_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "tie cells: found %d tie cells, %d buffers and inverters (%.0f um2) and %d loads" \
    [llength $old_ties] [llength $constant_repeaters] $repeater_area [llength $constant_loads]]
if {![llength $constant_loads]} {
    error "tie cells: no constant load found"
}

# Take the old ties, their buffers and their nets out
foreach load $constant_loads {
    [lindex $load 0] disconnect
}
foreach inst [concat $constant_repeaters $old_ties] {
    odb::dbInst_destroy $inst
}
foreach net [lsort -unique $constant_nets] {
    odb::dbNet_destroy $net
}

# Areas: the strip beside each partition, and the top region east of the column
partition_column

# Sort the loads by area and value, then along rows of bands $tie_span high,
# west to east and back
set span [expr {round($tie_span * $dbu)}]
set sets [dict create]
foreach load $constant_loads {
    lassign $load iterm value
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }

    # Take a load that global placement left over a partition's edge at that
    # edge, where legalization puts it
    foreach box $partition_boxes {
        lassign $box name x_min y_min x_max y_max
        if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
            set x [expr {$x >= $column_center ? $x_max : $x_min}]
        }
    }
    set band [expr {$y / $span}]
    set order [expr {$band % 2 ? -$x : $x}]
    dict lappend sets "[constant_area $x $y] $value" [list $band $order $x $y $iterm]
}

# Cut each sorted set into ties of up to $tie_fanout loads inside a $tie_span square
set tie_groups {}
foreach key [lsort [dict keys $sets]] {
    lassign $key area value
    set group {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $sets $key]]] {
        lassign $entry band order x y iterm
        if {[llength $group]} {
            set x_min [expr {min($x_min, $x)}]
            set x_max [expr {max($x_max, $x)}]
            set y_min [expr {min($y_min, $y)}]
            set y_max [expr {max($y_max, $y)}]
            if {[llength $group] >= $tie_fanout || $x_max - $x_min > $span || $y_max - $y_min > $span} {
                lappend tie_groups [list $area $value $group]
                set group {}
            }
        }
        if {![llength $group]} {
            lassign [list $x $x $y $y] x_min x_max y_min y_max
        }
        lappend group [list $x $y $iterm]
    }
    lappend tie_groups [list $area $value $group]
}

# Place a tie cell at the middle of each group's loads
set tie_masters [dict create 1 [$db findMaster $tie_high_cell] 0 [$db findMaster $tie_low_cell]]
set count 0
set half_perimeter 0.0
set longest 0.0
set fanouts [dict create]
set area_ties [dict create]
foreach tie_group $tie_groups {
    lassign $tie_group area value group
    set master [dict get $tie_masters $value]
    set output ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            set output [$mterm getName]
        }
    }
    set name tie_[expr {$value ? "high" : "low"}]_$count
    set tie [odb::dbInst_create $block $master $name]
    if {$tie eq "NULL"} {
        error "tie cells: can't create $name"
    }
    set net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $output] connect $net
    set xs {}
    set ys {}
    foreach load $group {
        lassign $load x y iterm
        $iterm connect $net
        lappend xs $x
        lappend ys $y
    }
    set x_center [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y_center [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $tie setLocation [expr {$x_center - [$master getWidth] / 2}] [expr {$y_center - [$master getHeight] / 2}]
    $tie setPlacementStatus PLACED
    $net setDoNotTouch 1
    lappend xs $x_center
    lappend ys $y_center

    # Refuse a net that reaches into a partition
    foreach partition $partition_boxes {
        lassign $partition partition_name x_min y_min x_max y_max
        if {[tcl::mathfunc::min {*}$xs] < $x_max && [tcl::mathfunc::max {*}$xs] > $x_min &&
            [tcl::mathfunc::min {*}$ys] < $y_max && [tcl::mathfunc::max {*}$ys] > $y_min} {
            error "tie cells: $name reaches into $partition_name"
        }
    }
    set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
    set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set half_perimeter [expr {$half_perimeter + $width + $height}]
    set longest [expr {max($longest, $width + $height)}]
    dict incr fanouts [llength $group]
    dict incr area_ties [regsub {^strip_} $area {strip beside }]
    incr count
}

puts [format "tie cells: %d tie cells for %d loads, %.0f um of half-perimeter wire, longest net %.1f um" \
    $count [llength $constant_loads] $half_perimeter $longest]
puts "tie cells: ties by fanout [lsort -integer -stride 2 $fanouts]"
puts "tie cells: ties by area [lsort -stride 2 $area_ties]"
