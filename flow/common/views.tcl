# Abstract views of a hardened level

source flow/common/init.tcl
set stage $::env(VIEWS_STAGE)
set corner $::env(VIEWS_CORNER)

read_lefs

# Write the LEF from any session
if {$corner eq ""} {
    read_db $build_dir/$stage.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    puts "views: wrote $build_dir/$level.lef"
    exit
}

# Load one corner alone, so its view keeps its own clock-to-output
read_views [list $corner]
read_db $build_dir/$stage.odb
set_wire_values

# Drop the drivers, which name a cell of one corner's library and would enter every arc
proc sdc_lines {file} {
    set lines {}
    foreach line [split [read [open $file]] \n] {
        if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
            lappend lines {*}[sdc_lines $inner]
        } elseif {![regexp {^\s*set_driving_cell} $line]} {
            lappend lines $line
        }
    }
    return $lines
}
set views_sdc $build_dir/views_$corner.sdc
set channel [open $views_sdc w]
puts $channel [join [sdc_lines $::env(FLOW_SDC)] \n]
close $channel

set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
if {[string match *detail_route $stage] || $stage eq "final"} {
    extract_corners views_$corner $corner
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "views: wrote $build_dir/${level}_$corner.lib"

# Write the mean latency from the clock pin to the registers. The view gives
# the latest register's as its clock tree path, and the top balances the
# partition to this mean instead.
source flow/common/clock_balance.tcl
set latency [mean_clock_arrival clk]
set channel [open $build_dir/${level}_$corner.latency w]
puts $channel [format "clk %.4f" $latency]
close $channel
puts [format "views: mean register latency %.3f ns at the %s corner" $latency $corner]
