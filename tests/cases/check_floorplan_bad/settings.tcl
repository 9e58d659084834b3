# Faulty settings for the floorplan check

source flow/pur_group/settings.tcl
set scan_chain_max 1200
set signal_layers Metal1-TopMetal1
