# Hold repair options of laypnr: by default it also pads ends that already
# meet the margin, which a level can turn off
set ::hold_repair_options {}
if {!$::hold_pad_met_ends} {
    lappend ::hold_repair_options -hold_missed_only
}
