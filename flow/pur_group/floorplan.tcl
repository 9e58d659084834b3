# Partition floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [$db findMaster sg13g2_fill_1]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Measure cells and macros, each flop at its scan twin's area
set cell_area 0.0
set macro_area 0.0
set sram_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] eq $sram_master} {
            lappend sram_insts $inst
        }
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set sram_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sram_insts]
if {[llength $sram_insts] != 4} {
    error "floorplan: expected 4 instances of $sram_master, found [llength $sram_insts]"
}

# Measure the starting utilization of the frozen core
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2 (flops as scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f x %.2f um, %.2f%% utilization" $core_width $core_height [expr {100 * $utilization}]]

lassign $core_space space_bottom space_top space_left space_right
set core_llx $space_left
set core_lly $space_bottom
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $space_right}]
set die_ury [expr {$core_ury + $space_top}]
initialize_floorplan -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site CoreSite
source flow/common/tracks.tcl

# Place two SRAMs flush with each long edge, pins facing the band between
set sram_width [expr {[[[lindex $sram_insts 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $sram_insts 0] getMaster] getHeight] / double($dbu)}]
set sram_step [expr {ceil(($sram_width + $sram_gap) / $site_width) * $site_width}]
set north_y [expr {round(($core_ury - $sram_height) * 200) / 200.0}]
foreach inst $sram_insts index {0 1 2 3} {
    set x [expr {$core_llx + ($index % 2) * $sram_step}]
    if {$index < 2} {
        place_macro -macro_name [$inst getName] -location [list $x $core_lly] -orientation MX -exact
    } else {
        place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# Keep rows clear of the SRAMs by the halo
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place every pin where the pin plan puts it
set planned_pins [place_planned_pins $pin_plan]

# Hold the plan to the data flow: the ADC pins on the west edge between the
# SRAMs, the lane pins at the north end of the east edge and the rest below
# them. Groups 2 and 3 are mirrored about the x-axis in the top, so the lane
# pins of groups 1 and 2 then face the die's center line.
set band_low [expr {$core_lly + $sram_height + $sram_halo}]
set band_high [expr {$north_y - $sram_halo}]
set split [expr {$core_ury - $end_pin_share * $core_height}]
foreach name [dict keys $planned_pins] {
    if {[string match adc_* $name]} {
        require_pin $planned_pins $name west $band_low $band_high
    } elseif {[string match lane_* $name]} {
        require_pin $planned_pins $name east $split $core_ury
    } else {
        require_pin $planned_pins $name east $core_lly $split
    }
}
