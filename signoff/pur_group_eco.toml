# pur_group sign-off configuration of the late change
include = ["signoff/pur_group.limits.toml", "signoff/pur_group_eco_frozen.toml"]
design = "designs/pur_group_eco.json"


# Cell Liberty of the kit's current release, which the flow times with too.
# The flow platform's older copy can be named instead with -D cell_lib=...
[vars]
cell_lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$cell_lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$cell_lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$cell_lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[files]
synth = "build/pur_group_eco/1_synth.v"
def = "build/pur_group_eco/final.def"
gds = "build/pur_group_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Partition budgets: the top keeps 0.66 of the period for its wires
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 4.4]
output_ns = [0.0, 4.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 26.4]
output_ns = [0.0, 26.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/pur_group.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pur_group.shift.sdc"]

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"


# The change's own target: the sustained workload on the patched RTL keeps the
# specification's rate of one accepted event per four core cycles, which the
# frozen partition's limits leave to the top
[[goal]]
figure = "bench_events_per_kcycle"
min = 248
