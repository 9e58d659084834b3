# Reports for the flow check

# REPORT_LAYOUT is a database or DEF, REPORT_DIR the output folder. With
# REPORT_SDC the session times that mode, else it checks the layout.

source flow/common/init.tcl
set layout $::env(REPORT_LAYOUT)
set out_dir $::env(REPORT_DIR)
file mkdir $out_dir

proc load_layout {} {
    read_lefs
    if {[file extension $::layout] eq ".def"} {
        read_def $::layout
    } else {
        read_db $::layout
    }
}

# Time one mode at every corner on the extracted wires
if {[info exists ::env(REPORT_SDC)]} {
    set sdc $::env(REPORT_SDC)
    set mode $::env(REPORT_MODE)
    read_views $late_corners
    load_layout
    set block [ord::get_db_block]
    set_wire_values
    set ::clock_tree_built 1
    set build_dir $out_dir
    extract_corners $mode
    set report [open $out_dir/timing_$mode.rpt w]
    puts $report "mode $mode"
    puts $report "sdc $sdc"

    # Keep every message of the SDC
    puts $report "begin sdc_messages"
    if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
        puts $report "error: [string map {\n { }} $error]"
    } else {
        foreach line [split $messages \n] {
            if {[regexp {WARNING|ERROR} $line]} { puts $report $line }
        }
    }
    puts $report "end sdc_messages"
    set_propagated_clock [all_clocks]

    puts $report "begin check_setup"
    with_output_to_variable text { check_setup -verbose }
    puts -nonewline $report $text
    puts $report "end check_setup"

    # Name what check_setup lists but no path can reach: asynchronous inputs
    # bounded by set_max_delay, the pins that they drive through port
    # buffers, and inputs that nothing reads
    puts $report "begin exempt"
    foreach name $async_inputs {
        puts $report "$name asynchronous"
    }
    foreach line [split $text \n] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            set net [$port getNet]
            if {$net eq "NULL" || ![llength [$net getITerms]]} {
                puts $report "$name unread"
            }
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        for {set step 0} {$step < 4 && $net ne ""} {incr step} {
            set ports [get_ports -quiet -of_objects $net]
            if {[llength $ports]} {
                if {[get_full_name [lindex $ports 0]] in $async_inputs} {
                    puts $report "$name asynchronous"
                }
                break
            }
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} break
            set cell [get_cells -of_objects $driver]
            if {![string match sg13g2_buf_* [get_property $cell ref_name]]} break
            set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
        }
    }
    puts $report "end exempt"

    foreach corner $late_corners {
        puts $report [format "slack %s setup %.4f" $corner [worst_slack -max -scene $corner]]
        puts $report [format "slack %s hold %.4f" $corner [worst_slack -min -scene $corner]]
    }

    puts $report "begin electrical"
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    puts -nonewline $report $text
    puts $report "end electrical"
    puts $report "end"
    close $report
    puts "flow reports: wrote $out_dir/timing_$mode.rpt"
    exit
}

load_layout
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set report [open $out_dir/layout.rpt w]

# Outline, grid and macros
set die [$block getDieArea]
puts $report "dbu [$block getDbUnitsPerMicron]"
puts $report "manufacturing_grid [$tech getManufacturingGrid]"
puts $report "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Placement
set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { incr unplaced }
}
puts $report "unplaced $unplaced"
if {[catch {check_placement -verbose -report_file_name $out_dir/placement.rpt} error]} {
    puts $report "placement fail [string map {\n { }} $error]"
} else {
    puts $report "placement clean"
}

# Supply pins and grid
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            lappend loose [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
puts $report "supply_loose [llength $loose]"
foreach pin [lrange $loose 0 49] { puts $report "supply_pin $pin" }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -error_file $out_dir/grid_[$net getName].rpt} error]} {
        puts $report "power_grid [$net getName] fail [string map {\n { }} $error]"
    } else {
        puts $report "power_grid [$net getName] clean"
    }
}

# Routing: every signal net with two pins or more has wires, and the rules hold
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
puts $report "unrouted [llength $unrouted]"
foreach name [lrange $unrouted 0 49] { puts $report "unrouted_net $name" }
with_output_to_variable text { drt::check_drc -output_file $out_dir/drc.rpt }
if {[regexp {check_drc: (\d+) violations} $text -> count]} {
    puts $report "drc $count"
} else {
    puts $report "drc unknown"
}
puts $report "antenna [check_antennas -report_file $out_dir/antenna.rpt]"
puts $report "end"
close $report
puts "flow reports: wrote $out_dir/layout.rpt"
