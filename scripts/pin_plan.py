#!/usr/bin/env python3
"""Pin plans of the top and the partition against routed layouts"""

import argparse
import re
import sys

FIELDS = ["pin", "interface", "edge", "layer", "x", "y", "width", "height"]
SAMPLE_BITS = 14
LANES = 4

LEVEL_INTERFACES = {
    "pur_top": [
        ("adc", r"adc_.*"),
        ("event", r"evt_.*"),
        ("axi", r"s_axi_.*"),
        ("clock_reset", r"(clk|aclk|rst_n|aresetn)"),
        ("test", r"(scan_en|test_mode)"),
        ("scan", r"scan_(in|out)\[\d+\]"),
    ],
    "pur_group": [
        ("adc", r"adc_.*"),
        ("lane", r"lane_.*"),
        ("config", r"cfg_.*"),
        ("clock_reset", r"(clk|rst_n)"),
        ("test", r"(scan_en|test_mode)"),
        ("scan", r"scan_(in|out)\[\d+\]"),
    ],
}


class PlanError(Exception):
    pass


def interface_of(name, level):
    for interface, pattern in LEVEL_INTERFACES[level]:
        if re.fullmatch(pattern, name):
            return interface
    raise PlanError(f"pin {name} belongs to no interface")


def read_def_pins(path):
    """Signal pins of a DEF: name -> (edge, layer, x, y, width, height) in microns"""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"can't read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise PlanError(f"{path} has no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]
    entries = re.split(r"\n\s*- ", "\n" + section.group(2))[1:]
    if len(entries) != int(section.group(1)):
        raise PlanError(f"{path}: PINS says {section.group(1)}, found {len(entries)} entries")
    pins = {}
    for entry in entries:
        head = re.match(r"(\S+) \+ NET \S+ .*?\+ USE (\w+)", entry, re.S)
        if not head:
            raise PlanError(f"{path}: can't parse pin entry '{entry.splitlines()[0]}'")
        name, use = head.groups()
        if use in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(shapes) != 1 or len(places) != 1:
            raise PlanError(f"{path}: pin {name} has {len(shapes)} shapes and {len(places)} locations, expected one of each")
        layer, x1, y1, x2, y2 = shapes[0]
        status, x, y, orientation = places[0]
        if orientation != "N":
            raise PlanError(f"{path}: pin {name} has orientation {orientation}, expected N")
        x, y = int(x), int(y)
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        left, right = x + x1, x + x2
        bottom, top = y + y1, y + y2
        edge = {left == die[0]: "west", right == die[2]: "east", bottom == die[1]: "south", top == die[3]: "north"}
        edges = [side for touches, side in edge.items() if touches]
        if len(edges) != 1:
            raise PlanError(f"{path}: pin {name} touches {len(edges)} die edges, expected one")
        pins[name] = (edges[0], layer, x / dbu, y / dbu, (x2 - x1) / dbu, (y2 - y1) / dbu)
    if not pins:
        raise PlanError(f"{path} has no signal pins")
    return pins


def read_plan(path, level):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"can't read {path}: {error}")
    rows = [line for line in lines if line.strip() and not line.startswith("#")]
    if not rows or rows[0].split(",") != FIELDS:
        raise PlanError(f"{path}: the first row must be {','.join(FIELDS)}")
    plan = {}
    for number, line in enumerate(rows[1:], 2):
        values = line.split(",")
        if len(values) != len(FIELDS):
            raise PlanError(f"{path}: row {number} has {len(values)} fields, expected {len(FIELDS)}")
        name, interface, edge, layer = values[:4]
        try:
            x, y, width, height = (float(value) for value in values[4:])
        except ValueError:
            raise PlanError(f"{path}: row {number} has a position that is not a number")
        if name in plan:
            raise PlanError(f"{path}: pin {name} is planned twice")
        if interface != interface_of(name, level):
            raise PlanError(f"{path}: pin {name} is planned under {interface}, it belongs to {interface_of(name, level)}")
        plan[name] = (edge, layer, x, y, width, height)
    return plan


def write(arguments):
    pins = read_def_pins(arguments.def_file)
    level = arguments.level
    order = [interface for interface, _ in LEVEL_INTERFACES[level]]
    edges = ["west", "south", "north", "east"]

    def key(item):
        name, (edge, layer, x, y, width, height) = item
        return (order.index(interface_of(name, level)), edges.index(edge), x, y)

    print(f"# Pin plan of {arguments.level}, written by scripts/pin_plan.py from {arguments.source}.")
    print("# Positions are pin centers in microns, width and height the pin's shape.")
    print(",".join(FIELDS))
    for name, (edge, layer, x, y, width, height) in sorted(pins.items(), key=key):
        print(f"{name},{interface_of(name, level)},{edge},{layer},{x:.3f},{y:.3f},{width:.3f},{height:.3f}")
    return 0


def check(arguments):
    plan = read_plan(arguments.plan, arguments.level)
    print(f"pin plan: {len(plan)} pins in {arguments.plan}")
    failed = 0
    for path in arguments.def_files:
        pins = read_def_pins(path)
        faults = []
        for name in sorted(set(plan) | set(pins)):
            if name not in pins:
                faults.append(f"{name} is planned but not in the layout")
            elif name not in plan:
                faults.append(f"{name} is in the layout but not planned")
            else:
                planned = plan[name]
                placed = pins[name]
                if planned[:2] != placed[:2]:
                    faults.append(f"{name} is on the {placed[0]} edge in {placed[1]}, planned on the {planned[0]} edge in {planned[1]}")
                elif any(abs(a - b) > 0.0005 for a, b in zip(planned[2:], placed[2:])):
                    faults.append("{} is at ({:.3f}, {:.3f}) size {:.3f} x {:.3f}, planned at ({:.3f}, {:.3f}) size {:.3f} x {:.3f}".format(
                        name, *placed[2:], *planned[2:]))
        for fault in faults[:20]:
            print(f"pin plan: fault: {path}: {fault}")
        if faults:
            print(f"pin plan: FAIL, {len(faults)} pins of {path} differ from the plan")
            failed += 1
        else:
            print(f"pin plan: {path}: {len(pins)} pins on their planned edge, layer and position: pass")
    return 1 if failed else 0


def adc_table(arguments):
    """The top's ADC pins along the west edge, lane by lane from the south"""
    plan = read_plan(arguments.plan, arguments.level)
    lanes = {}
    for name, (edge, layer, x, y, width, height) in plan.items():
        match = re.fullmatch(r"adc_data\[(\d+)\]", name)
        if not match:
            continue
        if edge != "west":
            raise PlanError(f"{name} is planned on the {edge} edge, not the west")
        index = int(match.group(1))
        lanes.setdefault(index // SAMPLE_BITS, []).append((y, index % SAMPLE_BITS))
    if not lanes:
        raise PlanError(f"{arguments.plan} has no adc_data pins")
    print(f".. Written by scripts/pin_plan.py adc-table from {arguments.plan}.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("Lane", "Group", "Pins", "From y (um)", "To y (um)", "Bits from south to north"):
        print(f"   {'*' if heading == 'Lane' else ' '} - {heading}")
    for lane in sorted(lanes, key=lambda lane: min(lanes[lane])):
        pins = sorted(lanes[lane])
        low = lane * SAMPLE_BITS
        print(f"   * - {lane}")
        print(f"     - {lane // LANES}")
        print(f"     - ``adc_data[{low + SAMPLE_BITS - 1}:{low}]``")
        print(f"     - {pins[0][0]:,.2f}")
        print(f"     - {pins[-1][0]:,.2f}")
        print(f"     - {', '.join(str(bit) for _, bit in pins)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write a plan from a DEF")
    writer.add_argument("def_file")
    writer.add_argument("--source", required=True, help="what the DEF is, for the plan's header")
    writer.add_argument("--level", choices=sorted(LEVEL_INTERFACES), default="pur_top")
    checker = commands.add_parser("check", help="compare routed layouts with the plan")
    checker.add_argument("--plan", required=True)
    checker.add_argument("--level", choices=sorted(LEVEL_INTERFACES), default="pur_top")
    checker.add_argument("def_files", nargs="+")
    table = commands.add_parser("adc-table", help="tabulate the top's ADC pins for the integration notes")
    table.add_argument("--plan", required=True)
    table.add_argument("--level", choices=["pur_top"], default="pur_top")
    arguments = parser.parse_args()
    actions = {"write": write, "check": check, "adc-table": adc_table}
    try:
        return actions[arguments.command](arguments)
    except PlanError as error:
        print(f"pin plan: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
