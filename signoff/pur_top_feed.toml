# Supply feed points of pur_top: both ends of every TopMetal2 strap, where
# the chip's supply ring joins the block at its west and east edges.
# Written by scripts/feed_points.py from the routed DEF; make feed-points rewrites it.
[power]
sources.VDD = [
    ["TopMetal2", 2.50, 2059.86],
    ["TopMetal2", 3323.90, 2059.86],
    ["TopMetal2", 2.50, 1999.38],
    ["TopMetal2", 3323.90, 1999.38],
    ["TopMetal2", 2.50, 1938.90],
    ["TopMetal2", 3323.90, 1938.90],
    ["TopMetal2", 2.50, 1878.42],
    ["TopMetal2", 3323.90, 1878.42],
    ["TopMetal2", 2.50, 1817.94],
    ["TopMetal2", 3323.90, 1817.94],
    ["TopMetal2", 2.50, 1757.46],
    ["TopMetal2", 3323.90, 1757.46],
    ["TopMetal2", 2.50, 1696.98],
    ["TopMetal2", 3323.90, 1696.98],
    ["TopMetal2", 2.50, 1636.50],
    ["TopMetal2", 3323.90, 1636.50],
    ["TopMetal2", 2.50, 1576.02],
    ["TopMetal2", 3323.90, 1576.02],
    ["TopMetal2", 2.50, 1515.54],
    ["TopMetal2", 3323.90, 1515.54],
    ["TopMetal2", 2.50, 1455.06],
    ["TopMetal2", 3323.90, 1455.06],
    ["TopMetal2", 2.50, 1394.58],
    ["TopMetal2", 3323.90, 1394.58],
    ["TopMetal2", 2.50, 1334.10],
    ["TopMetal2", 3323.90, 1334.10],
    ["TopMetal2", 2.50, 1273.62],
    ["TopMetal2", 3323.90, 1273.62],
    ["TopMetal2", 2.50, 1213.14],
    ["TopMetal2", 3323.90, 1213.14],
    ["TopMetal2", 2.50, 1152.66],
    ["TopMetal2", 3323.90, 1152.66],
    ["TopMetal2", 2.50, 1092.18],
    ["TopMetal2", 3323.90, 1092.18],
    ["TopMetal2", 2.50, 1031.70],
    ["TopMetal2", 3323.90, 1031.70],
    ["TopMetal2", 2.50, 971.22],
    ["TopMetal2", 3323.90, 971.22],
    ["TopMetal2", 2.50, 910.74],
    ["TopMetal2", 3323.90, 910.74],
    ["TopMetal2", 2.50, 850.26],
    ["TopMetal2", 3323.90, 850.26],
    ["TopMetal2", 2.50, 789.78],
    ["TopMetal2", 3323.90, 789.78],
    ["TopMetal2", 2.50, 729.30],
    ["TopMetal2", 3323.90, 729.30],
    ["TopMetal2", 2.50, 668.82],
    ["TopMetal2", 3323.90, 668.82],
    ["TopMetal2", 2.50, 608.34],
    ["TopMetal2", 3323.90, 608.34],
    ["TopMetal2", 2.50, 547.86],
    ["TopMetal2", 3323.90, 547.86],
    ["TopMetal2", 2.50, 487.38],
    ["TopMetal2", 3323.90, 487.38],
    ["TopMetal2", 2.50, 426.90],
    ["TopMetal2", 3323.90, 426.90],
    ["TopMetal2", 2.50, 366.42],
    ["TopMetal2", 3323.90, 366.42],
    ["TopMetal2", 2.50, 305.94],
    ["TopMetal2", 3323.90, 305.94],
    ["TopMetal2", 2.50, 245.46],
    ["TopMetal2", 3323.90, 245.46],
    ["TopMetal2", 2.50, 184.98],
    ["TopMetal2", 3323.90, 184.98],
    ["TopMetal2", 2.50, 124.50],
    ["TopMetal2", 3323.90, 124.50],
    ["TopMetal2", 2.50, 64.02],
    ["TopMetal2", 3323.90, 64.02],
]
sources.VSS = [
    ["TopMetal2", 2.50, 2029.62],
    ["TopMetal2", 3323.90, 2029.62],
    ["TopMetal2", 2.50, 1969.14],
    ["TopMetal2", 3323.90, 1969.14],
    ["TopMetal2", 2.50, 1908.66],
    ["TopMetal2", 3323.90, 1908.66],
    ["TopMetal2", 2.50, 1848.18],
    ["TopMetal2", 3323.90, 1848.18],
    ["TopMetal2", 2.50, 1787.70],
    ["TopMetal2", 3323.90, 1787.70],
    ["TopMetal2", 2.50, 1727.22],
    ["TopMetal2", 3323.90, 1727.22],
    ["TopMetal2", 2.50, 1666.74],
    ["TopMetal2", 3323.90, 1666.74],
    ["TopMetal2", 2.50, 1606.26],
    ["TopMetal2", 3323.90, 1606.26],
    ["TopMetal2", 2.50, 1545.78],
    ["TopMetal2", 3323.90, 1545.78],
    ["TopMetal2", 2.50, 1485.30],
    ["TopMetal2", 3323.90, 1485.30],
    ["TopMetal2", 2.50, 1424.82],
    ["TopMetal2", 3323.90, 1424.82],
    ["TopMetal2", 2.50, 1364.34],
    ["TopMetal2", 3323.90, 1364.34],
    ["TopMetal2", 2.50, 1303.86],
    ["TopMetal2", 3323.90, 1303.86],
    ["TopMetal2", 2.50, 1243.38],
    ["TopMetal2", 3323.90, 1243.38],
    ["TopMetal2", 2.50, 1182.90],
    ["TopMetal2", 3323.90, 1182.90],
    ["TopMetal2", 2.50, 1122.42],
    ["TopMetal2", 3323.90, 1122.42],
    ["TopMetal2", 2.50, 1061.94],
    ["TopMetal2", 3323.90, 1061.94],
    ["TopMetal2", 2.50, 1001.46],
    ["TopMetal2", 3323.90, 1001.46],
    ["TopMetal2", 2.50, 940.98],
    ["TopMetal2", 3323.90, 940.98],
    ["TopMetal2", 2.50, 880.50],
    ["TopMetal2", 3323.90, 880.50],
    ["TopMetal2", 2.50, 820.02],
    ["TopMetal2", 3323.90, 820.02],
    ["TopMetal2", 2.50, 759.54],
    ["TopMetal2", 3323.90, 759.54],
    ["TopMetal2", 2.50, 699.06],
    ["TopMetal2", 3323.90, 699.06],
    ["TopMetal2", 2.50, 638.58],
    ["TopMetal2", 3323.90, 638.58],
    ["TopMetal2", 2.50, 578.10],
    ["TopMetal2", 3323.90, 578.10],
    ["TopMetal2", 2.50, 517.62],
    ["TopMetal2", 3323.90, 517.62],
    ["TopMetal2", 2.50, 457.14],
    ["TopMetal2", 3323.90, 457.14],
    ["TopMetal2", 2.50, 396.66],
    ["TopMetal2", 3323.90, 396.66],
    ["TopMetal2", 2.50, 336.18],
    ["TopMetal2", 3323.90, 336.18],
    ["TopMetal2", 2.50, 275.70],
    ["TopMetal2", 3323.90, 275.70],
    ["TopMetal2", 2.50, 215.22],
    ["TopMetal2", 3323.90, 215.22],
    ["TopMetal2", 2.50, 154.74],
    ["TopMetal2", 3323.90, 154.74],
    ["TopMetal2", 2.50, 94.26],
    ["TopMetal2", 3323.90, 94.26],
    ["TopMetal2", 2.50, 33.78],
    ["TopMetal2", 3323.90, 33.78],
]
