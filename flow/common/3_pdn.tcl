# Power grid

source flow/common/init.tcl

read_lefs
read_db $build_dir/2_floorplan.odb

source flow/$level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

hook after_pdn
save_stage 3_pdn
