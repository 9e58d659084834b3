# Top clock tree

source flow/common/init.tcl

read_lefs
open_stage 8_detail_place $late_corners
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Leave the SRAM clock pins out of the tree, to be fed early
source flow/common/sram_clock.tcl
set early_pins [sram_clock_pins]
detach_sram_clocks $early_pins

clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
feed_sram_clocks $early_pins $sram_clock_advance $sram_clock_buffer

# Move each early clock buffer into the channel in front of its SRAM's pins.
# The shared feed sides the buffers by the core's middle line, which puts the
# buffer of an upper macro in a pair inside that macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$buffer getName]]} continue
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] in $srams} { set sram [$iterm getInst] }
    }
    set box [$sram getBBox]
    lassign [$buffer getLocation] x y
    set step [expr {round(($sram_halo + 2.0) * $dbu)}]
    if {[$sram getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $step}]
    } else {
        set y [expr {[$box yMin] - $step - [[$buffer getMaster] getHeight]}]
    }
    $buffer setLocation $x $y
}
detailed_placement
estimate_parasitics -placement

# Delay the aclk tree to the mean register arrival of clk. The two clocks are
# synchronous and every path between them is a single clk cycle, but the aclk
# tree is far smaller, so it comes out earlier by most of the clk latency.
set port [$block findBTerm aclk]
set box [$port getBBox]
set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
puts [format "cts: aclk arrives %.3f ns before clk" $gap]
set count 0
set step 0.0
while {$count < $aclk_delay_cells_max && $gap > max(0.05, $step / 2)} {
    set root [[$port getNet] getName]
    set cell [insert_buffer -buffer_cell $aclk_delay_cell -net $root -location $location \
        -buffer_name aclk_delay -net_name aclk_delayed]
    set_dont_touch $cell
    incr count
    estimate_parasitics -placement
    set before $gap
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]}]
    set step [expr {$before - $gap}]
}
puts [format "cts: aclk arrives %.3f ns before clk behind %d delay cells" $gap $count]

# Read the constraints again, so that port budgets follow the built tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Protect the gates behind the partition edge
source flow/pur_top/block_diodes.tcl
add_block_diodes $antenna_cell $blocks
global_connect

# Mend load and slew with margins, since estimates leave out the 12% of extra
# capacitance at maximum RC, which put long nets over their limit once routed
repair_design -cap_margin 20 -slew_margin 10

# Pad hold at the SRAM inputs beside their pins, with a margin that covers
# what routing takes, so that the general repair has few of them left
source flow/pur_top/sram_hold.tcl
pad_sram_inputs $sram_hold_margin $sram_hold_cell $sram_hold_rounds

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
hook after_cts
report_stage 9_cts
report_worst_slack -min -digits 3
save_stage 9_cts
