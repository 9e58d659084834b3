# Scan form of the patched partition's netlist

source flow/common/init.tcl

read_lefs
read_views {slow}
read_verilog $::env(ECO_SYNTH)
link_design $level
set db [ord::get_db]
set block [ord::get_db_block]
source flow/common/scan_nets.tcl

# Read the frozen chains
set chains {}
set frozen [dict create]
set channel [open $::env(ECO_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] ne "chain"} continue
    lappend chains [lindex $line 2]
    foreach name [lindex $line 2] { dict set frozen $name 1 }
}
close $channel

# Swap every flop for its scan twin, as the frozen scan stage did
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [all_flops] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] ${name}.scan_twin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "eco scan: $swapped flops replaced by scan flops"

# Put each new flop on the chain right after the frozen flop whose name shares
# the longest leading part with its own, which is in the same unit, and among
# those on the chain that is shortest so far
proc shared_length {a b} {
    set length 0
    foreach x [split $a .] y [split $b .] {
        if {$x ne $y} break
        incr length
    }
    return $length
}
set added {}
foreach inst [all_flops] {
    if {![dict exists $frozen [$inst getName]]} { lappend added [$inst getName] }
}
set following [dict create]
set sizes [lmap chain $chains { llength $chain }]
foreach name [lsort $added] {
    set best ""
    set best_length -1
    set best_chain -1
    for {set index 0} {$index < [llength $chains]} {incr index} {
        foreach other [lindex $chains $index] {
            set length [shared_length $name $other]
            if {$length > $best_length || ($length == $best_length && [lindex $sizes $index] < [lindex $sizes $best_chain])} {
                set best $other
                set best_length $length
                set best_chain $index
            }
        }
    }
    dict lappend following $best $name
    lset sizes $best_chain [expr {[lindex $sizes $best_chain] + 1}]
}
puts "eco scan: [llength $added] new flops go on the chains"

# Stitch each chain in its frozen order with the new flops in it
set missing {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order {}
    foreach name [lindex $chains $chain] {
        lappend order $name
        if {[dict exists $following $name]} { lappend order {*}[dict get $following $name] }
    }
    set net [port_net scan_in\[$chain\]]
    foreach name $order {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend missing $name
            continue
        }
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} { $scd disconnect }
        $scd connect $net
        set net [pin_net $inst Q $name.scan_q]
    }
    cut_port scan_out\[$chain\]
    if {[llength [$net getBTerms]] > 0} {
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] scan_out_buffer_$chain]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_out_$chain]
        [$buffer findITerm X] connect $net
    }
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts "eco scan: chain $chain has [llength $order] flops"
}
if {[llength $missing]} {
    error "eco scan: [llength $missing] frozen flops are gone from the patched netlist, such as [lindex $missing 0]"
}

write_verilog $::env(ECO_SCAN_NETLIST)
puts "eco scan: wrote $::env(ECO_SCAN_NETLIST)"
