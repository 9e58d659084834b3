# Global placement

source flow/common/init.tcl

read_lefs
open_stage 4_scan_replace
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Run the level's own steps on the global placement
foreach step $place_steps {
    source $step
}

hook after_global_place
report_stage 5_global_place
save_stage 5_global_place
