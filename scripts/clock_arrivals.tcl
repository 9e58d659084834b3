# Clock arrivals on the routed layout

source flow/common/init.tcl

set stage $::env(ARRIVAL_STAGE)
set corner $::env(ARRIVAL_CORNER)
set spef $::env(ARRIVAL_SPEF)
set out_file $::env(ARRIVAL_OUT)

# Open one corner with the functional constraints and the extracted wires.
# The tree counts as unbuilt while the SDC is read, so that its port budgets
# take no reference pin, which would cost a timing pass for nothing here.
# The late change's top takes the patched partition's views from ECO_BLOCK_DIR
if {[info exists ::env(ECO_BLOCK_DIR)]} {
    source eco/block_views.tcl
} else {
    read_lefs
}
read_views $corner
read_db $build_dir/$stage.odb
set_wire_values
set ::clock_tree_built 0
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Sort the rising-edge clock pins into registers, SRAMs and partitions
set channel [open $out_file w]
puts $channel "level $level"
puts $channel "stage $stage"
puts $channel "corner $corner"
puts $channel "spef $spef"
set found 0
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    # Write the arrival at the first cells behind the clock's own port, from
    # which a partition's latency counts when it is placed in the top. The
    # port's own arrival leaves out the driver that the constraints give it.
    set bterm [[ord::get_db_block] findBTerm $clock]
    if {$bterm ne "NULL"} {
        set times {}
        foreach iterm [[$bterm getNet] getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set late [get_property [get_pins $pin] arrival_max_rise]
            set early [get_property [get_pins $pin] arrival_min_rise]
            if {[string is double -strict $late] && [string is double -strict $early]} {
                lappend times [expr {($early + $late) / 2.0}]
            }
        }
        if {[llength $times]} {
            puts $channel [format "source %s %.4f" $clock [tcl::mathfunc::min {*}$times]]
        }
    }
    set groups [dict create registers {} srams {} partitions {} adc_strip {}]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        set group registers
        if {$master in $srams} {
            set group srams
        } elseif {$master in $blocks} {
            set group partitions
        }

        # Take the arrival midway between early and late, as the sign-off does
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {![string is double -strict $late] || ![string is double -strict $early]} {
            puts $channel "unset $clock [get_full_name $pin]"
            continue
        }
        set entry [list [get_full_name $pin] [expr {($early + $late) / 2.0}]]
        dict lappend groups $group $entry
        if {$group eq "registers" && [string match u_adc_input* [get_full_name $pin]]} {
            dict lappend groups adc_strip $entry
        }
    }

    # Write each group's spread, and every macro pin by name
    dict for {group pins} $groups {
        if {![llength $pins]} continue
        set times [lmap entry $pins { lindex $entry 1 }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts $channel [format "arrival %s %s %d %.4f %.4f %.4f" $clock $group [llength $times] \
            [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        incr found [llength $times]
        if {$group in {registers adc_strip}} {
            set sorted [lsort -real -index 1 $pins]
            puts $channel [format "earliest %s %s %s %.4f" $clock $group {*}[lindex $sorted 0]]
            puts $channel [format "latest %s %s %s %.4f" $clock $group {*}[lindex $sorted end]]
        } else {
            foreach entry [lsort -index 0 $pins] {
                puts $channel [format "pin %s %s %s %.4f" $clock $group {*}$entry]
            }
        }
    }
}
puts $channel "end"
close $channel
puts "clock arrivals: $found clock pins of $level at the $corner corner in $out_file"
if {$found == 0} {
    error "clock arrivals: no clock pin has an arrival"
}
