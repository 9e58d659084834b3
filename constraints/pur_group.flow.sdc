# pur_group layout constraints

source constraints/pur_group.func.sdc

# Free the test controls, so that shift paths get hold repair too
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
