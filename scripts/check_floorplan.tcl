# Floorplan and scan check

# Exits 1 on any miss; a file that can't be read stops it with an error.

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set def_file $::env(CHECK_DEF)
set failures 0

proc fail {text} {
    incr ::failures
    puts "check_floorplan: FAIL $text"
}

proc pass {text} {
    puts "check_floorplan: ok   $text"
}

proc near {a b {tolerance 0.005}} {
    expr {abs($a - $b) <= $tolerance}
}

source flow/common/init.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

# Read the settings' own targets
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> top_layer]} {
    fail "no top_layer in signoff/$level.limits.toml"
    set top_layer ""
}
if {![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    fail "no top_supply_layer in signoff/$level.limits.toml"
    set top_supply_layer ""
}
if {[lindex [split $signal_layers -] end] ne $top_layer} {
    fail "signal layers $signal_layers do not end at the limit's $top_layer"
} else {
    pass "signal layers $signal_layers end at $top_layer"
}
if {[lindex $grid_layers end] ne $top_supply_layer} {
    fail "grid layers $grid_layers do not end at the limit's $top_supply_layer"
} else {
    pass "grid layers $grid_layers end at $top_supply_layer"
}
if {$scan_chain_max > 1000} {
    fail "settings allow scan chains of $scan_chain_max flops, over 1000"
}

# Read the layout
read_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tech [[ord::get_db] getTech]

proc um {value} {
    expr {$value / $::dbu}
}

set die [$block getDieArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
lassign $core_space space_bottom space_top space_left space_right
set core_llx [expr {$die_llx + $space_left}]
set core_lly [expr {$die_lly + $space_bottom}]
set core_urx [expr {$die_urx - $space_right}]
set core_ury [expr {$die_ury - $space_top}]
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "check_floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {$die_urx - $die_llx}] [expr {$die_ury - $die_lly}] \
    [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}]]

# Rows stay inside the core
set rows_ok 1
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box xMin]] < $core_llx - 0.005 || [um [$box xMax]] > $core_urx + 0.005 ||
        [um [$box yMin]] < $core_lly - 0.005 || [um [$box yMax]] > $core_ury + 0.005} {
        set rows_ok 0
    }
}
if {$rows_ok && [llength [$block getRows]] > 0} {
    pass "[llength [$block getRows]] rows inside the core"
} else {
    fail "rows missing or outside the core"
}

# Utilization: cells and macros over the core
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$utilization > $utilization_limit} {
    fail [format "utilization %.1f%% over the limit of %.1f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2), limit %.1f%%" \
        [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $utilization_limit}]]
}

# Starting utilization, from the synthesized netlist with scan flops
set summary $build_dir/1_synth.summary
if {![file exists $summary]} {
    fail "no $summary"
} else {
    set figures [dict create]
    foreach line [split [read [open $summary]] \n] {
        if {[llength $line] == 2} { dict set figures {*}$line }
    }
    set start [expr {([dict get $figures cell_area_scan_um2] + [dict get $figures macro_area_um2]) / $core_area}]
    if {abs($start - $start_utilization) > 0.01} {
        fail [format "starting utilization %.1f%%, planned %.1f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
    } else {
        pass [format "starting utilization %.1f%%, planned %.1f%%" [expr {100 * $start}] [expr {100 * $start_utilization}]]
    }
}

# SRAMs: two flush with each long edge, pins facing inward
set north 0
set south 0
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {[near [um [$box yMin]] $core_lly]} {
        incr south
        if {$orient ne "MX"} {
            fail "$name on the south edge is $orient, so its pins face the edge"
        } else {
            pass "$name flush with the south edge, pins north"
        }
    } elseif {[near [um [$box yMax]] $core_ury]} {
        incr north
        if {$orient ne "R0"} {
            fail "$name on the north edge is $orient, so its pins face the edge"
        } else {
            pass "$name flush with the north edge, pins south"
        }
    } else {
        fail "$name is flush with neither long edge"
    }
    if {[um [$box xMin]] < $core_llx - 0.005 || [um [$box xMax]] > $core_urx + 0.005} {
        fail "$name reaches outside the core"
    }
}
if {$north != 2 || $south != 2} {
    fail "$north SRAMs on the north edge and $south on the south edge, planned 2 and 2"
}

# Halos: no cell and no row within the halo of a macro
foreach inst $macros {
    set box [$inst getBBox]
    set llx [expr {[um [$box xMin]] - $sram_halo + 0.005}]
    set lly [expr {[um [$box yMin]] - $sram_halo + 0.005}]
    set urx [expr {[um [$box xMax]] + $sram_halo - 0.005}]
    set ury [expr {[um [$box yMax]] + $sram_halo - 0.005}]
    set inside 0
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[um [$cell_box xMax]] > $llx && [um [$cell_box xMin]] < $urx &&
            [um [$cell_box yMax]] > $lly && [um [$cell_box yMin]] < $ury} {
            incr inside
        }
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[um [$row_box xMax]] > $llx && [um [$row_box xMin]] < $urx &&
            [um [$row_box yMax]] > $lly && [um [$row_box yMin]] < $ury} {
            incr inside
        }
    }
    if {$inside} {
        fail "$inside cells or rows within the $sram_halo um halo of [$inst getName]"
    } else {
        pass "halo of [$inst getName] clear"
    }
}

# Pins: ADC pins west between the SRAMs, lane pins at the north end of the east edge, the rest below
set split [expr {$core_ury - $end_pin_share * ($core_ury - $core_lly)}]
set misplaced {}
set signal_layer_names {}
set in_range 0
foreach layer [$tech getLayers] {
    if {[$layer getName] eq [lindex [split $signal_layers -] 0]} { set in_range 1 }
    if {$in_range} { lappend signal_layer_names [$layer getName] }
    if {[$layer getName] eq [lindex [split $signal_layers -] end]} { set in_range 0 }
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $grid_layers} {
                    lappend misplaced "$name on [[$box getTechLayer] getName], not a grid layer"
                }
            }
        }
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set side ""
    if {[um [$box xMin]] <= $die_llx + 0.005} { set side west }
    if {[um [$box xMax]] >= $die_urx - 0.005} { set side east }
    set want east_lower
    foreach pattern $west_pins {
        if {[string match $pattern $name]} { set want west }
    }
    foreach pattern $end_pins {
        if {[string match $pattern $name]} { set want east_upper }
    }
    switch $want {
        west {
            if {$side ne "west"} { lappend misplaced "$name not on the west edge" }
        }
        east_upper {
            if {$side ne "east" || $y < $split - 0.01} { lappend misplaced "$name not at the north end of the east edge" }
        }
        east_lower {
            if {$side ne "east" || $y > $split + 0.01} { lappend misplaced "$name not on the east edge below the lane pins" }
        }
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[[$pin_box getTechLayer] getName] ni $signal_layer_names} {
                lappend misplaced "$name on [[$pin_box getTechLayer] getName], outside $signal_layers"
            }
        }
    }
}
if {[llength $misplaced]} {
    fail "[llength $misplaced] pins misplaced, first: [lrange $misplaced 0 4]"
} else {
    pass "[llength [$block getBTerms]] pins on their sides and layers"
}

# Routing layers: signal wires within the signal layers, SRAM supply crossed on Metal5
set stray 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layer_names} {
            incr stray
        }
    }
}
if {$stray} {
    fail "$stray signal wire segments outside $signal_layers"
} else {
    pass "signal wires within $signal_layers"
}
foreach inst $macros {
    set box [$inst getBBox]
    set straps 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
                if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
                    [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
                    incr straps
                }
            }
        }
    }
    if {$straps < 2} {
        fail "[$inst getName] has $straps Metal5 supply straps over it"
    } else {
        pass "[$inst getName] crossed by $straps Metal5 supply straps"
    }
}

# Scan chains: follow each from scan_in to scan_out through buffers
proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sg13g2_inv_\d+$} [[$inst getMaster] getName]
}

# Scan inputs and ports that a net reaches through buffers and inverters, each with its inversion
proc chain_loads {net {inverted 0}} {
    set found {}
    if {$net eq "NULL"} { return $found }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $inst] && $pin eq "SCD"} {
            lappend found [list flop $inst $inverted]
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set through [expr {[is_inverter $inst] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend found {*}[chain_loads [$output getNet] $through] }
            }
        }
    }
    return $found
}

# Port and polarity that clock a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "none" }
        foreach bterm [$net getBTerms] {
            return "[$bterm getName][expr {$inverted ? " inverted" : ""}]"
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return "none" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_*gcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "logic $master"
        }
    }
    return "too deep"
}

set chained [dict create]
set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} { incr scan_flops }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    if {$port eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set length 0
    set roots {}
    set end ""
    while {$end eq ""} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            set end "a net with [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind object inverted
        if {$inverted} {
            set end "an inverted link after $length flops"
            break
        }
        if {$kind eq "port"} {
            set end $object
            break
        }
        if {[dict exists $chained $object]} {
            set end "a loop after $length flops"
            break
        }
        dict set chained $object $chain
        incr length
        dict set roots [clock_root [$object findITerm CLK]] 1
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain from scan_in\[$chain\] ends at $end"
    } elseif {$length > $scan_chain_max || $length > 1000} {
        fail "chain $chain has $length flops, over $scan_chain_max"
    } elseif {[dict size $roots] != 1} {
        fail "chain $chain has flops of [dict size $roots] clock domains: [dict keys $roots]"
    } else {
        pass "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\], clocked by [dict keys $roots]"
    }
}
if {[dict size $chained] != $scan_flops} {
    fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops on no chain"
} else {
    pass "all $scan_flops scan flops on a chain"
}
set plain [expr {[llength [all_flops]] - $scan_flops}]
if {$plain} {
    fail "$plain flops without scan"
}

if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
exit 0
