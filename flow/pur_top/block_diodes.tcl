# Antenna diodes at the partitions' edge

# The partition's abstract carries no antenna areas, so the router can't see the
# gates behind its inputs or the gates that its outputs drive. Put a diode beside
# each partition input pin and beside each top input that a partition output
# drives, so that every such gate has one whatever the wire above it.
proc place_diode {block master net x y name} {
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}

proc add_block_diodes {cell blocks} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set dbu [$block getDbUnitsPerMicron]
    set count 0

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $blocks} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue

            # Beside the pin, on the top's side of the partition edge
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                place_diode $block $master $net $x $y diode_[incr count]
                continue
            }

            # Beside each top load of an output
            if {![$iterm isOutputSignal]} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] in $blocks} continue
                lassign [[$load getInst] getLocation] x y
                place_diode $block $master $net $x $y diode_[incr count]
            }
        }
    }
    puts "block diodes: $count $cell cells"
}
