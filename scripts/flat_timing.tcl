# Flat timing of the top and its partitions

source flow/common/init.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set sdc $::env(FLAT_SDC)
set out_dir $::env(FLAT_DIR)
set partition $::env(FLAT_PARTITION)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_netlist $::env(FLAT_PARTITION_NETLIST)
set partition_spef $::env(FLAT_PARTITION_SPEF)
set name ${mode}_$corner
file mkdir $out_dir

# Stop at a missing input
foreach file [list $sdc $top_netlist $top_spef $partition_netlist $partition_spef] {
    if {![file exists $file]} {
        error "flat timing: $file is missing"
    }
}

# Take the partition's SRAMs from its own settings, read apart from the top's
set settings [interp create]
$settings eval [list set platform_dir $platform_dir]
$settings eval [list set build_dir build/$partition]
$settings eval [list source flow/$partition/settings.tcl]
set srams [lsort -unique [concat $srams [$settings eval {set srams}]]]
interp delete $settings

# Load this corner alone, with the partition as its netlist instead of its abstract
set blocks {}
read_lefs
read_views $corner
read_verilog $top_netlist
read_verilog $partition_netlist
link_design -hier $level

# Find the partition instances. Linking names the module of each copy but the first after its instance.
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
    if {[string match $partition* [get_property $cell ref_name]]} { lappend instances [get_full_name $cell] }
}
set instances [lsort $instances]
if {[llength $instances] != $package_value(GROUPS)} {
    error "flat timing: [llength $instances] instances of $partition, not $package_value(GROUPS)"
}

# Level of a pin or instance by its name
proc region_of {name} {
    foreach instance $::instances {
        if {[string match $instance/* $name]} { return $instance }
    }
    return $::level
}

set report [open $out_dir/$name.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "sdc $sdc"
puts $report "netlist $level $top_netlist"
puts $report "netlist $partition $partition_netlist"

# Read the parasitics of both levels, and keep every warning
set spef_messages {}
proc read_parasitics {path file} {
    if {$path eq ""} {
        with_output_to_variable text [list read_spef $file]
    } else {
        with_output_to_variable text [list read_spef -path $path $file]
    }
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR} $line]} { lappend ::spef_messages $line }
    }
    puts $::report "spef [expr {$path eq "" ? $::level : $path}] $file"
}
read_parasitics "" $top_spef
foreach instance $instances {
    read_parasitics $instance $partition_spef
}
puts $report "spef_messages [llength $spef_messages]"
foreach line [lrange $spef_messages 0 49] { puts $report "spef_message $line" }

# Count the drivers left without parasitics by level, leaving out those that drive nothing
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> found] || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat timing: can't read report_parasitic_annotation"
}
set unannotated [dict create $level {}]
foreach instance $instances { dict set unannotated $instance {} }
set unloaded 0
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} continue
    set net [get_nets -quiet -of_objects [get_pins $driver]]
    if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} {
        incr unloaded
        continue
    }
    dict lappend unannotated [region_of $driver] $driver
}
puts $report "annotation drivers_without_load $unloaded"
puts $report "annotation partial $partial"
dict for {region drivers} $unannotated {
    puts $report "unannotated $region [llength $drivers]"
    foreach driver [lrange $drivers 0 19] { puts $report "unannotated_driver $region $driver" }
}

# Constraints of the mode on propagated clocks
set ::clock_tree_built 1
puts $report "begin sdc_messages"
if {[catch {with_output_to_variable messages [list read_sdc $sdc]} error]} {
    error "flat timing: $sdc: $error"
}
foreach line [split $messages \n] {
    if {[regexp {WARNING|ERROR} $line]} { puts $report $line }
}
puts $report "end sdc_messages"
set_propagated_clock [all_clocks]

# Constraint gaps, with unconstrained endpoints judged one by one
with_output_to_variable text { check_setup -verbose }
puts $report "begin check_setup"
puts -nonewline $report $text
puts $report "end check_setup"
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} continue
    set port [get_ports -quiet $endpoint]
    if {$port ne "" && [get_property $port direction] eq "input" && [llength [get_fanout -from $port -pin_levels 1]] == 1} {
        puts $report "unconstrained_excused $endpoint input port that drives nothing"
    } elseif {$port eq "" && [llength [find_timing_paths -to [get_pins $endpoint] -path_delay max]] > 0} {
        puts $report "unconstrained_excused $endpoint setup bound, hold dropped by the SDC"
    } else {
        lappend unconstrained $endpoint
    }
}
puts $report "unconstrained [llength $unconstrained]"
foreach endpoint $unconstrained { puts $report "unconstrained_endpoint $endpoint" }

# Worst slack and total negative slack
puts $report [format "setup_slack %.4f" [worst_slack -max]]
puts $report [format "setup_tns %.4f" [total_negative_slack -max]]
puts $report [format "hold_slack %.4f" [worst_slack -min]]
puts $report [format "hold_tns %.4f" [total_negative_slack -min]]

# Worst endpoint of each level, to set beside the timing of each level alone
foreach side {max min} check {setup hold} {
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set region [region_of $endpoint]
        if {![dict exists $worst $region] || $slack < [lindex [dict get $worst $region] 0]} {
            dict set worst $region [list $slack [get_full_name [get_property $path startpoint]] $endpoint]
        }
    }
    foreach region [concat $level $instances] {
        if {[dict exists $worst $region]} {
            puts $report [format "region %s %s %.4f %s %s" $region $check {*}[dict get $worst $region]]
        } else {
            puts $report "region $region $check none"
        }
    }
}

# Worst path from register to register through a set of partition pins, as slack, start and end
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
proc worst_through {pins side} {
    set worst {}
    foreach path [find_timing_paths -from $::launch -through $pins -to $::capture -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} { return "none" }
    return [format "%.4f %s %s" {*}$worst]
}

# Paths across the partition boundary. lane_trap and lane_trig start the veto
# loop and lane_veto ends it.
set crossings {
    into {direction == input}
    out_of {direction == output}
    loop_start {name =~ lane_trap* || name =~ lane_trig*}
    loop_end {name =~ lane_veto*}
}
set paths_file $out_dir/${name}_paths.rpt
set paths [open $paths_file w]
dict for {crossing filter} $crossings {
    set all_pins {}
    foreach instance $instances {
        set pins [get_pins -filter $filter $instance/*]
        lappend all_pins {*}$pins
        foreach side {max min} check {setup hold} {
            puts $report "crossing $crossing $instance $check [worst_through $pins $side]"
        }
    }
    foreach side {max min} check {setup hold} {
        puts $paths "crossing $crossing $check"
        with_output_to_variable text {
            report_checks -from $launch -through $all_pins -to $capture -path_delay $side -fields {cap slew fanout} -digits 3
        }
        puts $paths $text
    }
}

# Worst paths of the whole design
foreach side {max min} check {setup hold} {
    puts $paths "worst $check"
    with_output_to_variable text { report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {cap slew fanout} -digits 3 }
    puts $paths $text
}
close $paths
puts $report "paths $paths_file"

# Clock arrival at the flip-flops of each level, midway between early and late
set flops [concat [dict keys $scan_twins] [dict values $scan_twins]]
foreach clock [all_clocks] {
    set arrivals [dict create $level {} partitions {}]
    foreach instance $instances { dict set arrivals $instance {} }
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [$pin instance] ref_name] ni $flops} continue
        set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        set region [region_of [get_full_name $pin]]
        dict lappend arrivals $region $time
        if {$region ne $level} { dict lappend arrivals partitions $time }
    }
    dict for {region times} $arrivals {
        if {![llength $times]} continue
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $report [format "arrival %s %s %d %.4f %.4f %.4f" [get_name $clock] $region [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
}

puts $report "end"
close $report
puts "flat timing: wrote $out_dir/$name.rpt"
