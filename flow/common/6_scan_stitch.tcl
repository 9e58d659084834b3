# Scan chain stitching by location

source flow/common/init.tcl

read_lefs
read_db $build_dir/5_global_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/common/scan_nets.tcl

# Order the flops by height, one strip of equal count for each chain
set flops {}
foreach inst [all_flops] {
    lappend flops [list $inst {*}[center $inst]]
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_max} {
    error "scan: $count flops need chains of $length, over $scan_chain_max"
}
set flops [lsort -integer -index 2 $flops]

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

    # Run west along the upper half of the strip and back east along the lower half
    set half [expr {[llength $strip] / 2}]
    set lower [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [concat $upper $lower]

    set net [port_net scan_in\[$chain\]]
    foreach entry $order {
        set inst [lindex $entry 0]
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            $scd disconnect
        }
        $scd connect $net
        set net [pin_net $inst Q [$inst getName].scan_q]
    }
    cut_port scan_out\[$chain\]

    # Buffer a chain end whose flop already drives a port
    if {[llength [$net getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_out_$chain]
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[center [lindex $order end 0]]
        $buffer setPlacementStatus PLACED
    }
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts "scan: chain $chain has [llength $order] flops"
}

hook after_scan_stitch
save_stage 6_scan_stitch
