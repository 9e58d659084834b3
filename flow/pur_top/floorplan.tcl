# Top floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [$db findMaster sg13g2_fill_1]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set track_y 0.42

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc snap_up {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

proc by_name {insts} {
    lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}

# Find the partitions
set partitions {}
for {set group 0} {$group < 4} {incr group} {
    set inst [$block findInst u_group$group]
    if {$inst eq "NULL"} {
        error "floorplan: no partition instance u_group$group"
    }
    lappend partitions $inst
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]

# Find the cells of the ADC strip: the registers that drive the partitions' ADC pins
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set strip_cells {}
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        if {![string match adc_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            lappend strip_cells $driver
        }
    }
}
set strip_cells [lsort -unique $strip_cells]

# Measure the top's cells and SRAMs, each flop at its scan twin's area
set event_srams {}
set spectrum_srams {}
set cell_area 0.0
set strip_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$name eq [$partition_master getName]} continue
    if {$name eq $event_master || $name eq $spectrum_master} {
        if {$name eq $event_master} {
            lappend event_srams $inst
        } else {
            lappend spectrum_srams $inst
        }
        set sram_area [expr {$sram_area + $area}]
        continue
    }
    if {[dict exists $scan_twins $name]} {
        set twin [$db findMaster [dict get $scan_twins $name]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    if {$inst in $strip_cells} {
        set strip_area [expr {$strip_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $event_srams] != 4 || [llength $spectrum_srams] != 4} {
    error "floorplan: expected 4 event buffers and 4 spectrum SRAMs, found [llength $event_srams] and [llength $spectrum_srams]"
}
set event_srams [by_name $event_srams]
set spectrum_srams [by_name $spectrum_srams]

# Size the ADC strip so that each group's strip cells fit level with its ADC
# pins. Port buffers, diodes and the input hold cells, which come later, add
# the growth to the registers' area.
set adc_pins_y {}
foreach mterm [$partition_master getMTerms] {
    if {![string match adc_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend adc_pins_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set adc_pins_y [lsort -real $adc_pins_y]
set adc_span [expr {[lindex $adc_pins_y end] - [lindex $adc_pins_y 0]}]
set group_strip_area [expr {$strip_area / [llength $partitions] * $strip_growth}]
set strip_width [snap_up [expr {$group_strip_area / ($adc_span * $strip_density)}] $site_width]
puts [format "floorplan: ADC pins over %.2f um, %.0f um2 of strip cells a group once grown, strip %.2f um wide" \
    $adc_span $group_strip_area $strip_width]

# Size the die from the partition column and the top region's utilization
set column_height [expr {4 * $partition_height + 3 * $channel}]
set die_height [expr {$column_height + 2 * $end_space}]
set column_east [expr {$strip_width + $partition_width + $partition_halo}]
set region_needed [expr {($cell_area + $sram_area) / $top_utilization}]
set die_width [expr {$aspect_ratio * $die_height}]
if {$column_east + $region_needed / $die_height > $die_width} {
    # The top region outgrows the column, so the die grows at its aspect ratio
    set die_width [expr {($column_east + sqrt($column_east ** 2 + 4 * $aspect_ratio * $region_needed)) / 2}]
    set die_height [expr {$die_width / $aspect_ratio}]
}
set die_height [snap_up $die_height $row_height]
set die_width [snap_up [expr {$aspect_ratio * $die_height}] $site_width]
set end_space [snap_down [expr {($die_height - $column_height) / 2}] $track_y]
set region_width [expr {$die_width - $column_east}]
set utilization [expr {($cell_area + $sram_area) / ($region_width * $die_height)}]
puts [format "floorplan: partition %.2f x %.2f um, column %.2f um high" $partition_width $partition_height $column_height]
puts [format "floorplan: top cells %.0f um2 (flops as scan flops), ADC strip cells %.0f um2, SRAMs %.0f um2" $cell_area $strip_area $sram_area]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2" $die_width $die_height [expr {$die_width * $die_height * 1e-6}]]
puts [format "floorplan: top region %.2f um wide, %.1f%% utilization" $region_width [expr {100 * $utilization}]]

# Keep the rails a row away from the north and south edges, whose pins would
# otherwise meet the grid's vias at the edge
set core_bottom $row_height
set core_top [expr {$die_height - $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $core_top] -site CoreSite
source flow/common/tracks.tcl

# Place the partitions in a column along the west edge, group 0 at the south.
# Mirror the two groups whose lane pins would otherwise face away from the
# die's center line: groups 2 and 3 when the lane pins lie at the north end of
# the partition, groups 0 and 1 when they lie at its south end.
set lane_pins_y {}
foreach mterm [$partition_master getMTerms] {
    if {![string match lane_* [$mterm getName]]} continue
    set box [$mterm getBBox]
    lappend lane_pins_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set lane_y [expr {[tcl::mathop::+ {*}$lane_pins_y] / [llength $lane_pins_y] / $dbu}]
set lanes_north [expr {$lane_y > $partition_height / 2}]
puts [format "floorplan: partition lane pins at %.0f um, the %s end" $lane_y [expr {$lanes_north ? "north" : "south"}]]

set partition_x $strip_width
foreach partition $partitions group {0 1 2 3} {
    set y [expr {$end_space + $group * ($partition_height + $channel)}]
    set mirrored [expr {$lanes_north ? $group >= 2 : $group < 2}]
    set orientation [expr {$mirrored ? "MX" : "R0"}]
    place_macro -macro_name [$partition getName] -location [list $partition_x $y] -orientation $orientation -exact
    $partition setPlacementStatus FIRM
}

# Stack the SRAMs flush with the east edge in face-to-face pairs, the lower
# macro of each pair mirrored, so that both pin edges face one channel. The
# spectrum banks share one stack, because an increment reads any bank and
# writes any other in one cycle. That stack stands north, beside the AXI4-Lite
# pins that read the spectrum, and the event buffers south, beside the event
# port that their merge feeds.
proc place_pair {lower upper y} {
    set height [microns [[$lower getMaster] getHeight]]
    set width [microns [[$lower getMaster] getWidth]]
    set x [snap_down [expr {$::die_width - $width}] $::site_width]
    set upper_y [snap_up [expr {$y + $height + $::pair_channel}] $::track_y]
    place_macro -macro_name [$lower getName] -location [list $x $y] -orientation MX -exact
    place_macro -macro_name [$upper getName] -location [list $x $upper_y] -orientation R0 -exact
    $lower setPlacementStatus FIRM
    $upper setPlacementStatus FIRM
    return [expr {$upper_y + $height}]
}

proc pair_height {inst} {
    set height [microns [[$inst getMaster] getHeight]]
    expr {[snap_up [expr {$height + $::pair_channel}] $::track_y] + $height}
}

# Put event buffers 0 and 1 at the south edge and 2 and 3 above them
set top [place_pair {*}[lrange $event_srams 0 1] $core_bottom]
set south_stack_top [place_pair {*}[lrange $event_srams 2 3] [snap_up [expr {$top + $pair_gap}] $track_y]]

# Put spectrum banks 2 and 3 at the north edge and 0 and 1 below them
set upper_y [snap_down [expr {$core_top - [pair_height [lindex $spectrum_srams 2]]}] $track_y]
set lower_y [snap_down [expr {$upper_y - $pair_gap - [pair_height [lindex $spectrum_srams 0]]}] $track_y]
place_pair {*}[lrange $spectrum_srams 0 1] $lower_y
place_pair {*}[lrange $spectrum_srams 2 3] $upper_y
set north_stack_bottom $lower_y
puts [format "floorplan: event buffers from %.2f to %.2f um, spectrum banks from %.2f to %.2f um" \
    $core_bottom $south_stack_top $north_stack_bottom [expr {$upper_y + [pair_height [lindex $spectrum_srams 2]]}]]

set corridor_spectrum [expr {$die_width - [microns [[[lindex $spectrum_srams 0] getMaster] getWidth]] - $column_east}]
set corridor_event [expr {$die_width - [microns [[[lindex $event_srams 0] getMaster] getWidth]] - $column_east}]
puts [format "floorplan: SRAM corridor %.1f um beside the spectrum pairs, %.1f um beside the event buffers" $corridor_spectrum $corridor_event]

# Cut the rows under the macros. The vertical halo of half a channel takes
# every row out of the channels between partitions and between SRAM pairs.
cut_rows -halo_width_x $partition_halo -halo_width_y [expr {$channel / 2}]

# Shorten the rows that end beside an SRAM's west side, or beside its
# corners above and below. At the partitions' halo the cells' n-wells came
# within 1.8 um of the SRAMs' own wells, which the kit's well spacing rules
# forbid.
set row_gap [expr {round($sram_row_gap * $dbu)}]
set shortened 0
foreach sram [concat $event_srams $spectrum_srams] {
    set box [$sram getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] - $row_gap || [$row_box yMin] >= [$box yMax] + $row_gap} continue
        if {[$row_box xMax] > [$box xMin] || [$row_box xMax] <= [$box xMin] - $row_gap} continue
        lassign [$row getOrigin] x y
        set spacing [$row getSpacing]
        set sites [expr {([$box xMin] - $row_gap - $x) / $spacing}]
        set name [$row getName]
        set row_site [$row getSite]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $sites $spacing
        }
        incr shortened
    }
}
puts "floorplan: $shortened rows shortened beside the SRAMs"

# Keep a corridor free of cells beside the west side of event buffers 1 to
# 3, where the writers' read data run north from the pair channels to the
# merge. Beside each buffer it is wide enough for one upright track for each
# read data net that passes it, on the upright layers at their global routing
# capacity. The mouths of the pair channels stay open.
set writer_nets [dict create]
foreach net [$block getNets] {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match $corridor_registers [$driver getName]]
        && [regexp {g_writer\\\[(\d+)\\\]} [$driver getName] -> writer]} {
        dict incr writer_nets $writer
    }
}
if {[dict size $writer_nets] == 0} {
    error "floorplan: no net driven by $corridor_registers"
}
set tracks_per_micron 0.0
foreach {layer_name share} $route_adjustments {
    set layer [[$db getTech] findLayer $layer_name]
    if {[$layer getDirection] ne "VERTICAL"} continue
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL" || [$grid getNumGridPatternsX] < 1} {
        error "floorplan: no upright tracks on $layer_name"
    }
    lassign [$grid getGridPatternX 0] origin count step
    set tracks_per_micron [expr {$tracks_per_micron + (1.0 - $share) / [microns $step]}]
}
# A writer's nets leave its pair's channel below the pair's upper buffer
# (2 * pair + 1) and pass that buffer and every one above it.
foreach sram $event_srams buffer {0 1 2 3} {
    set passing 0
    dict for {writer count} $writer_nets {
        if {$buffer >= 2 * ($writer / 2) + 1} {
            incr passing $count
        }
    }
    if {$passing == 0} continue
    set width [snap_up [expr {$passing / $tracks_per_micron}] $site_width]
    set box [$sram getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - round(($sram_row_gap + $width) * $dbu)}] [$box yMin] \
        [$box xMin] [$box yMax]
    puts [format "floorplan: corridor of %.2f um beside event buffer %d for %d read data nets at %.2f tracks a micron" \
        $width $buffer $passing $tracks_per_micron]
}

# Keep signals out of the channels between partitions, so that the ADC
# strip's few top nets go round the ends of the column
set tech [$db getTech]
foreach layer_name $channel_layers {
    set layer [$tech findLayer $layer_name]
    for {set group 0} {$group < 3} {incr group} {
        set y1 [expr {$end_space + ($group + 1) * $partition_height + $group * $channel}]
        odb::dbObstruction_create $block $layer [expr {round($partition_x * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round(($partition_x + $partition_width) * $dbu)}] [expr {round(($y1 + $channel) * $dbu)}]
    }
}

# Place every pin where the pin plan puts it. A pin outside its interface's
# stretch of edge fails below, before any cell is placed.
set planned_pins [place_planned_pins $pin_plan]

# Each ADC pin level with the partition pin that its register drives
set checked_adc 0
foreach partition $partitions {
    foreach iterm [$partition getITerms] {
        if {![string match adc_* [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set register [driver_of $net]
        if {$register eq "NULL"} continue
        set box [$iterm getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach input [$register getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach bterm [[$input getNet] getBTerms] {
                if {![string match adc_data* [$bterm getName]]} continue
                require_pin $planned_pins [$bterm getName] west $y $y
                incr checked_adc
            }
        }
    }
}
if {$checked_adc != [llength [lsearch -all [dict keys $planned_pins] adc_data*]]} {
    error "floorplan: $checked_adc ADC data pins traced to a partition pin, the plan has [llength [lsearch -all [dict keys $planned_pins] adc_data*]]"
}

# adc_valid, which feeds all four partitions, at the middle of the west edge
require_pin $planned_pins adc_valid west [expr {$die_height / 2 - 20}] [expr {$die_height / 2 + 20}]

# The event port south of the middle of the east edge between the stacks,
# AXI4-Lite north of it, and clocks, resets and test controls between them
set east_low [expr {$south_stack_top + $sram_halo}]
set east_high [expr {$north_stack_bottom - $sram_halo}]
set east_middle [expr {($east_low + $east_high) / 2}]
set east_span [expr {$east_pins_share * ($east_high - $east_low) / 2}]
foreach name [dict keys $planned_pins] {
    if {$name in {clk aclk rst_n aresetn scan_en test_mode}} {
        require_pin $planned_pins $name east [expr {$east_middle - 20}] [expr {$east_middle + 20}]
    } elseif {[string match evt_* $name]} {
        require_pin $planned_pins $name east [expr {$east_middle - $east_span}] [expr {$east_middle - 25}]
    } elseif {[string match s_axi_* $name]} {
        require_pin $planned_pins $name east [expr {$east_middle + 25}] [expr {$east_middle + $east_span}]
    }
}

# The scan chains on the north and south edges over the corridor, beside the
# partitions' scan pins and clear of the event and AXI4-Lite pins. The top's
# chains run from south to north: the first enters at the south end of the
# ADC strip and leaves at the north, the others leave where they enter.
set top_chains [expr {$scan_chains_clk + $scan_chains_aclk}]
set corridor_west [expr {$column_east + 10}]
set corridor_east [expr {$die_width - [microns [[[lindex $spectrum_srams 0] getMaster] getWidth]] - 10}]
for {set chain 0} {$chain < $scan_first_chain + $top_chains} {incr chain} {
    if {$chain == $scan_first_chain} {
        require_pin $planned_pins "scan_in\[$chain\]" south $corridor_west $corridor_east
        require_pin $planned_pins "scan_out\[$chain\]" north $corridor_west $corridor_east
        continue
    }
    if {$chain < $scan_first_chain} {
        set edge [expr {$chain < $scan_first_chain / 2 ? "south" : "north"}]
    } else {
        set edge [expr {$chain < $scan_first_chain + $top_chains / 2 ? "south" : "north"}]
    }
    require_pin $planned_pins "scan_in\[$chain\]" $edge $corridor_west $corridor_east
    require_pin $planned_pins "scan_out\[$chain\]" $edge $corridor_west $corridor_east
}
puts "floorplan: every planned pin lies on its interface's stretch of edge"
