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
