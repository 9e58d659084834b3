# Layout picture from a DEF

source flow/common/init.tcl

read_lefs
read_def $::env(PICTURE_DEF)

save_image -resolution 1.0 $::env(PICTURE)
puts "picture: wrote $::env(PICTURE)"
