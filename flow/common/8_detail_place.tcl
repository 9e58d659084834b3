# Detailed placement

source flow/common/init.tcl

read_lefs
open_stage 7_repair
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
hook after_detail_place
report_stage 8_detail_place
save_stage 8_detail_place 1
