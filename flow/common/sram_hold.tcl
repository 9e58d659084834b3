# SRAM input hold cells

# Input pins of the instances of some masters, with the hold slack of
# each, that lie under a margin
proc inputs_under {masters margin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
            if {$slack eq "" || $slack eq "INF" || $slack >= $margin} continue
            lappend pins [list $iterm $slack]
        }
    }
    return $pins
}

proc sram_hold_pins {margin} {
    inputs_under $::srams $margin
}

# Put a delay cell in front of each SRAM input under the margin, in the
# channel beside the pin, and repeat while inputs stay under it. A net that
# feeds several pins gets a cell at each, so that no cell stands at a fork far
# from some of its pins, as a general hold repair would put it. On routed
# wires the extracted parasitics stay, and the short new nets go without.
proc pad_sram_inputs {margin cell rounds {estimate 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [sram_hold_pins $margin]
        puts [format "sram hold: round %d, %d SRAM inputs under %.3f ns" $round [llength $pins] $margin]
        if {![llength $pins]} break
        foreach entry $pins {
            lassign $entry iterm slack
            set sram [$iterm getInst]
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set step [expr {$::sram_halo + 2.0 + 4.0 * $round}]
            set y [in_front_of_pins $sram $y $step]
            set name [$sram getName]/[[$iterm getMTerm] getName]
            set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [list $name] -location [list $x $y] \
                -buffer_name sram_hold -net_name sram_hold]
            incr count
        }
        detailed_placement
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    puts "sram hold: $count delay cells beside the SRAM inputs, [llength [sram_hold_pins $margin]] inputs left under $margin ns"
}

# Put a delay cell in front of each input pin of a partition whose hold
# slack lies under a margin, beside the pin, and repeat while inputs stay
# under it. A late change inside a partition moves its inputs' hold
# constraints, and this margin keeps the top unchanged through it.
proc pad_block_inputs {margin cell rounds {estimate 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins [inputs_under $::blocks $margin]
        puts [format "block hold: round %d, %d partition inputs under %.3f ns" $round [llength $pins] $margin]
        if {![llength $pins]} break
        foreach entry $pins {
            lassign $entry iterm slack
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set_dont_touch [insert_buffer -buffer_cell $cell -load_pins [list $name] -location [list $x $y] \
                -buffer_name block_hold -net_name block_hold]
            incr count
        }
        detailed_placement
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    puts "block hold: $count delay cells beside the partition inputs"
}
