# pur_top sign-off configuration
include = "signoff/pur_top.limits.toml"
design = "designs/pur_top.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/pur_top/1_synth.v"
def = "build/pur_top/final.def"
gds = "build/pur_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "pur_group"
lef = "build/pur_group/pur_group.lef"
gds = "build/pur_group/final.gds"
lib = { slow = "build/pur_group/pur_group_slow.lib", typical = "build/pur_group/pur_group_typ.lib", fast = "build/pur_group/pur_group_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pur_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pur_top.shift.sdc"]

# Resets are sampled as data by two-stage synchronizers of their own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "board reset pins, asynchronous to both clocks"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"
