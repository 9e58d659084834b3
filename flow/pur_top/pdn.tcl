# Top power grid

# Rails, TopMetal1 straps and TopMetal2 straps, which are the top's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $cross_width -pitch $cross_pitch -offset $cross_offset
# Keep each rail's via stack to two cuts across the strap. A stack as wide as
# the strap takes six Metal2 and six Metal4 tracks under it in every row, which
# halved the vertical routing capacity of the strap's column.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 straps from the TopMetal2 straps above them
define_pdn_grid -name partitions -macro -cells $blocks -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
