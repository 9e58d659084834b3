# Top scan chain stitching by location

source flow/common/init.tcl

read_lefs
read_db $build_dir/5_global_place.odb
set block [ord::get_db_block]

source flow/common/scan_nets.tcl

# Port that drives a pin through buffers, inverters and clock gates, or nothing
proc source_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} break
        set input NULL
        foreach pin {CLK A} {
            set input [$driver findITerm $pin]
            if {$input ne "NULL"} break
        }
        if {$input eq "NULL" || [dict exists $::scan_twins [[$driver getMaster] getName]]
            || [[$driver getMaster] getName] in [dict values $::scan_twins]} break
        set net [$input getNet]
    }
    return ""
}

# Sort the top's flops by clock: the ADC strip, the rest of clk, and aclk
set strip {}
set core {}
set axi {}
set first_stages {}
foreach inst [all_flops] {
    set clock [source_port [$inst findITerm CLK]]
    set data [source_port [$inst findITerm D]]
    set entry [list $inst {*}[center $inst]]
    if {$data in {rst_n aresetn}} {
        lappend first_stages $inst
    }
    if {$clock eq "clk" && [string match adc_* $data]} {
        lappend strip $entry
    } elseif {$clock eq "clk"} {
        lappend core $entry
    } elseif {$clock eq "aclk"} {
        lappend axi $entry
    } else {
        error "scan: [$inst getName] is clocked from '$clock', neither clk nor aclk"
    }
}
puts "scan: [llength $strip] ADC strip flops, [llength $core] other clk flops, [llength $axi] aclk flops"
puts "scan: [llength $first_stages] reset synchronizer first stages"

# Run back and forth along a band, west along its upper half and east along its lower
proc serpentine {entries} {
    set entries [lsort -integer -index 2 $entries]
    set half [expr {[llength $entries] / 2}]
    set lower [lsort -integer -index 1 [lrange $entries 0 [expr {$half - 1}]]]
    set upper [lsort -integer -decreasing -index 1 [lrange $entries $half end]]
    concat $lower $upper
}

# Cut the clk flops into chains of equal length. The first runs up the ADC
# strip and on through the northernmost top flops, the others take bands of
# the top region by height.
set length [expr {([llength $strip] + [llength $core] + $scan_chains_clk - 1) / $scan_chains_clk}]
set core [lsort -integer -decreasing -index 2 $core]
set fill [expr {max(0, $length - [llength $strip])}]
set chains [list [concat [lsort -integer -index 2 $strip] [serpentine [lrange $core 0 [expr {$fill - 1}]]]]]
set core [lsort -integer -index 2 [lrange $core $fill end]]
set band_chains [expr {$scan_chains_clk - 1}]
set band [expr {([llength $core] + $band_chains - 1) / $band_chains}]
for {set index 0} {$index < $band_chains} {incr index} {
    lappend chains [serpentine [lrange $core [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]]
}

# Give aclk chains bands of their own
set axi [lsort -integer -index 2 $axi]
set band [expr {([llength $axi] + $scan_chains_aclk - 1) / $scan_chains_aclk}]
for {set index 0} {$index < $scan_chains_aclk} {incr index} {
    lappend chains [serpentine [lrange $axi [expr {$index * $band}] [expr {($index + 1) * $band - 1}]]]
}

# Link each chain from its scan input to its scan output
set chain $scan_first_chain
foreach order $chains {
    if {[llength $order] > $scan_chain_max} {
        error "scan: chain $chain has [llength $order] flops, over $scan_chain_max"
    }

    # End no chain on a synchronizer's first stage
    set last [lindex $order end 0]
    if {$last in $first_stages} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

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
    [$block findBTerm scan_out\[$chain\]] connect $net
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
}

hook after_scan_stitch
save_stage 6_scan_stitch
