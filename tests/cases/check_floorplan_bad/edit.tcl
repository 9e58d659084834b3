# Faults for the floorplan check

source flow/common/init.tcl
read_lefs
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn a south SRAM so that its pins face the edge
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set south [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $srams] 0]
set box [$south getBBox]
$south setPlacementStatus PLACED
set x [$box xMin]
set y [$box yMin]
$south setOrient R0
set moved [$south getBBox]
lassign [$south getLocation] origin_x origin_y
$south setLocation [expr {$origin_x + $x - [$moved xMin]}] [expr {$origin_y + $y - [$moved yMin]}]
puts "edit: [$south getName] turned to R0"

# Move an ADC pin to the east edge
set die [$block getDieArea]
place_pin -pin_name adc_valid -layer Metal3 \
    -location [list [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu) - 20}]] -force_to_die_boundary
puts "edit: adc_valid moved east"

# Put a cell into the halo of the turned SRAM
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_1" || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$box xMax] + 2 * $dbu}] [expr {[$box yMin] + 20 * $dbu}]
        puts "edit: [$inst getName] moved into the halo"
        break
    }
}

# Break scan chain 1 after its first flop, past the port's input buffer
set net [[$block findBTerm scan_in\[1\]] getNet]
set flop ""
while {$flop eq "" && $net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set flop [$iterm getInst]
        } elseif {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
            set next [[[$iterm getInst] findITerm X] getNet]
        }
    }
    set net $next
}
[$flop findITerm Q] disconnect
puts "edit: Q of [$flop getName] cut from chain 1"

write_def $::env(BAD_DEF)
