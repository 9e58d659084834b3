# gatesyn synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set sdc $::env(SYNTH_SDC)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Cells first, since the first library sets the units, then macros
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

# Keep latches, scan flops and cells the layout adds out of the mapping
set_dont_use {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_dlygate*
}

# Keep every register of the source, storing its own value
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

read_rtl -top $top {*}$::env(SYNTH_FILES)

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc

synthesize -stages $out/stages
report_results
report_design_area > $out/area.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 10 > $out/timing.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
write_register_record -flat $out/registers.txt
