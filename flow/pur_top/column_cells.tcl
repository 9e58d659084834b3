# Cells over the partition column

# Global placement leaves cells over the partitions, where no row is (252
# on release 1.5's top), and legalizing then carries each to the nearest
# free row. West of the
# column's middle that is the ADC strip, up to 1 mm from the cell's logic,
# and every net of the cell then runs round the column's end. Put such a
# cell at the column's east edge, at its own height, before legalizing.
partition_column
set column_west [tcl::mathfunc::min {*}[lmap box $partition_boxes { lindex $box 1 }]]
set column_east [tcl::mathfunc::max {*}[lmap box $partition_boxes { lindex $box 3 }]]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [$inst getLocation] x y
    if {$x + [[$inst getMaster] getWidth] <= $column_west || $x >= $column_east} continue
    $inst setLocation $column_east $y
    incr moved
}
puts "place: $moved cells moved from over the partition column to its east edge"
