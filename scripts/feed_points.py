#!/usr/bin/env python3
"""Feed points of the top's supplies for the sign-off's static drop."""

import argparse
import re
import sys


def straps(text, net, layer):
    text = text[text.find("\nSPECIALNETS"):text.find("\nEND SPECIALNETS")]
    start = text.find(f"\n    - {net} ")
    if start < 0:
        sys.exit(f"feed points: no special net {net}")
    end = text.find(" ;\n", start)
    found = []
    pattern = rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
    for width, x1, y1, x2, y2 in re.findall(pattern, text[start:end]):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        found.append((int(x1), int(y1), int(x2), int(y2)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--inset", type=float, default=2.5, help="microns inside the strap's ends")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lines = [
        "# Supply feed points of pur_top: both ends of every TopMetal2 strap, where",
        "# the chip's supply ring joins the block at its west and east edges.",
        f"# Written by scripts/feed_points.py from the routed DEF; make feed-points rewrites it.",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        points = []
        for x1, y1, x2, y2 in straps(text, net, args.layer):
            if y1 != y2:
                sys.exit(f"feed points: {net} strap at x {x1 / units} is not horizontal")
            y = y1 / units
            points.append(f'["{args.layer}", {min(x1, x2) / units + args.inset:.2f}, {y:.2f}]')
            points.append(f'["{args.layer}", {max(x1, x2) / units - args.inset:.2f}, {y:.2f}]')
        if not points:
            sys.exit(f"feed points: no {args.layer} strap of {net}")
        lines.append(f"sources.{net} = [")
        lines.extend(f"    {point}," for point in points)
        lines.append("]")
        print(f"feed points: {net} fed at {len(points)} points on {args.layer}")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
