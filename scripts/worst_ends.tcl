# Worst setup ends on two extractions

source flow/common/init.tcl

set count $::env(ENDS_COUNT)
set flow_spef $::env(ENDS_FLOW_SPEF)
set signoff_spef $::env(ENDS_SIGNOFF_SPEF)
set out_file $::env(ENDS_OUT)

# Open the routed level at the slow corner with its functional constraints
read_lefs
read_views slow
read_db $build_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

proc end_slack {pin} {
    return [get_property [get_pins $pin] slack_max]
}

# List the worst setup ends of the loaded wires, recovery checks aside, and
# read the setup slack of others
proc worst_ends {count} {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {2 * $count}] -endpoint_path_count 1 -sort_by_slack] {
        set pin [get_full_name [$path_end pin]]
        if {[string match */RESET_B $pin]} continue
        lappend ends [list $pin [end_slack $pin]]
    }
    return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

# Read both extractions in turn, and report the flow's worst path on each
set paths_file [file rootname $out_file].paths
read_spef $flow_spef
set flow_ends [worst_ends $count]
set worst_pin [lindex $flow_ends 0 0]
report_checks -path_delay max -to [get_pins $worst_pin] -format full_clock_expanded -digits 3 > $paths_file
read_spef $signoff_spef
set signoff_ends [worst_ends $count]
report_checks -path_delay max -to [get_pins $worst_pin] -format full_clock_expanded -digits 3 >> $paths_file
set signoff_slack [dict create]
foreach entry $flow_ends {
    dict set signoff_slack [lindex $entry 0] [end_slack [lindex $entry 0]]
}
if {[llength $flow_ends] != $count || [llength $signoff_ends] != $count} {
    error "worst ends: found [llength $flow_ends] and [llength $signoff_ends] ends, asked for $count"
}

# Write the flow's ends with both readings, then the sign-off's own list
set channel [open $out_file w]
puts $channel "# level $level, slow corner; flow $flow_spef; sign-off $signoff_spef"
puts $channel "# end flow signoff gap"
set gaps {}
foreach entry $flow_ends {
    lassign $entry pin flow
    set signoff [dict get $signoff_slack $pin]
    lappend gaps [expr {$signoff - $flow}]
    puts $channel [format "flow %s %+.3f %+.3f %+.3f" $pin $flow $signoff [expr {$signoff - $flow}]]
}
foreach entry $signoff_ends {
    puts $channel [format "signoff %s %+.3f" {*}$entry]
}
set worst_flow [lindex $flow_ends 0 1]
set worst_signoff [lindex $signoff_ends 0 1]
puts $channel [format "worst flow %+.3f signoff %+.3f gap %+.3f" $worst_flow $worst_signoff [expr {$worst_signoff - $worst_flow}]]
puts $channel [format "mean gap over the flow's ends %+.3f" [expr {[tcl::mathop::+ {*}$gaps] / [llength $gaps]}]]
close $channel
puts "worst ends: $count ends of $level in $out_file"
