# Spectrum nets across the pair channels

set db_file $::env(CROSSINGS_DB)
set out_file $::env(CROSSINGS_OUT)

read_lef $::env(CROSSINGS_TECH_LEF)
foreach lef $::env(CROSSINGS_LEFS) {
    read_lef $lef
}
read_db $db_file
set block [ord::get_db_block]

# Find the four spectrum macros by their master, in name order
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
        lappend banks $inst
    }
}
set banks [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $banks] != 4} {
    error "crossings: expected 4 spectrum macros, found [llength $banks]"
}

# Bound each pair with its channel, and the stack with both pairs
proc bound {insts} {
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
    set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
    set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
    return [list $x0 $y0 $x1 $y1]
}
set south_pair [bound [lrange $banks 0 1]]
set north_pair [bound [lrange $banks 2 3]]
set stack [bound $banks]
set dbu [$block getDbUnitsPerMicron]
foreach name {south_pair north_pair stack} {
    puts [format "crossings: %s %.2f %.2f %.2f %.2f um" $name {*}[lmap v [set $name] {expr {$v / double($dbu)}}]]
}

proc inside {box x y} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# Sort every signal net by where its pins stand, each pin at its own shape,
# or at its cell's center where it has none
set between_pairs 0
set stack_to_region 0
set between_pairs_clock 0
set stack_to_region_clock 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set type [$net getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} continue
    set in_south 0
    set in_north 0
    set in_stack 0
    set outside 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[inside $south_pair $x $y]} {
            set in_south 1
        }
        if {[inside $north_pair $x $y]} {
            set in_north 1
        }
        if {[inside $stack $x $y]} {
            set in_stack 1
        } else {
            set outside 1
        }
    }
    if {[llength [$net getBTerms]] > 0} {
        set outside 1
    }
    set clock [expr {$type eq "CLOCK"}]
    if {$in_south && $in_north} {
        incr between_pairs
        incr between_pairs_clock $clock
    }
    if {$in_stack && $outside} {
        incr stack_to_region
        incr stack_to_region_clock $clock
    }
}

set channel [open $out_file w]
puts $channel "layout $db_file"
puts $channel "between_pairs $between_pairs"
puts $channel "between_pairs_clock $between_pairs_clock"
puts $channel "stack_to_region $stack_to_region"
puts $channel "stack_to_region_clock $stack_to_region_clock"
close $channel
puts "crossings: $between_pairs nets between the pair channels ($between_pairs_clock clock), $stack_to_region between the stack and the top region ($stack_to_region_clock clock)"
