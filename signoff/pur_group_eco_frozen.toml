# The late change's comparison with the frozen layout. Its exceptions are the
# 20 gates that the patched netlist no longer uses, which were removed,
# and the 141 cells that the change's repair resized, which were placed again.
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
    "_08969_",
    "_11147_",
    "_11152_",
    "_11157_",
    "_11364_",
    "_14509_",
    "fanout4297",
    "fanout4314",
    "fanout5451",
    "g_lane[3].u_lane.u_trap.trapezoid[2]$_DFF_PP0_",
    "g_lane[3].u_lane.u_trap.trapezoid[9]$_DFF_PP0_",
    "rebuffer1010",
    "rebuffer1027",
    "rebuffer1043",
    "rebuffer1067",
    "rebuffer1068",
    "rebuffer1075",
    "rebuffer1084",
    "rebuffer1110",
    "rebuffer1112",
    "rebuffer1151",
    "rebuffer1153",
    "rebuffer1157",
    "rebuffer1158",
    "rebuffer1164",
    "rebuffer1165",
    "rebuffer1174",
    "rebuffer1213",
    "rebuffer1241",
    "rebuffer1253",
    "rebuffer1343",
    "rebuffer1357",
    "rebuffer1371",
    "rebuffer1413",
    "rebuffer1461",
    "rebuffer1473",
    "rebuffer1490",
    "rebuffer1514",
    "rebuffer1515",
    "rebuffer1538",
    "rebuffer1547",
    "rebuffer1553",
    "rebuffer1615",
    "rebuffer1643",
    "rebuffer1667",
    "rebuffer1680",
    "rebuffer1690",
    "rebuffer1721",
    "rebuffer1726",
    "rebuffer1730",
    "rebuffer1761",
    "rebuffer1778",
    "rebuffer1779",
    "rebuffer1782",
    "rebuffer1801",
    "rebuffer1996",
    "rebuffer1997",
    "rebuffer2046",
    "rebuffer2086",
    "rebuffer2090",
    "rebuffer2108",
    "rebuffer2115",
    "rebuffer2159",
    "rebuffer2161",
    "rebuffer2162",
    "rebuffer2165",
    "rebuffer2207",
    "rebuffer2236",
    "rebuffer2264",
    "rebuffer2268",
    "rebuffer2286",
    "rebuffer2317",
    "rebuffer2346",
    "rebuffer2373",
    "rebuffer2435",
    "rebuffer2439",
    "rebuffer2442",
    "rebuffer2443",
    "rebuffer2448",
    "rebuffer2476",
    "rebuffer2494",
    "rebuffer2531",
    "rebuffer2584",
    "rebuffer2659",
    "rebuffer2694",
    "rebuffer2704",
    "rebuffer2719",
    "rebuffer2757",
    "rebuffer2762",
    "rebuffer2837",
    "rebuffer2843",
    "rebuffer2878",
    "rebuffer2887",
    "rebuffer2892",
    "rebuffer2896",
    "rebuffer4417",
    "rebuffer4427",
    "rebuffer4443",
    "rebuffer4451",
    "rebuffer4453",
    "rebuffer4535",
    "rebuffer4541",
    "rebuffer4546",
    "rebuffer4560",
    "rebuffer4569",
    "rebuffer4732",
    "rebuffer4782",
    "rebuffer4785",
    "rebuffer4788",
    "rebuffer4830",
    "rebuffer4851",
    "rebuffer4855",
    "rebuffer4867",
    "rebuffer4881",
    "rebuffer4905",
    "rebuffer5045",
    "rebuffer5096",
    "rebuffer5140",
    "rebuffer5143",
    "rebuffer5144",
    "rebuffer5165",
    "rebuffer519",
    "rebuffer5224",
    "rebuffer5347",
    "rebuffer5349",
    "rebuffer5479",
    "rebuffer5571",
    "rebuffer5575",
    "rebuffer5579",
    "rebuffer719",
    "rebuffer733",
    "rebuffer790",
    "rebuffer881",
    "rebuffer890",
    "rebuffer938",
    "rebuffer940",
    "rebuffer941",
    "rebuffer957",
    "rebuffer977",
    "rebuffer995",
    "remap5386",
]
