# Faults for the constant net check, one layout each

source flow/common/init.tcl
read_lefs
read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(FAULT)

# Tie nets of full fanout, by name
set full {}
foreach net [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {[string match tie_high_*_net [$net getName]] && [llength [$net getITerms]] == 9} {
        lappend full $net
    }
}
if {[llength $full] < 2} {
    error "edit: fewer than two tie nets of eight loads"
}
lassign $full first second
$first setDoNotTouch 0
$second setDoNotTouch 0

switch $fault {
    buffer {
        # Put a buffer between a tie cell and one of its loads
        set load ""
        foreach iterm [$first getITerms] {
            if {![$iterm isOutputSignal]} { set load $iterm }
        }
        set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] edit_buffer]
        set net [odb::dbNet_create $block edit_buffer_net]
        $load disconnect
        $load connect $net
        [$buffer findITerm A] connect $first
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[[$load getInst] getLocation]
        $buffer setPlacementStatus PLACED
        puts "edit: buffer on [$first getName]"
    }
    fanout {
        # Move every load of one full tie cell to another
        foreach iterm [$second getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $first
        }
        puts "edit: loads of [$second getName] moved to [$first getName]"
    }
    crossing {
        # Put a tie cell inside a partition
        set partition [$block findInst u_group1]
        set box [$partition getBBox]
        foreach iterm [$first getITerms] {
            if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
        }
        $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        puts "edit: [$tie getName] moved into u_group1"
    }
    default {
        error "edit: unknown fault $fault"
    }
}
write_db $::env(BAD_LAYOUT)
