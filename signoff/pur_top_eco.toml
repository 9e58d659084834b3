# pur_top sign-off configuration of the late change
include = ["signoff/pur_top.limits.toml", "signoff/pur_top_feed.toml"]
design = "designs/pur_top_eco.json"
related_clocks = [["clk", "aclk"]]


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
synth = "build/pur_top/1_synth.v"
def = "build/pur_top_eco/final.def"
gds = "build/pur_top_eco/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "pur_group"
lef = "build/pur_group_eco/pur_group.lef"
gds = "build/pur_group_eco/final.gds"
lib = { slow = "build/pur_group_eco/pur_group_slow.lib", typical = "build/pur_group_eco/pur_group_typ.lib", fast = "build/pur_group_eco/pur_group_fast.lib" }
report = "build/signoff/pur_group_eco/report.json"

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

# Accesses are word aligned, and the specification ignores the two byte-offset bits
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte-offset bits of word-aligned AXI4-Lite addresses, ignored by the specification"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after global placement"


# Scan pins in functional operation, where the SDC gives them half the core
# period so that every path from and to them is timed
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# ADC bank during scan shift, which keeps its functional budget so that these
# paths stay timed at the shift clock
[[timing.port]]
name = "adc_*"
modes = ["shift"]
input_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 10

# Event port during scan shift, with its functional budget as above
[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# AXI4-Lite slave during scan shift, with its functional budget as above
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]
driver = "sg13g2_buf_4"
load_ff = 20

# Core clock, which has no budget but the same driver as every input
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

# AXI clock, driven like clk
[[timing.port]]
name = "aclk"
driver = "sg13g2_buf_4"

# Core reset, bounded by set_max_delay alone, so it names only a driver
[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

# AXI reset, bounded like rst_n
[[timing.port]]
name = "aresetn"
driver = "sg13g2_buf_4"

# Test mode, held by case analysis in both modes, so it names only a driver
[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# The frozen top, against which the change keeps every port, cell and
# connection and the clock tree. The change leaves the top's layout
# unchanged to the byte, and the sign-off refuses a start whose DEF equals
# the final one, so the frozen netlist stands as the start, and
# make eco-top-unchanged compares the two DEFs (pending row top_eco_frozen_layout)
[frozen]
start = "build/pur_top/final.v"
keep = ["ports", "netlist", "clock_tree"]
reason = "outline, pins with their order and macro placement are not compared here: the change's top layout equals the frozen top's DEF to the byte, which the check refuses as a start; make eco-top-unchanged compares the two DEFs instead"
