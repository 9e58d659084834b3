# Routed layout picture

source flow/common/init.tcl

read_lefs
read_def $::env(PICTURE_DEF)

# Hide the supply grid, the top straps and the fillers, so that the cells show
set options {}
foreach control {Nets/Power Nets/Ground Layers/TopMetal1 Layers/TopMetal2 {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $control false]
}

save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
