#!/usr/bin/env python3
# Flow check of a level's build folder

import argparse
import fnmatch
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("build", help="the level's build folder, such as build/pur_group")
parser.add_argument("--level", help="default: the folder's name")
parser.add_argument("--reports", help="default: BUILD/reports/flow")
parser.add_argument("--modes", nargs="+", required=True, help="timing modes whose reports must exist")
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

build = pathlib.Path(args.build)
level = args.level or build.name
reports = pathlib.Path(args.reports) if args.reports else build / "reports" / "flow"
findings = []


class Unreadable(Exception):
    pass


def find(check, item, text):
    findings.append((f"{level}:flow:{check}/{item}", text))


def read(name):
    path = reports / name
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with its end line, so it was cut short")
    return path, lines[:-1]


def block(path, lines, name):
    """Lines between 'begin NAME' and 'end NAME'."""
    try:
        start = lines.index(f"begin {name}")
        stop = lines.index(f"end {name}", start)
    except ValueError:
        raise Unreadable(f"{path} has no block {name}")
    return lines[start + 1:stop]


def number(path, line, kind=float):
    try:
        return kind(line.split()[-1])
    except (ValueError, IndexError):
        raise Unreadable(f"{path}: can't read '{line}'")


def keyed(path, lines, key):
    found = [line for line in lines if line.split()[:1] == [key]]
    if not found:
        raise Unreadable(f"{path} has no line '{key}'")
    return found


def check_layout():
    path, lines = read("layout.rpt")
    print(f"check_flow: reading {path}")
    dbu = number(path, keyed(path, lines, "dbu")[0], int)
    grid = number(path, keyed(path, lines, "manufacturing_grid")[0], int)
    die = keyed(path, lines, "die")[0].split()[1:]
    if len(die) != 4:
        raise Unreadable(f"{path}: can't read the die")
    die = [int(value) for value in die]

    # Macros in the die, on the grid, apart
    macros = []
    for line in [line for line in lines if line.startswith("macro ")]:
        fields = line.split()
        if len(fields) != 11:
            raise Unreadable(f"{path}: can't read '{line}'")
        name, master = fields[1:3]
        box = [int(value) for value in fields[3:7]]
        origin = [int(value) for value in fields[7:9]]
        macros.append((name, box))
        if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
            find("macros", name, f"{name} reaches outside the die")
        if grid and any(value % grid for value in origin + box):
            find("macros", name, f"{name} at ({origin[0] / dbu}, {origin[1] / dbu}) is off the {grid / dbu} um grid")
        if fields[10] not in ("FIRM", "LOCKED", "COVER"):
            find("macros", name, f"{name} is {fields[10]}, not fixed")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                find("macros", name, f"{name} overlaps {other}")
    print(f"check_flow: {len(macros)} macros")

    # Placement
    unplaced = number(path, keyed(path, lines, "unplaced")[0], int)
    if unplaced:
        find("placement", "unplaced", f"{unplaced} instances unplaced")
    placement = keyed(path, lines, "placement")[0]
    if placement != "placement clean":
        find("placement", "legal", f"check_placement: {placement.split(maxsplit=2)[-1]}")

    # Supply pins and grid
    loose = number(path, keyed(path, lines, "supply_loose")[0], int)
    if loose:
        pins = [line.split()[1] for line in lines if line.startswith("supply_pin ")]
        find("supply", "pins", f"{loose} supply pins on no supply net, first: {' '.join(pins[:5])}")
    grids = keyed(path, lines, "power_grid")
    for line in grids:
        fields = line.split(maxsplit=3)
        if len(fields) < 3:
            raise Unreadable(f"{path}: can't read '{line}'")
        if fields[2] != "clean":
            find("supply", fields[1], f"check_power_grid on {fields[1]}: {fields[-1]}")

    # Routing
    unrouted = number(path, keyed(path, lines, "unrouted")[0], int)
    if unrouted:
        nets = [line.split()[1] for line in lines if line.startswith("unrouted_net ")]
        find("routed", "nets", f"{unrouted} signal nets without wires, first: {' '.join(nets[:5])}")
    drc = keyed(path, lines, "drc")[0]
    if drc.split()[-1] == "unknown":
        raise Unreadable(f"{path}: the router's rule check gave no count")
    count = number(path, drc, int)
    if count:
        find("drc", "router", f"{count} router DRC violations, see {reports / 'drc.rpt'}")
    antennas = number(path, keyed(path, lines, "antenna")[0], int)
    if antennas:
        find("antenna", "nets", f"{antennas} antenna violations, see {reports / 'antenna.rpt'}")
    print(f"check_flow: layout read, {unplaced} unplaced, {loose} loose supply pins, {unrouted} unrouted nets, "
          f"{count} DRC violations, {antennas} antenna violations")


def check_mode(mode):
    path, lines = read(f"timing_{mode}.rpt")
    print(f"check_flow: reading {path}")

    # Constraints that match nothing, or any other warning or error of the SDC
    messages = [line.strip() for line in block(path, lines, "sdc_messages") if line.strip()]

    # A hardened block's test controls and reset are held by the mode, and
    # the timer says that its model can't show what switches inside
    held = re.compile(r"\[WARNING STA-3793\] tied pins may make gates within a model switch as one, unseen here: "
                      r"((?:\S+/(?:scan_en|test_mode|rst_n)(?:, | and \d+ more)?)+)\.$")
    messages = [message for message in messages if not held.match(message)]
    if messages:
        find("sdc", mode, f"{mode}: {len(messages)} messages reading the SDC, first: {' | '.join(messages[:3])}")

    # Gaps that check_setup finds, unconstrained endpoints first
    gaps = []
    for line in block(path, lines, "check_setup"):
        if not line.strip():
            continue
        match = re.match(r"Warning: There (?:is|are) (\d+) (.+?)\.?$", line)
        if match:
            gaps.append([int(match[1]), match[2], []])
        elif line.startswith("  ") and gaps:
            gaps[-1][2].append(line.strip())
        else:
            raise Unreadable(f"{path}: can't read check_setup line '{line}'")
    exempt = {line.split()[0] for line in block(path, lines, "exempt") if line.strip()}
    for gap in gaps:
        if gap[2]:
            gap[2] = [pin for pin in gap[2] if pin not in exempt]
            gap[0] = len(gap[2])
    gaps = [gap for gap in gaps if gap[0]]
    for count, kind, pins in gaps:
        check = "unconstrained" if "unconstrained" in kind else "constrained"
        first = f", first: {' '.join(pins[:5])}" if pins else ""
        label = re.sub(r"\W+", "_", kind)
        find(check, f"{mode}/{label}", f"{mode}: {count} {kind}{first}")

    # Worst slack at the end of the flow
    slacks = {}
    for line in keyed(path, lines, "slack"):
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}: can't read '{line}'")
        slacks[(fields[1], fields[2])] = number(path, line)
    for corner in args.corners:
        for side in ("setup", "hold"):
            if (corner, side) not in slacks:
                raise Unreadable(f"{path} has no {side} slack at {corner}")
            slack = slacks[(corner, side)]
            print(f"check_flow: {mode} {corner} {side} slack {slack:.3f} ns")
            if slack < 0:
                find(side, f"{mode}/{corner}", f"{mode}: {side} slack {slack:.3f} ns at {corner}")

    # Slew, load and fanout limits
    broken = [" ".join(line.split()) for line in block(path, lines, "electrical") if "(VIOLATED)" in line]
    if broken:
        find("electrical", mode, f"{mode}: {len(broken)} slew, load or fanout limits broken, first: {broken[0]}")


# Read every report; one that is missing or unreadable fails the check
unreadable = []
for step in [check_layout] + [lambda mode=mode: check_mode(mode) for mode in args.modes]:
    try:
        step()
    except Unreadable as error:
        unreadable.append(str(error))

# Rows of the pending list: NAME:CHECK or NAME:CHECK:ITEM, then the reason. An item
# covers itself and what lies below it (setup covers setup/func/slow).
pending = []
pending_path = pathlib.Path(args.pending)
if pending_path.is_file():
    for line in pending_path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.append(line.split(maxsplit=1)[0])
own_rows = [row for row in pending
            if row.count(":") >= 1 and row.split(":")[1] == "flow" and fnmatch.fnmatchcase(level, row.split(":")[0])]


def listed(key):
    item = key.split(":", 2)[2]
    for row in own_rows:
        parts = row.split(":", 2)
        if len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]) or item.startswith(parts[2] + "/"):
            return row
    return None


failed = 0
used = set()
for key, text in findings:
    row = listed(key)
    if row:
        used.add(row)
        print(f"check_flow: pending {key}  {text}")
    else:
        failed += 1
        print(f"check_flow: FAIL {key}  {text}")
for text in unreadable:
    failed += 1
    print(f"check_flow: FAIL unreadable: {text}")
for row in own_rows:
    if row not in used:
        failed += 1
        print(f"check_flow: FAIL pending row {row} matches no finding, so it must go")

if failed:
    print(f"check_flow: {failed} failed")
    sys.exit(1)
print(f"check_flow: {level} passed ({len(findings)} findings, all pending)" if findings else f"check_flow: {level} passed")
