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

# Feed the livetime counters from one buffer at their center, so that the tree
# reaches all of them through one branch. Split between two sibling branches,
# a counter's count and snapshot registers saw the clock 0.1 ns apart at the
# fast corner, and hold repair put several hundred cells between them.
proc clock_entry {clock pattern cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set root [[$block findBTerm $clock] getNet]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal] || ![string match $pattern [[$iterm getInst] getName]]} continue
        lappend sinks $iterm
    }
    if {![llength $sinks]} {
        error "clock entry: no sink of $clock matches $pattern"
    }
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    set name [string map {* {} . _} $pattern]clock_entry
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect $net
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Keep the tree builder from copying the buffer, which splits the sinks
    # between branches again
    set_dont_touch [get_cells $name]
    puts [format "clock entry: %d sinks of %s matching %s on %s at (%.1f, %.1f) um" \
        [llength $sinks] $clock $pattern $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach {clock pattern} $clock_entries {
    clock_entry $clock $pattern $clock_entry_cell
}

clock_tree_synthesis -buf_list $tree_buffers -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
feed_sram_clocks $early_pins $sram_clock_advance $sram_clock_buffer

# Feed a partition that the tree clocks late from an earlier net. Delay aclk
# to the mean register arrival of clk, and each partition to the top's
# registers. The two clocks are synchronous and every path between them
# is a single clk cycle, but the aclk tree is far smaller, so it comes out
# earlier by most of the clk latency.
source flow/common/clock_balance.tcl
advance_late_blocks $clock_delay_margin $block_clock_feed_cell
foreach clock $balanced_clocks {
    delay_clock_port $clock $clock_delay_margin $port_clock_delay_cells $port_clock_delay_cells_max
}
balance_blocks $clock_delay_margin $block_clock_delay_cells $block_clock_delay_cells_max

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

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
hook after_cts
report_stage 9_cts
report_worst_slack -min -digits 3
save_stage 9_cts
