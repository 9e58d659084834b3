# Floorplan

source flow/common/init.tcl

# Read the netlist
read_views
read_lefs
read_verilog $build_dir/1_synth.v
link_design $level
set_wire_values
read_constraints

# Outline, macros and pins of the level
source flow/$level/floorplan.tcl

hook after_floorplan
save_stage 2_floorplan
