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
# until setup and hold meet their margins
proc repair_rounds {rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[worst_slack -max] >= [dict get $::routed_margins setup] && [worst_slack -min] >= [dict get $::routed_margins hold]} break
        global_route -start_incremental
        repair_design -cap_margin 20 -slew_margin 10
        repair_timing -setup -setup_margin [dict get $::routed_margins setup]
        repair_timing -hold -hold_margin [dict get $::routed_margins hold]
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
