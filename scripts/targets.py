#!/usr/bin/env python3
# Floorplan, clock, IR-drop and latency targets

import argparse
import json
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

# Bounds
# Kalemie-PUR implementation plan, Outline: the specification's 62% starting
# utilization of a partition, counted with scan flip-flops and SRAMs
UTILIZATION_PCT = (60.0, 64.0)
# Kalemie-PUR implementation plan, Floorplan: plain channels between the
# partitions, at most the specification's 30 um
CHANNEL_MAX_UM = 30.0
# Kalemie-PUR implementation plan, Floorplan: a die of width 1.6 times its height
ASPECT_RATIO = (1.5, 1.7)
# Kalemie-PUR implementation plan, Power: the specification's 3% static drop
# per rail, shared as 1.5% in a partition and 1.5% in the top
IR_DROP_SUM_PCT = 3.0
# Kalemie-PUR implementation plan, Clocks: the register means of each partition
# in place, of aclk and of the ADC strip stay within 0.2 ns of the top's clk
# register mean at every corner. Skew, insertion delay and the SRAM clock
# advance have no bound and are reported only.
OFFSET_BOUND_NS = 0.2
# Kalemie-PUR implementation plan, The late change: the late change's
# partitions keep their means 0.05 ns inside that bound, since the change
# moves the partition's tree and the frozen top can't follow
ECO_PARTITION_BOUND_NS = 0.15
# Kalemie-PUR interface, Lane processing: the same latency in every lane
LATENCY_LANES = 16

# Pin sides
PARTITION_WEST = ["adc_*"]
PARTITION_END = ["lane_*"]
TOP_WEST = ["adc_*"]
TOP_EAST = ["evt_*", "s_axi_*"]

ITEMS = ["utilization", "channels", "aspect", "clocks", "ir", "pins", "latency"]
TOLERANCE_UM = 0.005


class Unreadable(Exception):
    pass


rows = []


def record(item, figure, measured, bound, verdict, source):
    rows.append((item, figure, measured, bound, verdict, source))
    if verdict == "FAIL":
        print(f"targets: FAIL {item}: {figure}: {measured}")


def within(value, low=None, high=None):
    return (low is None or value >= low - 1e-9) and (high is None or value <= high + 1e-9)


def read_text(path):
    if path is None:
        raise Unreadable("no file given")
    try:
        return Path(path).read_text()
    except OSError:
        raise Unreadable(f"{path} is missing")


# DEF reading, up to the end of the pins
def read_def(path):
    if path is None:
        raise Unreadable("no DEF given")
    try:
        channel = open(path)
    except OSError:
        raise Unreadable(f"{path} is missing")
    lines = []
    with channel:
        for line in channel:
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                break
            lines.append(line)
            if line.startswith("END PINS"):
                break
    text = "".join(lines)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(value) / scale for value in die.groups()], "rows": [], "components": {}, "pins": {}}

    # Rows as boxes
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                               int(step_x) / scale, int(step_y) / scale))

    # Components that are blocks or macros, by name
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                                 section.group(0)):
            name, master, x, y, orient = match.groups()
            layout["components"][name] = (master, int(x) / scale, int(y) / scale, orient)

    # Signal pins with their shapes placed on the die
    section = re.search(r"^PINS.*?^END PINS", text, re.M | re.S)
    if section:
        for statement in section.group(0).split(";"):
            head = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
            if not head:
                continue
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
                continue
            name = head.group(1)
            boxes = []
            port_texts = re.split(r"\+\s+PORT", statement)
            for port in port_texts:
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
                if not place:
                    continue
                origin_x, origin_y = int(place.group(1)), int(place.group(2))
                orient = place.group(3)
                for shape in re.finditer(r"\+\s+LAYER\s+\S+(?:\s+\+\s+\S+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                         r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    x1, y1, x2, y2 = (int(value) for value in shape.groups())
                    corners = [turn(x, y, orient) for x, y in ((x1, y1), (x2, y2))]
                    xs = [origin_x + x for x, _ in corners]
                    ys = [origin_y + y for _, y in corners]
                    boxes.append((min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
            layout["pins"][name] = boxes
    return layout


def turn(x, y, orient):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


# LEF reading of one macro: size and signal pin shapes
def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise Unreadable(f"{path} has no SIZE")
    macro = {"size": (float(size.group(1)), float(size.group(2))), "pins": {}}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        boxes = [tuple(float(value) for value in shape.groups())
                 for shape in re.finditer(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", body)]
        if not boxes:
            raise Unreadable(f"pin {name} in {path} has no shape")
        macro["pins"][name] = boxes
    if not macro["pins"]:
        raise Unreadable(f"{path} has no signal pin")
    return macro


def side(boxes, die):
    if not boxes:
        return "unplaced"
    llx, lly, urx, ury = die
    found = set()
    for x1, y1, x2, y2 in boxes:
        if x1 <= llx + TOLERANCE_UM:
            found.add("west")
        if x2 >= urx - TOLERANCE_UM:
            found.add("east")
        if y1 <= lly + TOLERANCE_UM:
            found.add("south")
        if y2 >= ury - TOLERANCE_UM:
            found.add("north")
    return "+".join(sorted(found)) if found else "inside"


def middle_y(boxes):
    return sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)


def matches(name, patterns):
    return any(fnmatch(name, pattern) for pattern in patterns)


# 1. Starting utilization of the partition
def check_utilization(args):
    source = f"{args.summary}, {args.floorplan_def}"
    try:
        figures = {}
        for line in read_text(args.summary).splitlines():
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
        for key in ("cell_area_scan_um2", "cell_area_um2", "macro_area_um2"):
            if key not in figures:
                raise Unreadable(f"{args.summary} has no {key}")
        layout = read_def(args.floorplan_def)
        if not layout["rows"]:
            raise Unreadable(f"{args.floorplan_def} has no rows")
        # Rows abut, so the pitch of their origins gives the row height
        heights = sorted({row[2] for row in layout["rows"]})
        if len(heights) < 2:
            raise Unreadable(f"{args.floorplan_def} has fewer than two rows")
        pitch = heights[1] - heights[0]
        core = [min(row[1] for row in layout["rows"]), heights[0],
                max(row[1] + row[3] * row[5] for row in layout["rows"]), heights[-1] + pitch]
        core_area = (core[2] - core[0]) * (core[3] - core[1])
    except Unreadable as error:
        record("utilization", "starting utilization", f"unreadable: {error}", "", "FAIL", source)
        return
    die = layout["die"]
    record("utilization", "partition die", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um", "", "info", source)
    record("utilization", "partition core (rows)", f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
           f"{core_area:,.0f} um2", "", "info", source)
    plain = 100 * (figures["cell_area_um2"] + figures["macro_area_um2"]) / core_area
    record("utilization", "cells without scan and SRAMs over core", f"{plain:.2f}%", "", "info", source)
    start = 100 * (figures["cell_area_scan_um2"] + figures["macro_area_um2"]) / core_area
    low, high = UTILIZATION_PCT
    record("utilization", "cells with scan flip-flops and SRAMs over core", f"{start:.2f}%",
           f"{low:g} to {high:g}%", "pass" if within(start, low, high) else "FAIL", source)


# 2. Channels between the partitions and the die margins
def check_channels(args):
    source = f"{args.top_def}, {args.partition_lef}"
    try:
        layout = read_def(args.top_def)
        width, height = read_lef(args.partition_lef)["size"]
    except Unreadable as error:
        record("channels", "channels between partitions", f"unreadable: {error}", "", "FAIL", source)
        return
    blocks = {}
    for name, (master, x, y, orient) in layout["components"].items():
        if master != args.partition:
            continue
        size_x, size_y = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        blocks[name] = (x, y, x + size_x, y + size_y)
    if len(blocks) != args.partitions:
        record("channels", "placed partitions", f"{len(blocks)} of {args.partition}, planned {args.partitions}",
               "", "FAIL", source)
        if not blocks:
            return
    for name in sorted(blocks):
        llx, lly, urx, ury = blocks[name]
        record("channels", f"{name} outline", f"({llx:.2f}, {lly:.2f}) to ({urx:.2f}, {ury:.2f})", "", "info", source)

    # Channel to the nearest partition facing each one to the north and to the east
    for name, box in sorted(blocks.items()):
        for direction in ("north", "east"):
            gaps = []
            for other, facing in blocks.items():
                if other == name:
                    continue
                if direction == "north" and facing[0] < box[2] and facing[2] > box[0] and facing[3] > box[3]:
                    gaps.append((facing[1] - box[3], other))
                if direction == "east" and facing[1] < box[3] and facing[3] > box[1] and facing[2] > box[2]:
                    gaps.append((facing[0] - box[2], other))
            if not gaps:
                continue
            gap, other = min(gaps)
            if gap < -TOLERANCE_UM:
                record("channels", f"{name} to {other}", f"overlap of {-gap:.2f} um", f"at most {CHANNEL_MAX_UM:g} um",
                       "FAIL", source)
            else:
                record("channels", f"channel {name} to {other}", f"{gap:.2f} um", f"at most {CHANNEL_MAX_UM:g} um",
                       "pass" if within(gap, high=CHANNEL_MAX_UM) else "FAIL", source)

    # Die margins around the partitions, which no target bounds
    die = layout["die"]
    margins = {
        "west": min(box[0] for box in blocks.values()) - die[0],
        "south": min(box[1] for box in blocks.values()) - die[1],
        "north": die[3] - max(box[3] for box in blocks.values()),
        "east": die[2] - max(box[2] for box in blocks.values()),
    }
    for edge, margin in margins.items():
        verdict = "info" if margin >= -TOLERANCE_UM else "FAIL"
        record("channels", f"die margin, {edge}", f"{margin:.2f} um", "none given", verdict, source)


# 3. Die aspect ratio
def check_aspect(args):
    source = args.top_def
    try:
        die = read_def(args.top_def)["die"]
    except Unreadable as error:
        record("aspect", "die aspect ratio", f"unreadable: {error}", "", "FAIL", source)
        return
    width = die[2] - die[0]
    height = die[3] - die[1]
    record("aspect", "die", f"{width:.2f} x {height:.2f} um, {width * height / 1e6:.3f} mm2",
           "area judged by sign-off", "info", source)
    low, high = ASPECT_RATIO
    ratio = width / height if height > 0 else 0.0
    record("aspect", "die width over height", f"{ratio:.3f}", f"{low:g} to {high:g}",
           "pass" if within(ratio, low, high) else "FAIL", source)


# 4. Clock arrivals at each level
def read_arrivals(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "end":
        raise Unreadable(f"{path} does not end")
    found = {"groups": {}, "pins": {}}
    for line in lines[:-1]:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] in ("level", "stage", "corner", "spef"):
                found[words[0]] = words[1]
            elif words[0] == "arrival" and len(words) == 7:
                found["groups"][(words[1], words[2])] = (int(words[3]), *(float(value) for value in words[4:7]))
            elif words[0] == "source" and len(words) == 3:
                found.setdefault("sources", {})[words[1]] = float(words[2])
            elif words[0] == "pin" and len(words) == 5:
                found["pins"][words[3]] = (words[1], words[2], float(words[4]))
            elif words[0] in ("earliest", "latest") and len(words) == 5:
                found[(words[0], words[1], words[2])] = (words[3], float(words[4]))
            elif words[0] == "unset":
                raise Unreadable(f"{path}: no arrival at {' '.join(words[2:])}")
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path}: can't read '{line}'")
    for key in ("level", "stage", "corner"):
        if key not in found:
            raise Unreadable(f"{path} has no {key}")
    if ("clk", "registers") not in found["groups"]:
        raise Unreadable(f"{path} has no clk register")
    return found


def check_clocks(args):
    if not args.arrivals:
        record("clocks", "clock arrivals", "unreadable: no arrival file given", "", "FAIL", "")
        return
    measured = {}
    for path in args.arrivals:
        try:
            found = read_arrivals(path)
        except Unreadable as error:
            record("clocks", "clock arrivals", f"unreadable: {error}", "", "FAIL", path)
            continue
        level, corner = found["level"], found["corner"]
        measured[(level, corner)] = found
        for (clock, group), (count, low, mean, high) in sorted(found["groups"].items()):
            record("clocks", f"{level} {found['stage']} {corner}, {clock} at {count} {group}",
                   f"{low:.3f} / {mean:.3f} / {high:.3f} ns, spread {high - low:.3f} ns", "none given", "info", path)
            if group == "registers" and ("earliest", clock, group) in found:
                record("clocks", f"{level} {corner}, {clock} earliest and latest register",
                       f"{found[('earliest', clock, group)][0]}, {found[('latest', clock, group)][0]}", "", "info",
                       path)
        registers = found["groups"][("clk", "registers")]
        if ("clk", "srams") in found["groups"]:
            advance = registers[2] - found["groups"][("clk", "srams")][2]
            record("clocks", f"{level} {corner}, SRAM clock ahead of clk registers (means)", f"{advance:.3f} ns",
                   "none given", "info", path)
        if ("aclk", "registers") in found["groups"]:
            offset = found["groups"][("aclk", "registers")][2] - registers[2]
            record("clocks", f"{level} {corner}, aclk register mean less clk register mean", f"{offset:+.3f} ns",
                   f"within {OFFSET_BOUND_NS} ns", "pass" if abs(offset) <= OFFSET_BOUND_NS else "FAIL", path)
        if ("clk", "adc_strip") in found["groups"]:
            offset = found["groups"][("clk", "adc_strip")][2] - registers[2]
            record("clocks", f"{level} {corner}, ADC strip register mean less clk register mean", f"{offset:+.3f} ns",
                   f"within {OFFSET_BOUND_NS} ns", "pass" if abs(offset) <= OFFSET_BOUND_NS else "FAIL", path)

    # The partitions' registers in place: pin arrival at the top plus the partition's own
    for (level, corner), found in sorted(measured.items()):
        partition = measured.get((args.partition, corner))
        if level == args.partition or partition is None:
            continue
        if "clk" not in partition.get("sources", {}):
            record("clocks", f"{args.partition} {corner}, clk port arrival", "not measured", "", "FAIL", "")
            continue
        inside = partition["groups"][("clk", "registers")][2] - partition["sources"]["clk"]
        top_mean = found["groups"][("clk", "registers")][2]
        for pin, (clock, group, time) in sorted(found["pins"].items()):
            if group != "partitions" or clock != "clk":
                continue
            offset = time + inside - top_mean
            bound = ECO_PARTITION_BOUND_NS if args.late_change else OFFSET_BOUND_NS
            record("clocks", f"{level} {corner}, {pin.split('/')[0]} registers in place less top registers (means)",
                   f"{offset:+.3f} ns", f"within {bound} ns",
                   "pass" if abs(offset) <= bound else "FAIL", "both levels")
    for level in args.levels:
        for corner in args.corners:
            if (level, corner) not in measured:
                record("clocks", f"{level} {corner} clock arrivals", "not measured", "", "FAIL", "")


# 5. IR drop of both levels added per rail
def read_drops(path):
    try:
        report = json.loads(read_text(path))
    except Unreadable:
        raise Unreadable("no report")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Unreadable(f"{path} has no ir check items")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        figure = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if not name.startswith("drop/") or not figure:
            raise Unreadable(f"{path}: can't read ir item '{name}: {item.get('text', '')}'")
        drops[name.split("/", 1)[1]] = float(figure.group(1))
    return drops


def check_ir(args):
    reports = {}
    for entry in args.ir:
        level, _, path = entry.partition("=")
        reports[level] = path
    drops = {}
    for level in args.levels:
        path = reports.get(level)
        try:
            drops[level] = read_drops(path)
        except Unreadable as error:
            record("ir", f"{level} static drop", str(error), "", "FAIL", path or "")
            continue
        for rail, drop in sorted(drops[level].items()):
            record("ir", f"{level} {rail} drop", f"{drop:.3f}%", "judged by sign-off", "info", path)
    if len(drops) != len(args.levels):
        return
    rails = sorted(set().union(*(set(level_drops) for level_drops in drops.values())))
    for rail in rails:
        missing = [level for level in args.levels if rail not in drops[level]]
        if missing:
            record("ir", f"{rail} drop", f"no figure for {', '.join(missing)}", "", "FAIL",
                   ", ".join(reports[level] for level in args.levels))
            continue
        parts = " + ".join(f"{drops[level][rail]:.3f}" for level in args.levels)
        total = sum(drops[level][rail] for level in args.levels)
        record("ir", f"{rail} drop, {' + '.join(args.levels)}", f"{parts} = {total:.3f}%",
               f"at most {IR_DROP_SUM_PCT:g}%", "pass" if within(total, high=IR_DROP_SUM_PCT) else "FAIL",
               ", ".join(reports[level] for level in args.levels))


# 6. Pin sides of the partition abstract and of the top
def check_pins(args):
    source = args.partition_lef
    try:
        macro = read_lef(args.partition_lef)
    except Unreadable as error:
        record("pins", "partition pin sides", f"unreadable: {error}", "", "FAIL", source)
        macro = None
    if macro:
        width, height = macro["size"]
        die = (0.0, 0.0, width, height)
        wrong = []
        east = {}
        for name, boxes in sorted(macro["pins"].items()):
            where = side(boxes, die)
            want = "west" if matches(name, PARTITION_WEST) else "east"
            if where != want:
                wrong.append(f"{name} {where}")
            elif want == "east":
                east[name] = middle_y(boxes)
        record("pins", "partition adc_* west, every other signal pin east",
               f"{len(macro['pins']) - len(wrong)} of {len(macro['pins'])} on their side"
               + (f", wrong: {', '.join(wrong[:5])}" if wrong else ""),
               "all", "FAIL" if wrong else "pass", source)
        lanes = [y for name, y in east.items() if matches(name, PARTITION_END)]
        others = [y for name, y in east.items() if not matches(name, PARTITION_END)]
        if not lanes:
            record("pins", "partition lane_* at one end of the east edge", "no lane pin on the east edge",
                   "", "FAIL", source)
        elif not others or max(others) < min(lanes):
            record("pins", "partition lane_* at one end of the east edge",
                   f"{len(lanes)} pins from {min(lanes):.2f} to {max(lanes):.2f} um, north of the "
                   f"{len(others)} others", "one end", "pass", source)
        elif min(others) > max(lanes):
            record("pins", "partition lane_* at one end of the east edge",
                   f"{len(lanes)} pins from {min(lanes):.2f} to {max(lanes):.2f} um, south of the "
                   f"{len(others)} others", "one end", "pass", source)
        else:
            between = sum(1 for y in others if min(lanes) < y < max(lanes))
            record("pins", "partition lane_* at one end of the east edge",
                   f"{len(lanes)} lane pins from {min(lanes):.2f} to {max(lanes):.2f} um, "
                   f"{between} other pins among them", "one end", "FAIL", source)

    source = args.top_def
    try:
        layout = read_def(args.top_def)
    except Unreadable as error:
        record("pins", "top pin sides", f"unreadable: {error}", "", "FAIL", source)
        return
    for patterns, want in ((TOP_WEST, "west"), (TOP_EAST, "east")):
        names = [name for name in layout["pins"] if matches(name, patterns)]
        wrong = [f"{name} {side(layout['pins'][name], layout['die'])}" for name in sorted(names)
                 if side(layout["pins"][name], layout["die"]) != want]
        label = f"top {' '.join(patterns)} on the {want} edge"
        if not names:
            record("pins", label, "no such pin", "all", "FAIL", source)
            continue
        record("pins", label, f"{len(names) - len(wrong)} of {len(names)}"
               + (f", wrong: {', '.join(wrong[:5])}" if wrong else ""), "all", "FAIL" if wrong else "pass", source)


# 7. Sample-to-trigger latency in the simulation of the RTL
def check_latency(args):
    source = args.latency
    try:
        text = read_text(args.latency)
    except Unreadable as error:
        record("latency", "sample-to-trigger latency", f"unreadable: {error}", "", "FAIL", source or "")
        return
    status = re.search(r"^LATENCY exit (\d+)", text, re.M)
    done = re.search(r"^LATENCY done, (\d+) failures", text, re.M)
    if not status or not done or status.group(1) != "0" or done.group(1) != "0":
        record("latency", "simulation", "did not finish cleanly"
               + (f", exit {status.group(1)}" if status else ", no exit status")
               + (f", {done.group(1)} failures" if done else ", no end line"), "", "FAIL", source)
    runs = {}
    for match in re.finditer(r"^LATENCY (\w+) phase (\d) lane (\d+) trig (-?\d+) trap (-?\d+)", text, re.M):
        name, phase, lane, trig, trap = match.groups()
        runs.setdefault((name, int(phase)), {})[int(lane)] = (int(trig), int(trap))
    if ("all", 0) not in runs and ("all", 1) not in runs:
        record("latency", "step in all lanes", "no figures", "", "FAIL", source)
    every = set()
    for (name, phase), lanes in sorted(runs.items()):
        label = "step in all lanes" if name == "all" else "step in one lane at a time"
        trigs = sorted({figures[0] for figures in lanes.values()})
        traps = sorted({figures[1] for figures in lanes.values()})
        every.update(trigs)
        verdict = "pass" if len(lanes) == LATENCY_LANES and len(trigs) == 1 and len(traps) == 1 else "FAIL"
        spread = ", ".join(f"lane {lane} {lanes[lane][0]}" for lane in sorted(lanes)
                           if lanes[lane][0] != trigs[0]) if len(trigs) > 1 else ""
        record("latency", f"{label}, sample phase {phase}",
               f"{len(lanes)} lanes, trigger {'/'.join(map(str, trigs))} cycles, trapezoid "
               f"{'/'.join(map(str, traps))} cycles" + (f" ({spread})" if spread else ""),
               f"equal in {LATENCY_LANES} lanes", verdict, source)
    if len(every) > 1:
        record("latency", "trigger latency over every run", "/".join(map(str, sorted(every))) + " cycles",
               "equal", "FAIL", source)


def print_table():
    headings = ("Item", "Figure", "Measured", "Bound", "Result")
    widths = [max(len(str(row[index])) for row in rows + [headings]) for index in range(5)]
    widths[2] = min(widths[2], 60)
    line = "  ".join(f"{{:<{width}}}" for width in widths)
    print(line.format(*headings))
    print(line.format(*("-" * width for width in widths)))
    for row in rows:
        print(line.format(*(str(value) for value in row[:5])))
    print()
    print("Sources:")
    for source in sorted({row[5] for row in rows if row[5]}):
        print(f"  {source}")


def main():
    parser = argparse.ArgumentParser(description="Targets that the sign-off does not measure")
    parser.add_argument("--summary", help="netlist summary of the partition's synthesis")
    parser.add_argument("--floorplan-def", help="DEF of the partition's floorplan")
    parser.add_argument("--partition-lef", help="LEF abstract of the partition")
    parser.add_argument("--top-def", help="DEF of the routed top")
    parser.add_argument("--arrivals", nargs="*", default=[], help="clock arrival files, one per level and corner")
    parser.add_argument("--ir", action="append", default=[], help="LEVEL=report.json of a sign-off run")
    parser.add_argument("--latency", help="log of the latency simulation")
    parser.add_argument("--partition", default="pur_group")
    parser.add_argument("--late-change", action="store_true",
                        help=f"hold the partitions' means in place to {ECO_PARTITION_BOUND_NS} ns")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--levels", nargs="*", default=["pur_group", "pur_top"])
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--only", nargs="*", choices=ITEMS, default=ITEMS)
    args = parser.parse_args()

    checks = {
        "utilization": check_utilization, "channels": check_channels, "aspect": check_aspect,
        "clocks": check_clocks, "ir": check_ir, "pins": check_pins, "latency": check_latency,
    }
    for item in ITEMS:
        if item in args.only:
            print(f"targets: measuring {item}")
            checks[item](args)

    print()
    print_table()
    failed = sum(1 for row in rows if row[4] == "FAIL")
    passed = sum(1 for row in rows if row[4] == "pass")
    print()
    print(f"targets: {passed} passed, {failed} failed, {len(rows) - passed - failed} reported without a bound")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
