# Flow set-up for both levels

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Technology and cell LEF of the flow platform, which the sign-off reads too.
# The kit's own technology LEF names its generated vias differently, so a
# DEF written with it can't be read there.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Corner names of the cell and SRAM views
set corner_cells {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m40C
}
set corner_srams {
    slow slow_1p08V_125C
    typ typ_1p20V_25C
    fast fast_1p32V_m55C
}

# Flip-flops and their scan twins
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Settings of the level
set srams {}
set blocks {}
set extra_lefs {}
set flow_corners {slow}
set sram_clock_advance {}
set rc_scale {}
set routed_margins {}
set port_buffers 0
set async_inputs {}
set hold_margin 0.0
set leaf_margin {}
set flow_max_transition {}
set hold_pad_met_ends 1
set block_hold_margin {}
set hold_repair_options {}
set sram_hold_cell {}
set balanced_clocks {}
set limit_repair_rounds 3
set place_steps {}
set repair_steps {}
source flow/$level/settings.tcl

proc sram_lef {name} {
    return $::kit_dir/sg13g2_sram/lef/$name.lef
}

proc sram_lib {name corner} {
    return $::kit_dir/sg13g2_sram/lib/${name}_[dict get $::corner_srams $corner].lib
}

proc cell_lib {corner} {
    return $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $::corner_cells $corner].lib
}

# Liberty of hardened blocks: build/BLOCK/BLOCK_CORNER.lib
proc block_lib {name corner} {
    return build/$name/${name}_$corner.lib
}

proc hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        puts "flow: hook $name"
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc read_views {{corners {}}} {
    if {$corners eq ""} { set corners $::flow_corners }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [list [cell_lib $corner]]
        foreach name $::srams { lappend files [sram_lib $name $corner] }
        foreach name $::blocks { lappend files [block_lib $name $corner] }
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach name $::srams { read_lef [sram_lef $name] }
    foreach name $::blocks { read_lef build/$name/$name.lef }
    foreach file $::extra_lefs { read_lef $file }
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
}

# Read the flow's constraints, or an SDC given by name
proc read_constraints {{file ""}} {
    if {$file eq ""} { set file $::env(FLOW_SDC) }
    read_sdc $file
    if {$::flow_max_transition ne ""} {
        set_max_transition $::flow_max_transition [current_design]
    }
    hook after_sdc
}

# Read the flow's constraints again on a routed tree. The port budgets refer
# to the register nearest the clock's mean arrival when they are read, so
# after the tree or its wires have changed, an older choice can stand far
# from the mean and hide hold misses at the ports.
proc reread_constraints {} {
    read_constraints
    set_propagated_clock [all_clocks]
}

# Kind of a cell from its Liberty: tie value 0 or 1, buffer, inverter, or ""
proc cell_kind {master} {
    set name [$master getName]
    if {[info exists ::cell_kinds($name)]} {
        return $::cell_kinds($name)
    }
    set kind ""
    set lib_cell [get_lib_cells -quiet */$name]
    if {[llength $lib_cell] == 1} {
        set lib_cell [lindex $lib_cell 0]
        set pins [get_lib_pins -quiet -of_objects $lib_cell]
        if {[get_property $lib_cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $lib_cell is_inverter]} {
            set kind inverter
        } elseif {[llength $pins] == 1 && [get_property [lindex $pins 0] function] in {0 1}} {
            set kind [get_property [lindex $pins 0] function]
        }
    }
    set ::cell_kinds($name) $kind
    return $kind
}

# Partition outlines of a top and the middle of their column, which split
# the areas of the top's constant nets
proc partition_column {} {
    set ::partition_boxes {}
    set center 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $::blocks} continue
        set box [$inst getBBox]
        lappend ::partition_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set center [expr {$center + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    if {![llength $::partition_boxes]} {
        error "no partition of $::blocks placed"
    }
    set ::column_center [expr {$center / [llength $::partition_boxes]}]
}

# Area of a constant net's pin: the top region east of the column's middle,
# and west of it the strip beside the nearest partition
proc constant_area {x y} {
    if {$x >= $::column_center} {
        return east
    }
    set nearest ""
    foreach box $::partition_boxes {
        lassign $box name x_min y_min x_max y_max
        set distance [expr {$y < $y_min ? $y_min - $y : ($y > $y_max ? $y - $y_max : 0)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    return strip_$nearest
}

# Resistance of each cut layer in the technology LEF, in ohms
proc cut_resistances {} {
    set channel [open $::tech_lef]
    set lines [split [read $channel] \n]
    close $channel
    set cuts [dict create]
    set layer ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
        switch -- [lindex $words 0] {
            LAYER { set layer [lindex $words 1]; set cut 0 }
            TYPE { set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}] }
            RESISTANCE {
                if {$layer ne "" && $cut && [string is double -strict [lindex $words 1]]} {
                    dict set cuts $layer [lindex $words 1]
                }
            }
            END { if {[lindex $words 1] eq $layer} { set layer "" } }
        }
    }
    if {![dict size $cuts]} {
        error "extract: no cut layer with a resistance in $::tech_lef"
    }
    return $cuts
}

# Extract the routed wires for every corner, or for the one corner of a session that
# loads only that corner. Where rc_scale gives a corner a factor, its capacitance is
# scaled by it, as for the sign-off's minimum and maximum RC.
proc extract_corners {{name extracted} {only ""}} {
    # Extract with the cuts' resistance of the technology LEF. The platform's
    # RC settings give the cuts a tenth of it for the estimates, and with
    # those the extraction read long nets at half the sign-off's resistance,
    # so three SRAM inputs switched in 0.34 ns in the flow and 0.67 ns at
    # sign-off.
    set saved {}
    dict for {layer ohms} [cut_resistances] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        lappend saved $tech_layer [$tech_layer getResistance]
        $tech_layer setResistance $ohms
    }
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach {tech_layer ohms} $saved {
        $tech_layer setResistance $ohms
    }
    if {$::rc_scale eq ""} return
    file mkdir $::build_dir/parasitics
    set spef $::build_dir/parasitics/$name.spef
    write_spef $spef
    set channel [open $spef]
    set text [read $channel]
    close $channel
    dict for {corner factor} $::rc_scale {
        if {$only ne "" && $corner ne $only} continue
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
            error "extract: no *C_UNIT 1 PF in $spef"
        }
        set file $::build_dir/parasitics/${name}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        if {$only ne ""} {
            read_spef $file
        } else {
            read_spef -corner $corner $file
        }
        puts "extract: $corner corner with capacitance times $factor"
    }
}

proc open_stage {name {corners {}}} {
    read_views $corners
    read_db $::build_dir/$name.odb
    set_wire_values
    read_constraints
}

proc save_stage {name {def 0}} {
    if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
        global_connect
    }
    write_db $::build_dir/$name.odb
    if {$def} {
        write_def $::build_dir/$name.def
    }
    puts "flow: wrote $::build_dir/$name.odb"
}

proc report_stage {name} {
    set file $::build_dir/reports/$name.rpt
    file mkdir [file dirname $file]
    report_worst_slack -max -digits 3 > $file
    report_tns -digits 3 >> $file
    report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $file
    report_design_area >> $file
    puts [format "flow: %s worst setup slack %.3f ns, total %.3f ns" $name [worst_slack -max] [total_negative_slack -max]]
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_design_area
}

# Repair hold to a margin. The router's own options for it, if any, come
# from the hook hold_repair.
proc repair_hold {margin} {
    hook hold_repair
    repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

# Place every pin of the level where its pin plan puts it, and fail on a
# plan row that names no port or a port that the plan leaves out
proc place_planned_pins {plan} {
    set block [ord::get_db_block]
    set channel [open $plan]
    set planned [dict create]
    foreach line [split [read $channel] \n] {
        if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
        lassign [split $line ,] name interface edge layer x y width height
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: planned pin $name is no port of $::level"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        dict set planned $name [list $edge $x $y]
    }
    close $channel
    foreach bterm [$block getBTerms] {
        set type [[$bterm getNet] getSigType]
        if {$type ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
            error "floorplan: port [$bterm getName] has no place in $plan"
        }
    }
    puts "floorplan: [dict size $planned] pins placed from $plan"
    return $planned
}

# Fail where a planned pin leaves its interface's stretch of edge
proc require_pin {planned name edge low high} {
    lassign [dict get $planned $name] planned_edge x y
    set along [expr {$edge in {west east} ? $y : $x}]
    if {$planned_edge ne $edge || $along < $low - 1e-6 || $along > $high + 1e-6} {
        error [format "floorplan: pin %s planned on the %s edge at %.3f um, its interface needs the %s edge from %.3f to %.3f um" \
            $name $planned_edge $along $edge $low $high]
    }
}

proc all_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_twins $master] || $master in [dict values $::scan_twins]} {
            lappend flops $inst
        }
    }
    return $flops
}

set_thread_count $threads
