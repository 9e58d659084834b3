# Faults for the flow check

source flow/common/init.tcl
read_lefs
read_db $::env(GOOD_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Push the second south SRAM onto the first, off the manufacturing grid
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [list [[$inst getBBox] yMin] [[$inst getBBox] xMin] $inst]
    }
}
set south [lsort -integer -index 1 [lrange [lsort -integer -index 0 $srams] 0 1]]
set moved [lindex $south 1 2]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x - 30 * $dbu + 2}] $y
$moved setPlacementStatus FIRM
puts "edit: [$moved getName] moved 30 um west, 2 nm off the grid"

# Take a cell's VDD pin off its net
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
        [$inst findITerm VDD] disconnect
        puts "edit: VDD of [$inst getName] disconnected"
        break
    }
}

# Remove the wires of one signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "edit: wires of [$net getName] removed"
        break
    }
}

write_def $::env(BAD_DEF)
