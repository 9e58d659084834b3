# Partition outline for the top

source flow/common/init.tcl

read_lefs
open_stage 3_pdn
set out $::env(OUTLINE_DIR)

# Write the outline, pins and supply straps, and a timing view without wires
write_abstract_lef $out/pur_group_outline.lef
write_timing_model -library_name pur_group_outline $out/pur_group_outline_slow.lib
puts "outline: wrote $out/pur_group_outline.lef and $out/pur_group_outline_slow.lib"
