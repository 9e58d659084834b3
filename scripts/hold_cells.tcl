# Hold cells of the top by the endpoints they serve

# BUILD_DIR holds the routed top, HOLD_LAYOUT names another layout in it, and
# HOLD_BLOCK_DIR the partition views (BUILD_DIR/../pur_group by default).
# HOLD_OUT is the table, HOLD_CELLS the list of every cell with its endpoints.
source flow/common/init.tcl
set layout [expr {[info exists ::env(HOLD_LAYOUT)] ? $::env(HOLD_LAYOUT) : "$build_dir/final.odb"}]
set out_file $::env(HOLD_OUT)
set cells_file [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
if {[llength $blocks] != 1} {
    error "hold cells: expected one partition in the settings of $level, found [llength $blocks]"
}
set block_name [lindex $blocks 0]
set block_dir [expr {[info exists ::env(HOLD_BLOCK_DIR)] ? $::env(HOLD_BLOCK_DIR) : "[file dirname $build_dir]/$block_name"}]
foreach file [list $layout $block_dir/$block_name.lef $block_dir/${block_name}_fast.lib] {
    if {![file readable $file]} {
        error "hold cells: can't read $file"
    }
}

# Read the fast corner's views and the layout
read_lef $tech_lef
read_lef $cell_lef
foreach name $srams { read_lef [sram_lef $name] }
read_lef $block_dir/$block_name.lef
read_liberty [cell_lib fast]
foreach name $srams { read_liberty [sram_lib $name fast] }
read_liberty $block_dir/${block_name}_fast.lib
read_db $layout
set block [ord::get_db_block]
puts "hold cells: $layout, [llength [$block getInsts]] instances"

# Endpoint groups in the order that breaks a tie between equally near endpoints
set groups {adc sram livetime partition others}
set group_titles {
    adc "ADC inputs (u_adc_input*)"
    sram "SRAM inputs (macro pins)"
    livetime "livetime counters (u_livetime.*)"
    partition "partition ports (u_group* inputs)"
    others "others"
}

# Masters of the registers as the Liberty defines them, and of the clock gates
set register_masters [lsort -unique [lmap cell [all_registers -cells] { get_property $cell ref_name }]]
puts "hold cells: register masters $register_masters"
if {![llength $register_masters]} {
    error "hold cells: no register in $layout"
}
set clock_gate_master sg13g2_slgcp_1

# Find the instances that each group needs, so that a layout without them stops here
set found [dict create adc 0 sram 0 livetime 0 partition 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master in $srams} { dict incr found sram }
    if {$master eq $block_name && [string match u_group* $name]} { dict incr found partition }
    if {$master in $register_masters} {
        if {[string match u_adc_input* $name]} { dict incr found adc }
        if {[string match u_livetime.* $name]} { dict incr found livetime }
    }
}
dict for {group count} $found {
    puts "hold cells: $count instances of group $group"
    if {$count == 0} {
        error "hold cells: $layout has no instance of group $group"
    }
}

# Sort the delay and buffer cells that the flow adds: hold repair (holdN),
# SRAM input pads (sram_holdN), partition input pads (block_holdN), port
# buffers that hold repair resized into delay cells (inputN, outputN), and
# other buffers that it resized. The clock cells of sram_clock.tcl and
# clock_balance.tcl sit in the clock tree and are counted apart.
set kinds {hold sram_hold block_hold port resized}
set kind_titles {hold sram pads ports resize}
set clock_cells [dict create]
set hold_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(leaf_delay_|partition_clock_delay_|aclk_delay|sram_clock_buffer_)} $name -> prefix]} {
        dict incr clock_cells $prefix
        continue
    }
    if {[regexp {^hold\d+$} $name]} {
        set kind hold
    } elseif {[regexp {^sram_hold\d*$} $name]} {
        set kind sram_hold
    } elseif {[regexp {^block_hold\d*$} $name]} {
        set kind block_hold
    } elseif {[string match sg13g2_dlygate* $master] && [regexp {^(input|output)\d+$} $name]} {
        set kind port
    } elseif {[string match sg13g2_dlygate* $master] && ![string match *.* $name]} {
        set kind resized
    } else {
        continue
    }
    set lib_cell [get_lib_cells -quiet */$master]
    if {[llength $lib_cell] != 1 || ![get_property [lindex $lib_cell 0] is_buffer]} {
        error "hold cells: $name ($master) is not a buffer in the Liberty"
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
        error "hold cells: $name ($master) has no data input net"
    }
    lappend hold_cells [list $inst $kind]
}
puts "hold cells: [llength $hold_cells] cells to follow"

# Endpoint of a load pin, as {group pin}, or "" for a cell to follow through.
# Antenna diodes end nothing and are passed over.
proc endpoint {iterm} {
    set inst [$iterm getInst]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$master in $::srams} {
        return [list sram $name/$pin]
    }
    if {$master eq $::block_name} {
        if {![string match u_group* $name]} {
            error "hold cells: partition instance $name is not named u_group*"
        }
        return [list partition $name/$pin]
    }
    if {$master in $::register_masters || $master eq $::clock_gate_master} {
        if {[string match u_adc_input* $name]} {
            return [list adc $name/$pin]
        }
        if {[string match u_livetime.* $name]} {
            return [list livetime $name/$pin]
        }
        return [list others $name/$pin]
    }
    if {$master eq $::antenna_cell} {
        return skip
    }
    if {[llength [get_lib_cells -quiet */$master]] != 1} {
        error "hold cells: $name/$pin is a pin of $master, which has no Liberty cell"
    }
    return ""
}

# Follow a cell's output forward through buffers, delay cells and logic to the
# pins that end its paths, each with the number of cells passed on the way
proc follow {start} {
    set ends {}
    set seen [dict create]
    set front [list $start]
    set depth 0
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal]} continue
                set net [$output getNet]
                if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
                dict set seen [$net getName] 1
                foreach bterm [$net getBTerms] {
                    lappend ends [list others port/[$bterm getName] $depth]
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set end [endpoint $iterm]
                    if {$end eq "skip"} continue
                    if {$end eq ""} {
                        lappend next [$iterm getInst]
                    } else {
                        lappend ends [list {*}$end $depth]
                    }
                }
            }
        }
        set front $next
        incr depth
    }
    return $ends
}

# Pin kinds at the endpoints: data, scan data and enable, reset, other
proc pin_kind {pin} {
    set name [lindex [split $pin /] end]
    switch -regexp -- $name {
        {^D$} { return data }
        {^(SCD|SCE)$} { return scan }
        {^RESET_B$} { return reset }
        default { return other }
    }
}

# Attribute each cell to its nearest endpoint's group, ties by group order,
# and count it also under every group that it reaches
set nearest [dict create]
set reaching [dict create]
set kinds_at [dict create]
set several 0
set list_lines {}
foreach entry $hold_cells {
    lassign $entry inst kind
    set ends [follow $inst]
    if {![llength $ends]} {
        error "hold cells: [$inst getName] reaches no register, macro, partition or port"
    }
    set best ""
    set reached {}
    foreach end $ends {
        lassign $end group pin depth
        if {$group ni $reached} { lappend reached $group }
        set rank [list $depth [lsearch $groups $group]]
        if {$best eq "" || [lindex $rank 0] < [lindex $best 0]
            || ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
            set best [list {*}$rank $group $pin]
        }
    }
    set group [lindex $best 2]
    dict incr nearest "$group $kind"
    dict incr kinds_at "$group $kind [pin_kind [lindex $best 3]]"
    foreach name $reached { dict incr reaching "$name $kind" }
    if {[llength $reached] > 1} { incr several }
    lappend list_lines [format "%s %s %s %s %s reaches %s ends %d" [$inst getName] $kind \
        [[$inst getMaster] getName] $group [lindex $best 3] [join [lsort $reached] ,] [llength $ends]]
}

# Write the table
proc count {table key} {
    expr {[dict exists $table $key] ? [dict get $table $key] : 0}
}
set lines {}
lappend lines "layout $layout"
lappend lines "partition views $block_dir"
set columns [string repeat " %6s" [llength $kinds]]
lappend lines [format "%-36s$columns %6s  %-28s %s" group {*}$kind_titles total \
    "hold by pin d/scan/rst/other" "reaching: $kind_titles"]
set totals [dict create]
foreach group $groups {
    set row [lmap kind $kinds { count $nearest "$group $kind" }]
    set pins [lmap pin {data scan reset other} { count $kinds_at "$group hold $pin" }]
    set reach [lmap kind $kinds { count $reaching "$group $kind" }]
    foreach kind $kinds value $row { dict incr totals $kind $value }
    lappend lines [format "%-36s$columns %6d  %-28s %s" [dict get $group_titles $group] {*}$row \
        [tcl::mathop::+ {*}$row] [join $pins /] [join $reach " "]]
}
set row [lmap kind $kinds { dict get $totals $kind }]
lappend lines [format "%-36s$columns %6d" total {*}$row [tcl::mathop::+ {*}$row]]
lappend lines "cells that reach several groups: $several"
dict for {prefix number} $clock_cells {
    lappend lines "clock cells, not counted: ${prefix}* $number"
}
lappend lines "end"

set channel [open $out_file w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
if {$cells_file ne ""} {
    set channel [open $cells_file w]
    puts $channel [join $list_lines \n]
    close $channel
}
puts "hold cells: wrote $out_file"
