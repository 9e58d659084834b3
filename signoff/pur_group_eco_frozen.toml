# The late change's comparison with the frozen layout. Its exceptions are the
# 20 gates that the patched netlist no longer uses, which were removed,
# and the 36 cells that the change's repair resized, which were placed again.
# Written by scripts/frozen_except.py from the change's layout; make eco-frozen rewrites it.
[frozen]
start = "build/pur_group/final.def"
keep = ["outline", "ports", "pins", "pin_order", "placement"]
reason = "the change removes the gates that the patched netlist no longer uses and places the cells that its repair resizes again; every other cell, the SRAMs and the pins keep their places"
except = [
    "_08599_",
    "_08608_",
    "_08609_",
    "_08618_",
    "_08621_",
    "_08628_",
    "_08629_",
    "_08652_",
    "_08660_",
    "_08661_",
    "_08670_",
    "_08680_",
    "_16183_",
    "_16194_",
    "_16201_",
    "_16236_",
    "_16238_",
    "_16240_",
    "hold5842",
    "hold5911",
    "_08502_",
    "_08528_",
    "_08557_",
    "_08749_",
    "_08901_",
    "_08932_",
    "_08969_",
    "_09694_",
    "_15494_",
    "rebuffer1411",
    "rebuffer1413",
    "rebuffer1469",
    "rebuffer1477",
    "rebuffer1490",
    "rebuffer1547",
    "rebuffer1702",
    "rebuffer1753",
    "rebuffer1756",
    "rebuffer1772",
    "rebuffer1999",
    "rebuffer2008",
    "rebuffer2162",
    "rebuffer2302",
    "rebuffer2434",
    "rebuffer2435",
    "rebuffer2550",
    "rebuffer2659",
    "rebuffer2757",
    "rebuffer2827",
    "rebuffer2837",
    "rebuffer2841",
    "rebuffer2843",
    "rebuffer4793",
    "rebuffer519",
    "rebuffer733",
    "rebuffer940",
]
