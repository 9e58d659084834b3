# Scan chain order of the frozen partition

source flow/common/init.tcl

read_lefs
read_db $::env(ECO_FROZEN)
set block [ord::get_db_block]

# Walk back from a pin through buffers and delay cells to the flop or port that drives it
proc chain_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[dict exists $::scan_twins [[$inst getMaster] getName]] || [[$inst getMaster] getName] in [dict values $::scan_twins]} {
            return [list flop [$inst getName]]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Follow each chain from its flops' scan inputs, which name their predecessors
set after [dict create]
foreach inst [all_flops] {
    dict set after [chain_source [$inst findITerm SCD]] [$inst getName]
}
set channel [open $::env(ECO_CHAINS) w]
set total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order {}
    set key [list port scan_in\[$chain\]]
    while {[dict exists $after $key]} {
        set name [dict get $after $key]
        lappend order $name
        set key [list flop $name]
    }

    puts $channel [list chain $chain $order]
    puts "eco chains: chain $chain has [llength $order] flops, ends at [lindex $order end]"
    incr total [llength $order]
}
close $channel
if {$total != [llength [all_flops]]} {
    error "eco chains: [llength [all_flops]] flops, $total on chains"
}
