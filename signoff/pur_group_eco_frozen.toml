# The late change's comparison with the frozen layout. Its exceptions are the
# 18 gates that the patched netlist no longer uses, which were removed,
# and the 31 cells that the change's repair resized, which were placed again.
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
    "_08887_",
    "_11087_",
    "_11094_",
    "_11720_",
    "_15274_",
    "_15639_",
    "_15770_",
    "_16144_",
    "_16161_",
    "fanout4968",
    "g_lane[0].u_lane.u_fast.fast[17]$_DFF_PP0_",
    "rebuffer1953",
    "rebuffer2069",
    "rebuffer2147",
    "rebuffer2174",
    "rebuffer2504",
    "rebuffer2592",
    "rebuffer2965",
    "rebuffer2981",
    "rebuffer3104",
    "rebuffer3458",
    "rebuffer5022",
    "rebuffer5184",
    "rebuffer5207",
    "rebuffer5693",
    "rebuffer581",
    "rebuffer6016",
    "remap5337",
    "remap5835",
    "remap6166",
    "u_regs.address_q[1]$_DFF_PP0_",
]
