#!/usr/bin/env python3
# Netlist cell summary

import argparse
import collections
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
LATCH = re.compile(r"^sg13g2_dl[lh]")
CLOCK_GATE = "sg13g2_slgcp_1"
SCAN_TWIN = {"sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
             "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    counts = collections.Counter()
    with open(args.netlist) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", line)
            if match and match.group(1) in sizes:
                counts[match.group(1)] += 1

    macros = {name: n for name, n in counts.items() if not name.startswith("sg13g2_")}
    cells = {name: n for name, n in counts.items() if name.startswith("sg13g2_")}
    flops = sum(n for name, n in cells.items() if FLOP.match(name))
    latches = {name: n for name, n in cells.items() if LATCH.match(name)}
    cell_area = sum(sizes[name] * n for name, n in cells.items())
    scan_area = sum(sizes[SCAN_TWIN.get(name, name)] * n for name, n in cells.items())
    macro_area = sum(sizes[name] * n for name, n in macros.items())

    lines = [
        f"cells {sum(cells.values())}",
        f"flops {flops}",
        f"clock_gates {cells.get(CLOCK_GATE, 0)}",
        f"latches {sum(latches.values())}",
        f"macros {sum(macros.values())}",
        f"cell_area_um2 {cell_area:.1f}",
        f"cell_area_scan_um2 {scan_area:.1f}",
        f"macro_area_um2 {macro_area:.1f}",
    ]
    for name in sorted(cells, key=lambda cell: -cells[cell]):
        lines.append(f"cell {name} {cells[name]} {sizes[name] * cells[name]:.1f}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
    print("\n".join(lines[:8]))

    if not counts:
        print("netlist summary: no cells found", file=sys.stderr)
        return 1
    if latches:
        print(f"netlist summary: latches other than the clock gate: {latches}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
