# Early SRAM clock

# Clock pins of the SRAMs that sit on a clock port's net
proc sram_clock_pins {} {
    set block [ord::get_db_block]
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $::srams} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] in $ports} {
                    lappend found [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
                }
            }
        }
    }
    return $found
}

# Take the pins off their nets, so that the tree is built for the registers alone
proc detach_sram_clocks {pins} {
    set block [ord::get_db_block]
    foreach entry $pins {
        lassign $entry name pin net
        [[$block findInst $name] findITerm $pin] disconnect
    }
    puts "sram clock: [llength $pins] SRAM clock pins taken off the clock net"
}

# Row height a step away from an SRAM's pin edge, into the channel that the
# pins face: above a macro mirrored about the x-axis, below an upright one
proc in_front_of_pins {sram y step} {
    if {[$sram getOrient] eq "MX"} {
        return [expr {$y + $step}]
    }
    return [expr {$y - $step}]
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc rise_arrival {pin} {
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time eq "" || $time eq "INF" || $time eq "-INF"} { return "" }
    return $time
}

# Nets of the built tree ahead of any clock gate, each with its driver's output pin
proc tree_nets {roots} {
    set found {}
    set queue $roots
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm X]
            set next [$output getNet]
            if {$next eq "NULL"} continue
            lappend found [list $next [$inst getName]/X]
            lappend queue $next
        }
    }
    return $found
}

# Feed each SRAM's clock pins from a buffer beside them, driven from the tree net
# whose arrival at the pins comes nearest to the registers' mean less the advance.
# A net that the extra load would push over its fanout, slew or load limit is passed over.
proc feed_sram_clocks {pins advance buffer_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Measure the registers' mean clock arrival
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        set time [rise_arrival [get_full_name $pin]]
        if {$time eq ""} continue
        set total [expr {$total + $time}]
        incr count
    }
    if {$count == 0} {
        error "sram clock: no register has a clock arrival"
    }
    set mean [expr {$total / $count}]
    set target [expr {$mean - $advance}]
    puts [format "sram clock: registers' mean arrival %.3f ns, SRAM target %.3f ns" $mean $target]

    # Group the pins by SRAM
    set by_sram [dict create]
    set roots {}
    foreach entry $pins {
        lassign $entry name pin net
        dict lappend by_sram $name $pin
        set root [$block findNet $net]
        if {$root ni $roots} { lappend roots $root }
    }
    set candidates {}
    foreach entry [tree_nets $roots] {
        lassign $entry net driver
        set time [rise_arrival $driver]
        if {$time ne ""} { lappend candidates [list $net $driver $time] }
    }
    if {![llength $candidates]} {
        error "sram clock: no buffered tree net to feed the SRAMs from"
    }

    set index 0
    dict for {name pin_names} $by_sram {
        set inst [$block findInst $name]
        set x 0
        set y 0
        foreach pin $pin_names {
            lassign [center [[$inst findITerm $pin] getBBox]] pin_x pin_y
            set x [expr {$x + $pin_x / [llength $pin_names]}]
            set y [expr {$y + $pin_y / [llength $pin_names]}]
        }

        # Place the buffer in the rows just past the halo, in front of the pins
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] sram_clock_buffer_$index]
        set step [expr {round(($::sram_halo + 2.0) * $dbu)}]
        if {[$inst getOrient] ne "MX"} {
            set step [expr {$step + [[$buffer getMaster] getHeight]}]
        }
        set y [in_front_of_pins $inst $y $step]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach pin $pin_names {
            [$inst findITerm $pin] connect $net
        }
        incr index

        # Rank the tree nets by their own arrival and their distance, then try the best few
        set ranked {}
        foreach entry $candidates {
            lassign $entry tree_net driver time
            lassign [center [[$block findInst [lindex [split $driver /] 0]] getBBox]] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            lappend ranked [list [expr {abs($time + 0.25 - $target) + $distance * 0.0002}] $tree_net $time $distance]
        }
        set best {}
        foreach entry [lrange [lsort -real -index 0 $ranked] 0 7] {
            lassign $entry score tree_net
            [$buffer findITerm A] connect $tree_net
            estimate_parasitics -placement
            set time [rise_arrival $name/[lindex $pin_names 0]]
            with_output_to_variable limits { report_check_types -max_fanout -max_slew -max_capacitance -violators -net [$tree_net getName] }
            [$buffer findITerm A] disconnect
            if {$time eq "" || [string match *VIOLATED* $limits]} continue
            set miss [expr {abs($time - $target)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $tree_net $time]
            }
        }
        if {$best eq ""} {
            error "sram clock: no tree net reaches $name"
        }
        lassign $best miss tree_net time
        [$buffer findITerm A] connect $tree_net
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "sram clock: %s fed from %s through %s, arrival %.3f ns, %.3f ns before the registers" \
            $name [$tree_net getName] [$buffer getName] $time [expr {$mean - $time}]]
    }
    estimate_parasitics -placement
}
