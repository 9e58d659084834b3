# Late leaf branches of clk

source flow/common/sram_clock.tcl

# Leaf nets of a clock: nets that drive register clock pins alone, each with
# the mean arrival at its registers and the tree buffer that drives it
proc register_leaf_nets {} {
    set flops [dict create]
    foreach inst [all_flops] { dict set flops $inst 1 }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set times {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
                continue
            }
            if {![dict exists $flops $inst]} {
                set times {}
                break
            }
            set time [rise_arrival [$inst getName]/[[$iterm getMTerm] getName]]
            if {$time ne ""} { lappend times $time }
        }
        if {$driver eq "" || ![llength $times]} continue
        if {![regexp {^sg13g2_buf_\d+$} [[$driver getMaster] getName]]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lappend nets [list $net $driver $mean]
    }
    return $nets
}

# Put a delay cell ahead of the buffer of every leaf net whose registers see
# the clock more than a margin before the mean, so that the buffer keeps
# driving the registers' pins, and repeat while nets stay early. On routed
# wires the extracted parasitics stay, and the short new nets go without.
proc delay_early_leaves {clock margin cell rounds {estimate 1}} {
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set mean [mean_clock_arrival $clock slow]
        set early {}
        foreach entry [register_leaf_nets] {
            lassign $entry net driver time
            if {$mean - $time > $margin} { lappend early $entry }
        }
        puts [format "clock balance: round %d, %d leaf nets more than %.2f ns before the mean of %.3f ns" \
            $round [llength $early] $margin $mean]
        if {![llength $early]} break
        foreach entry $early {
            lassign $entry net driver time
            lassign [$driver getLocation] x y
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            incr count
            insert_buffer -buffer_cell $cell -load_pins [get_pins [$driver getName]/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name leaf_delay_$count -net_name leaf_delayed_$count
        }
        if {$estimate} {
            detailed_placement
            estimate_parasitics -placement
        }
    }
    puts "clock balance: $count delay cells"
}

# Clock arrival of a rising edge at a pin at one corner, midway between early
# and late as the port budgets take it. A session with several corners gives
# the pin's arrival properties from different corners for early and late.
proc corner_clock_arrival {pin corner} {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "clock balance: $pin has no clock arrival at the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Mean latency from a partition's clock pin to its registers, which its views
# session writes beside the Liberty of each corner
proc block_latency {name corner} {
    set file build/$name/${name}_$corner.latency
    if {![file exists $file]} {
        error "clock balance: no $file, so the partition's views are not written yet"
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {^clk ([0-9.]+)\s*$} $text -> latency]} {
        error "clock balance: $file holds no latency"
    }
    return $latency
}

# Partition instances with the mean arrival that their registers will see:
# the arrival at the instance's clock pin plus the partition's own latency
proc block_arrivals {corner} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $::blocks} continue
        set arrival [expr {[corner_clock_arrival [$inst getName]/clk $corner] + [block_latency $master $corner]}]
        lappend found [list $inst $arrival]
    }
    return $found
}

# Delay the clock pin of each partition whose registers would see clk more than
# a margin before the top's registers, a cell at a time beside the pin, with
# the slower cells first. The tree takes a partition's latency from its view's
# clock tree path, which is the latest register's, so the partitions come out
# early by the rest. A cell that would leave a partition later than the
# margin is taken out again and the next, faster cell tried. A partition left
# later than the margin by earlier cells loses them, unless the caller keeps
# the cells in place.
proc balance_blocks {margin cell_list most {estimate 1} {take_out 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach entry [block_arrivals slow] {
        lassign $entry inst arrival
        set name [$inst getName]
        set mean [mean_clock_arrival clk slow]
        set gap [expr {$mean - $arrival}]
        set step 0.0
        set cells 0
        lassign [center [[$inst findITerm clk] getBBox]] x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]

        # Take out earlier delay cells while the partition is late past the margin
        set removed 0
        while {$take_out && $gap < -$margin} {
            set driver [clock_pin_driver $inst]
            if {$driver eq "NULL" || ![string match partition_clock_delay_* [$driver getName]]} break
            remove_delay_cell $driver
            incr removed
            if {$estimate} {
                detailed_placement
                estimate_parasitics -placement
            }
            set gap [expr {$mean - [block_arrival $inst]}]
        }

        foreach cell $cell_list {
            while {$cells < $most && $gap > max($margin, $step / 2)} {
                incr count
                incr cells
                set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/clk] -location $location \
                    -buffer_name partition_clock_delay_$count -net_name partition_clock_delayed_$count]
                if {$estimate} {
                    detailed_placement
                    estimate_parasitics -placement
                }
                set before $gap
                set gap [expr {$mean - [block_arrival $inst]}]
                set step [expr {$before - $gap}]
                if {$gap < -$margin} {
                    remove_delay_cell [$block findInst [get_full_name $buffer]]
                    incr cells -1
                    if {$estimate} {
                        detailed_placement
                        estimate_parasitics -placement
                    }
                    set gap $before
                    set step 0.0
                    break
                }
                set_dont_touch $buffer
            }
        }
        puts [format "clock balance: %s registers %.3f ns before the top's mean behind %d delay cells, %d taken out" \
            $name $gap $cells $removed]
    }
    return $count
}

# Registers' arrival of one partition at the slow corner
proc block_arrival {inst} {
    lindex [lindex [lsearch -index 0 -inline -all [block_arrivals slow] $inst] 0] 1
}

# Instance that drives a partition's clock pin
proc clock_pin_driver {inst} {
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Take an inserted clock delay cell out again, its loads back on its input net
proc remove_delay_cell {inst} {
    set block [ord::get_db_block]
    $inst setDoNotTouch 0
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input
        $load setDoNotTouch $kept
    }
    foreach bterm [$output getBTerms] {
        $bterm disconnect
        $bterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Share the loads of a clock port's net among buffers of MASTER, at most
# LIMIT loads each, where the tree builder left more than LIMIT on the port
# itself. The delay cells of delay_clock_port take over the port's loads,
# and unlike the port they are held to the fanout limit. The loads are taken
# in order of position, so that each buffer serves one area beside it.
proc split_port_net {port limit master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads [lmap iterm [[$port getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {[llength $loads] <= $limit} return
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    set sorted [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
    }}} $loads]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
        set group [lrange $sorted $first [expr {$first + $size - 1}]]
        set pins [lmap iterm $group { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        set x 0.0
        set y 0.0
        foreach iterm $group {
            lassign [center [$iterm getBBox]] load_x load_y
            set x [expr {$x + $load_x / [llength $group] / $dbu}]
            set y [expr {$y + $load_y / [llength $group] / $dbu}]
        }
        set_dont_touch [insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
            -buffer_name [$port getName]_split -net_name [$port getName]_split]
    }
    detailed_placement
    estimate_parasitics -placement
    puts "clock balance: [llength $loads] loads of port [$port getName] shared among $groups buffers"
}

# Delay a clock at its port until its registers' mean comes within a margin of
# the mean of clk, with the coarser cells first, a cell at a time beside the
# port. A cell that would leave the clock later than the margin is taken out
# again, and the next finer cell tried.
proc delay_clock_port {clock margin cells most {estimate 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $clock]
    lassign [center [$port getBBox]] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {$estimate} {
        split_port_net $port $::tree_cluster_size [lindex $::tree_buffers end]
    }
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival $clock slow]}]
    puts [format "clock balance: %s arrives %.3f ns before clk" $clock $gap]
    set count 0
    foreach cell $cells {
        while {$count < $most && $gap > $margin} {
            set root [[$port getNet] getName]
            set inserted [insert_buffer -buffer_cell $cell -net $root -location $location \
                -buffer_name ${clock}_delay -net_name ${clock}_delayed]
            if {$estimate} {
                detailed_placement
                estimate_parasitics -placement
            }
            set after [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival $clock slow]}]
            if {$after < -$margin} {
                remove_delay_cell [$block findInst [get_full_name $inserted]]
                if {$estimate} {
                    estimate_parasitics -placement
                }
                break
            }
            set_dont_touch $inserted
            set gap $after
            incr count
        }
    }
    puts [format "clock balance: %s arrives %.3f ns before clk behind %d delay cells" $clock $gap $count]
    return $count
}

# Feed the clock pin of each partition whose registers would see clk more
# than a margin after the top's registers from a buffer beside the pin, on
# the earlier tree net that brings them nearest the mean without breaking a
# fanout, slew or load limit. The delay cells of balance_blocks only make a
# partition later, and the tree can feed one late.
proc advance_late_blocks {margin buffer_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm clk] getNet]
    set count 0
    foreach entry [block_arrivals slow] {
        lassign $entry inst arrival
        set name [$inst getName]
        set mean [mean_clock_arrival clk slow]
        set gap [expr {$mean - $arrival}]
        if {$gap >= -$margin} continue
        set pin [$inst findITerm clk]
        set old_net [$pin getNet]
        set pin_time [corner_clock_arrival $name/clk slow]
        lassign [center [$pin getBBox]] x y

        # Put a buffer beside the pin, and try the nearest tree nets by the
        # arrival that they would give
        set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] ${name}_clock_feed]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clock_fed]
        $net setSigType CLOCK
        $pin disconnect
        $pin connect $net
        [$buffer findITerm X] connect $net
        set input [$buffer findITerm A]
        set ranked {}
        foreach candidate [tree_nets [list $root]] {
            lassign $candidate tree_net driver
            if {$tree_net eq $old_net || $tree_net eq $net} continue
            set time [rise_arrival $driver]
            if {$time eq ""} continue
            lassign [center [[$block findInst [lindex [split $driver /] 0]] getBBox]] driver_x driver_y
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            set predicted [expr {$arrival - $pin_time + $time + 0.15}]
            lappend ranked [list [expr {abs($predicted - $mean) + $distance * 0.0002}] $tree_net]
        }
        set best [list [expr {abs($gap)}] $old_net]
        foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
            set tree_net [lindex $candidate 1]
            $input connect $tree_net
            estimate_parasitics -placement
            with_output_to_variable limits {
                report_check_types -max_fanout -max_slew -max_capacitance -violators -net [$tree_net getName]
            }
            set miss [expr {abs($mean - [block_arrival $inst])}]
            $input disconnect
            if {[string match *VIOLATED* $limits]} continue
            if {$miss < [lindex $best 0]} {
                set best [list $miss $tree_net]
            }
        }
        if {[lindex $best 1] eq $old_net} {
            $pin disconnect
            $pin connect $old_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            puts [format "clock balance: %s registers %.3f ns after the top's mean, no earlier tree net brings them nearer" $name [expr {-$gap}]]
            continue
        }
        $input connect [lindex $best 1]
        set_dont_touch [get_cells [$buffer getName]]
        incr count
        estimate_parasitics -placement
        puts [format "clock balance: %s registers %.3f ns after the top's mean, fed from %s, now %.3f ns" \
            $name [expr {-$gap}] [[lindex $best 1] getName] [expr {[block_arrival $inst] - $mean}]]
    }
    if {$count} {
        detailed_placement
        estimate_parasitics -placement
    }
    return $count
}
