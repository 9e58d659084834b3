# Constraints of one mode with the port budgets resolved

source flow/common/init.tcl

read_lefs
read_views {slow}
read_db $::env(HANDOFF_DB)
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)

# Stop where the written file still leans on the sign-off's helper
set channel [open $::env(HANDOFF_OUT)]
set text [read $channel]
close $channel
if {[regexp {at_mean_arrival|mean_clock_arrival|/opt/signoff} $text]} {
    error "handoff sdc: $::env(HANDOFF_OUT) still names the sign-off's helper"
}
if {![regexp {set_input_delay} $text]} {
    error "handoff sdc: $::env(HANDOFF_OUT) has no input delay"
}
puts "handoff sdc: wrote $::env(HANDOFF_OUT)"
