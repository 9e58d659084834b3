# pur_top layout constraints

source constraints/pur_top.func.sdc

# Free the test controls, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
