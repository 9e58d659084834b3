#!/usr/bin/env python3
"""[frozen] table of a late change's sign-off, from the cells that the change moved or removed."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes", help="eco_placement_changes.txt of the change's layout")
    parser.add_argument("--start", required=True, help="the frozen layout's DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    moved, removed, unexplained = [], [], []
    for line in open(args.changes):
        words = line.split()
        if not words:
            continue
        name = words[1].strip("{}")
        if words[0] == "removed":
            removed.append(name)
        elif words[0] == "moved" and len(words) == 4:
            moved.append(name)
        else:
            unexplained.append(line.strip())
    if unexplained:
        for line in unexplained:
            print(f"frozen except: can't read '{line}'")
        sys.exit(1)

    names = sorted(removed) + sorted(moved)
    lines = [
        "# The late change's comparison with the frozen layout. Its exceptions are the",
        f"# {len(removed)} gates that the patched netlist no longer uses, which were removed,",
        f"# and the {len(moved)} cells that the change's repair resized, which were placed again.",
        "# Written by scripts/frozen_except.py from the change's layout; make eco-frozen rewrites it.",
        "[frozen]",
        f'start = "{args.start}"',
        'keep = ["outline", "ports", "pins", "pin_order", "placement"]',
        'reason = "the change removes the gates that the patched netlist no longer uses and places the cells that its repair resizes again; every other cell, the SRAMs and the pins keep their places"',
        "except = [",
    ]
    # Write names as the failure prints them, without the DEF's escapes
    lines += ['    "{}",'.format(name.replace("\\", "")) for name in names]
    lines.append("]")
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"frozen except: {len(removed)} removed, {len(moved)} resized and placed again, in {args.out}")


if __name__ == "__main__":
    main()
