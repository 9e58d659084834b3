# Figures of a late change against the frozen layout

proc figure {name value} {
    puts $::figures "$name $value"
    puts "eco: $name $value"
}

proc slacks {tag} {
    foreach corner $::late_corners {
        figure ${tag}_setup_$corner [format %.3f [worst_slack -max -scene $corner]]
        figure ${tag}_hold_$corner [format %.3f [worst_slack -min -scene $corner]]
    }
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    return [$wire getLength]
}

# Note every cell's master and place, and every net's wire length
proc note_layout {} {
    set ::before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set ::wires [dict create]
    foreach net [[ord::get_db_block] getNets] {
        dict set ::wires [$net getName] [wire_length $net]
    }
}

# Cells added, removed, resized and moved, and nets rerouted, fillers aside
proc count_changes {} {
    set added 0
    set removed 0
    set resized 0
    set moved 0
    set now [dict create]
    set list [open $::build_dir/reports/eco_placement_changes.txt w]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master]} continue
        dict set now $name 1
        if {![dict exists $::before $name]} {
            incr added
            continue
        }
        lassign [dict get $::before $name] old_master x y
        if {$old_master ne $master} { incr resized }
        if {[list $x $y] ne [$inst getLocation]} {
            incr moved
            puts $list [list moved $name $old_master $master]
        }
    }
    dict for {name entry} $::before {
        if {[string match sg13g2_fill_* [lindex $entry 0]]} continue
        if {![dict exists $now $name]} {
            incr removed
            puts $list [list removed $name [lindex $entry 0]]
        }
    }
    close $list
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {![dict exists $::wires $name] || [dict get $::wires $name] ne [wire_length $net]} { incr rerouted }
    }
    figure cells_added $added
    figure cells_removed $removed
    figure cells_resized $resized
    figure cells_moved $moved
    figure nets_rerouted $rerouted
}

# Take the wires off every net of a new, resized or moved cell
proc unroute_changed_cells {} {
    set touched [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name]} {
            lassign [dict get $::before $name] old_master x y
            if {$old_master eq [[$inst getMaster] getName] && [list $x $y] eq [$inst getLocation]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    return [dict size $touched]
}

# Legalize with every cell that keeps its frozen master and place locked, so
# that only new and resized cells move
proc place_changed_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [dict get $::before $name] old_master x y
        if {$old_master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Repair on the extracted wires and route what changed, a round at a time,
# until setup and hold meet their margins, or the floors given in their place
proc repair_rounds {rounds {floors {}}} {
    if {$floors eq ""} { set floors $::routed_margins }
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[worst_slack -max] >= [dict get $floors setup] && [worst_slack -min] >= [dict get $floors hold]} break
        global_route -start_incremental
        repair_design -cap_margin 20 -slew_margin 10
        repair_timing -setup -setup_margin [dict get $::routed_margins setup]
        repair_hold [dict get $::routed_margins hold]
        place_changed_cells
        unroute_changed_cells
        global_route -end_incremental
        detailed_route -output_drc $::build_dir/reports/eco_drc.rpt
        extract_corners eco_routed
        slacks repair_$round
    }
}

# Repair antennas on the new wires, then route the new diodes
proc repair_eco_antennas {} {
    set antennas [check_antennas -report_file $::build_dir/reports/eco_antennas.rpt]
    set round 0
    while {$antennas > 0 && $round < 3} {
        incr round
        repair_antennas $::antenna_cell -ratio_margin 10
        detailed_route -output_drc $::build_dir/reports/eco_drc.rpt
        set antennas [check_antennas -report_file $::build_dir/reports/eco_antennas.rpt]
    }
    figure antenna_violations $antennas
}

# The net at the root of a buffer tree that NET belongs to, by name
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

# The frozen flops, each with the net on its PIN, that net's tree root and its
# place, and the new flops
proc flops_by_root {pin} {
    set frozen_flops {}
    set new_flops {}
    foreach inst [all_flops] {
        if {[dict exists $::before [$inst getName]]} {
            set net [[$inst findITerm $pin] getNet]
            lappend frozen_flops [list $net [tree_root $net] {*}[$inst getLocation]]
        } else {
            lappend new_flops $inst
        }
    }
    return [list $frozen_flops $new_flops]
}

# Hang each new flop's reset on the reset net of the nearest frozen flop that
# has the same source. The patched netlist joined them to the trunk of the
# reset tree, whose repair then lengthened the frozen flops' recovery paths.
# Returns the number of resets moved.
proc move_new_resets {} {
    lassign [flops_by_root RESET_B] frozen_flops new_flops
    set moved 0
    foreach inst $new_flops {
        set pin [$inst findITerm RESET_B]
        set old_net [$pin getNet]
        set root [tree_root $old_net]
        lassign [$inst getLocation] x y
        set best ""
        foreach entry $frozen_flops {
            lassign $entry other_net other_root other_x other_y
            if {$other_root ne $root} continue
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other_net $distance] }
        }
        if {$best eq ""} continue
        set target [lindex $best 0]
        if {$target eq $old_net} continue
        $pin disconnect
        $pin connect $target
        sweep_net $old_net
        incr moved
    }
    return $moved
}

# Hang each new flop's clock on the leaf net of a frozen flop with the same
# clock root: the nearest leaf that has room under MAX_FANOUT and whose sinks'
# box reaches the flop, else a copy of the nearest leaf buffer whose feed net
# has room, at least as strong as BUFFER, placed beside that buffer and shared
# by up to MAX_FANOUT new flops, whose wire it drives from there.
# The patched netlist joined them to the root of their clock, the trunk or a
# clock gate's output, where they were clocked up to 0.4 ns before the frozen
# flops. A far sink on a frozen leaf, or a copy far along a feed net, delays
# the frozen flops behind that net too. Returns the numbers of flops moved and
# of leaf copies.
proc move_new_clocks {max_fanout buffer} {
    set block [ord::get_db_block]
    set reach [expr {5 * [$block getDbUnitsPerMicron]}]
    lassign [flops_by_root CLK] frozen_flops new_flops
    set moved 0
    set copies [dict create]
    set copy_count 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
        set pin [$inst findITerm CLK]
        set old_net [$pin getNet]
        set root [tree_root $old_net]
        lassign [$inst getLocation] x y

        # Rank the frozen leaves of the same root by distance
        set leaves [dict create]
        foreach entry $frozen_flops {
            lassign $entry leaf leaf_root leaf_x leaf_y
            if {$leaf_root ne $root} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            set name [$leaf getName]
            if {![dict exists $leaves $name] || $distance < [lindex [dict get $leaves $name] 1]} {
                dict set leaves $name [list $leaf $distance]
            }
        }
        set ranked [lmap entry [lsort -real -index 1 [dict values $leaves]] { lindex $entry 0 }]

        # Join a leaf that has room and reaches the flop
        set target ""
        foreach leaf $ranked {
            set loads 0
            set box {}
            foreach iterm [$leaf getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                lassign [[$iterm getInst] getLocation] sink_x sink_y
                if {![llength $box]} { set box [list $sink_x $sink_y $sink_x $sink_y] }
                lassign $box low_x low_y high_x high_y
                set box [list [expr {min($low_x, $sink_x)}] [expr {min($low_y, $sink_y)}] \
                    [expr {max($high_x, $sink_x)}] [expr {max($high_y, $sink_y)}]]
            }
            lassign $box low_x low_y high_x high_y
            if {$loads < $max_fanout && $x >= $low_x - $reach && $x <= $high_x + $reach \
                    && $y >= $low_y - $reach && $y <= $high_y + $reach} {
                set target $leaf
                break
            }
        }

        # Else share a copy of a leaf buffer whose feed has room
        if {$target eq ""} {
            foreach leaf $ranked {
                set leaf_name [$leaf getName]
                if {[dict exists $copies $leaf_name] && [lindex [dict get $copies $leaf_name] 1] < $max_fanout} {
                    lassign [dict get $copies $leaf_name] target count
                    dict set copies $leaf_name [list $target [expr {$count + 1}]]
                    break
                }
                set driver ""
                foreach iterm [$leaf getITerms] {
                    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
                }
                if {$driver eq "" || ![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} continue
                set feed [[$driver findITerm A] getNet]
                set feed_loads [llength [lmap iterm [$feed getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
                if {$feed_loads >= $max_fanout} continue
                incr copy_count
                set master [$driver getMaster]
                regexp {_(\d+)$} [$master getName] -> leaf_drive
                regexp {_(\d+)$} $buffer -> copy_drive
                if {$leaf_drive < $copy_drive} { set master [[ord::get_db] findMaster $buffer] }
                set copy [odb::dbInst_create $block $master eco_clock_copy_$copy_count]
                set target [odb::dbNet_create $block eco_clock_copy_net_$copy_count]
                $target setSigType CLOCK
                [$copy findITerm A] connect $feed
                [$copy findITerm X] connect $target
                $copy setLocation {*}[$driver getLocation]
                $copy setPlacementStatus PLACED
                dict set copies $leaf_name [list $target 1]
                break
            }
        }
        if {$target eq "" || $target eq $old_net} continue
        $pin disconnect
        $pin connect $target
        sweep_net $old_net
        incr moved
    }
    return [list $moved $copy_count]
}

# Give the new flops leaf buffers of their own where the patched netlist put
# them on a net of the tree beyond MAX_FANOUT loads: a copy of the net's
# buffer, fed from the same net, for every MAX_FANOUT of them, or a BUFFER fed
# from the net itself where its driver is not a buffer. A feed that the copies
# take over the limit is split the same way in turn. Returns the number of copies.
proc split_clock_leaves {max_fanout buffer} {
    set block [ord::get_db_block]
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
            if {![dict exists $::before [[$iterm getInst] getName]]} { lappend added_pins $iterm }
        }
        if {$loads <= $max_fanout || ![llength $added_pins] || $driver eq ""} continue
        set master [$driver getMaster]
        if {[regexp {^sg13g2_buf_\d+$} [$master getName]]} {
            set feed [[$driver findITerm A] getNet]
        } else {
            set feed $net
            set master [$db findMaster $buffer]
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
    return $leaf_copies
}
