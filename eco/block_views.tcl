# The patched partition's views at the top

# Take the partition's Liberty and LEF from the late change's build
proc block_lib {name corner} {
    return $::env(ECO_BLOCK_DIR)/${name}_$corner.lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach name $srams { read_lef [sram_lef $name] }
foreach name $blocks { read_lef $::env(ECO_BLOCK_DIR)/$name.lef }
