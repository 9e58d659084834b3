# The late change's comparison with the frozen layout. Its exceptions are the
# 18 gates that the patched netlist no longer uses, which were removed,
# and the 23 cells that the change's repair resized, which were placed again.
# Written by scripts/frozen_except.py from the change's layout; make eco-frozen rewrites it.
[frozen]
start = "build/pur_group/final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement"]
reason = "the change removes the gates that the patched netlist no longer uses and places the cells that its repair resizes again; every other cell, the SRAMs and the pins keep their places"
except = [
    "_08650_",
    "_08727_",
    "_08728_",
    "_08781_",
    "_08795_",
    "_08804_",
    "_08805_",
    "_16235_",
    "_16240_",
    "_16246_",
    "_16252_",
    "_16288_",
    "_16290_",
    "_16292_",
    "_16477_",
    "_16538_",
    "_16539_",
    "rebuffer2567",
    "_11094_",
    "_15604_",
    "_15639_",
    "_16161_",
    "clkbuf_leaf_38__00337_",
    "g_lane[1].u_lane.u_fast.history[10][1]$_DFF_PP0_",
    "g_lane[1].u_lane.u_fast.history[13][1]$_DFF_PP0_",
    "rebuffer1567",
    "rebuffer2069",
    "rebuffer2174",
    "rebuffer2177",
    "rebuffer2228",
    "rebuffer2328",
    "rebuffer2361",
    "rebuffer2965",
    "rebuffer2981",
    "rebuffer3054",
    "rebuffer3104",
    "rebuffer5022",
    "rebuffer5693",
    "rebuffer581",
    "remap5335",
    "remap6166",
]
