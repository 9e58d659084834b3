# Faults for the constant net check, one layout each

source flow/common/init.tcl
read_lefs
read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

# Tie nets of full fanout, by name
set full {}
foreach net [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[string match tie_high_*_net [$net getName]] && [llength [$net getITerms]] == 9} {
        lappend full $net
    }
}
if {[llength $full] < 2} {
    error "edit: fewer than two tie nets of eight loads"
}
lassign $full first second
$first setDoNotTouch 0
$second setDoNotTouch 0

proc tie_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
}

# Tie net in the strip level with a partition, the one of fewest loads
proc strip_nets {y_min y_max} {
    set column_west [[[[ord::get_db_block] findInst u_group0] getBBox] xMin]
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match tie_*_net [$net getName]]} continue
        lassign [[tie_of $net] getLocation] x y
        if {$x >= $column_west || $y < $y_min || $y > $y_max} continue
        lappend found [list $net [llength [$net getITerms]]]
    }
    if {![llength $found]} {
        error "edit: no tie net in the strip between y $y_min and $y_max"
    }
    return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

proc strip_net {y_min y_max} {
    lindex [strip_nets $y_min $y_max] 0
}

switch $fault {
    buffer {
        # Put a buffer between a tie cell and one of its loads
        set load ""
        foreach iterm [$first getITerms] {
            if {![$iterm isOutputSignal]} { set load $iterm }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] edit_buffer]
        set net [odb::dbNet_create $block edit_buffer_net]
        $load disconnect
        $load connect $net
        [$buffer findITerm A] connect $first
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[[$load getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "edit: buffer on [$first getName]"
    }
    fanout {
        # Move every load of one full tie cell to another
        foreach iterm [$second getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $first
        }
        puts "edit: loads of [$second getName] moved to [$first getName]"
    }
    crossing {
        # Put a tie cell inside a partition
        set partition [$block findInst u_group1]
        set box [$partition getBBox]
        foreach iterm [$first getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
        }
        $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "edit: [$tie getName] moved into u_group1"
    }
    wire {
        # Run a Metal3 segment of a strip tie net over u_group1, its pins left in place
        set partition [[$block findInst u_group1] getBBox]
        set layer [[$db getTech] findLayer Metal3]
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        set found 0
        foreach net [strip_nets [$partition yMin] [$partition yMax]] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            $shapes begin $wire
            while {!$found && [$shapes next $shape]} {
                set found [expr {![$shape isVia] && [$shape getTechLayer] eq $layer}]
            }
            if {$found} break
        }
        if {!$found} {
            error "edit: no strip tie net beside u_group1 has a Metal3 segment"
        }
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath $layer ROUTED
        $encoder addPoint [$shape xMin] $y
        $encoder addPoint [expr {[$partition xMin] + 20 * $dbu}] $y
        $encoder end
        puts "edit: Metal3 segment of [$net getName] run over u_group1 at y [expr {$y / double($dbu)}] um"
    }
    area {
        # Move the east load nearest the die's south-west corner onto a strip tie net beside u_group0
        set partition [[$block findInst u_group0] getBBox]
        set net [strip_net [$partition yMin] [$partition yMax]]
        set load ""
        foreach east_net [$block getNets] {
            if {![string match tie_*_net [$east_net getName]]} continue
            if {[lindex [[tie_of $east_net] getLocation] 0] < [$partition xMax]} continue
            foreach iterm [$east_net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [[$iterm getInst] getLocation] x y
                if {$load eq "" || $x + $y < $nearest} {
                    set load $iterm
                    set nearest [expr {$x + $y}]
                }
            }
        }
        [$load getNet] setDoNotTouch 0
        $net setDoNotTouch 0
        puts "edit: [[$load getInst] getName] moved from [[$load getNet] getName] onto [$net getName]"
        $load disconnect
        $load connect $net
    }
    unrouted {
        # Take the routed wire off a tie net
        odb::dbWire_destroy [$first getWire]
        puts "edit: wire of [$first getName] removed"
    }
    default {
        error "edit: unknown fault $fault"
    }
}
write_db $::env(BAD_LAYOUT)
