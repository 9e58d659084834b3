# Abstract views of the top of the late change, with the patched partition's views

source flow/common/init.tcl
set corner $::env(VIEWS_CORNER)

source eco/block_views.tcl

# Write the LEF from any session
if {$corner eq ""} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
    puts "views: wrote $build_dir/$level.lef"
    exit
}

# Load one corner alone, from constraints without the drivers, as the frozen
# views are written
read_views [list $corner]
read_db $build_dir/final.odb
set_wire_values
set views_sdc $build_dir/views_$corner.sdc
set channel [open $views_sdc w]
foreach line [split [read [open $::env(FLOW_SDC)]] \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)} $line -> inner]} {
        foreach inner_line [split [read [open $inner]] \n] {
            if {![regexp {^\s*set_driving_cell} $inner_line]} { puts $channel $inner_line }
        }
    } elseif {![regexp {^\s*set_driving_cell} $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_sdc $views_sdc
set_propagated_clock [all_clocks]
extract_corners views_$corner $corner
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
puts "views: wrote $build_dir/${level}_$corner.lib"
