# pur_top layout constraints

source constraints/pur_top.func.sdc

# Free the test controls, so that shift paths get hold repair too. They
# change only between shift and capture under the 25 MHz test clock, so
# here they get the whole core period rather than the scan pins' budget.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay {*}$core_clock -max 0.0 [get_ports {scan_en test_mode}]
