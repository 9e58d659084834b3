#!/usr/bin/env python3
# Flat timing verdict and summary

import argparse
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", help="folder of the flat timing reports, such as build/flat_timing")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--summary", help="default: REPORTS/summary.txt")
args = parser.parse_args()

folder = pathlib.Path(args.reports)
summary_path = pathlib.Path(args.summary) if args.summary else folder / "summary.txt"


class Unreadable(Exception):
    pass


def value(path, line, word):
    try:
        return float(word)
    except ValueError:
        raise Unreadable(f"{path}: can't read '{line}'")


def count(path, line, word):
    try:
        return int(word)
    except ValueError:
        raise Unreadable(f"{path}: can't read '{line}'")


def read(path):
    """The figures of one session's report, or Unreadable."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{path} does not end with its end line, so it was cut short")
    report = {"spef": {}, "unannotated": {}, "drivers": [], "excused": [], "unconstrained_endpoints": [],
              "region": {}, "crossing": {}, "arrival": {}, "spef_message": []}
    block = None
    for line in lines[:-1]:
        words = line.split()
        if block:
            if line == f"end {block}":
                block = None
            else:
                report.setdefault(block, []).append(line)
            continue
        if not words:
            raise Unreadable(f"{path}: empty line outside a block")
        key = words[0]
        if key == "begin" and len(words) == 2:
            block = words[1]
            report[block] = []
        elif key in ("mode", "corner", "sdc", "paths") and len(words) == 2:
            report[key] = words[1]
        elif key in ("netlist", "spef") and len(words) == 3:
            report.setdefault(key, {})[words[1]] = words[2]
        elif key == "spef_messages" and len(words) == 2:
            report[key] = count(path, line, words[1])
        elif key == "spef_message":
            report[key].append(line)
        elif key == "annotation" and len(words) == 3 and words[1] in ("drivers_without_load", "partial"):
            report[words[1]] = count(path, line, words[2])
        elif key == "unannotated" and len(words) == 3:
            report["unannotated"][words[1]] = count(path, line, words[2])
        elif key == "unannotated_driver" and len(words) == 3:
            report["drivers"].append(words[2])
        elif key == "unconstrained_excused" and len(words) >= 3:
            report["excused"].append(line)
        elif key == "unconstrained" and len(words) == 2:
            report[key] = count(path, line, words[1])
        elif key == "unconstrained_endpoint" and len(words) == 2:
            report["unconstrained_endpoints"].append(words[1])
        elif key in ("setup_slack", "setup_tns", "hold_slack", "hold_tns") and len(words) == 2:
            report[key] = value(path, line, words[1])
        elif key == "region" and len(words) in (4, 6) and words[2] in ("setup", "hold"):
            slack = None if words[3] == "none" else value(path, line, words[3])
            report["region"][(words[1], words[2])] = (slack, words[4:])
        elif key == "crossing" and len(words) in (5, 7) and words[3] in ("setup", "hold"):
            slack = None if words[4] == "none" else value(path, line, words[4])
            report["crossing"][(words[1], words[2], words[3])] = (slack, words[5:])
        elif key == "arrival" and len(words) == 7:
            figures = [value(path, line, word) for word in words[3:]]
            report["arrival"][(words[1], words[2])] = (count(path, line, words[3]), *figures[1:])
        else:
            raise Unreadable(f"{path}: can't read '{line}'")
    if block:
        raise Unreadable(f"{path}: block {block} has no end")
    needed = ["mode", "corner", "sdc", "paths", "spef_messages", "drivers_without_load", "partial", "unconstrained",
              "setup_slack", "setup_tns", "hold_slack", "hold_tns", "sdc_messages", "check_setup"]
    missing = [key for key in needed if key not in report]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)}")
    paths = pathlib.Path(report["paths"])
    if not paths.is_file() or "slack" not in paths.read_text():
        raise Unreadable(f"{path}: its path report {paths} is missing or holds no path")
    return report


def signed(slack):
    return "none" if slack is None else f"{slack:+.3f}"


def judge(mode, corner):
    """Failures and the summary line of one mode and corner."""
    name = f"{mode} {corner}"
    path = folder / f"{mode}_{corner}.rpt"
    try:
        report = read(path)
    except Unreadable as error:
        return [f"unreadable: {error}"], f"{name}: unreadable"
    failures = []
    if (report["mode"], report["corner"]) != (mode, corner):
        failures.append(f"{path} is of {report['mode']} {report['corner']}")

    # Parasitics of every instance
    levels = [region for region in report["spef"]]
    instances = levels[1:]
    if not instances:
        failures.append("no partition SPEF was read")
    if sorted(report["unannotated"]) != sorted(levels):
        failures.append(f"annotation counted for {sorted(report['unannotated'])}, SPEF read for {sorted(levels)}")
    for region, drivers in report["unannotated"].items():
        if drivers:
            failures.append(f"{drivers} drivers in {region} have loads and no parasitics")
    if report["partial"]:
        failures.append(f"{report['partial']} drivers have parasitics in part only")
    if report["spef_messages"]:
        failures.append(f"{report['spef_messages']} warnings while reading SPEF, first: "
                        + (report["spef_message"][0] if report["spef_message"] else "none kept"))

    # Constraints and slack
    if report["unconstrained"]:
        failures.append(f"{report['unconstrained']} unconstrained endpoints: "
                        + " ".join(report["unconstrained_endpoints"][:5]))
    for key in ("setup_slack", "setup_tns", "hold_slack", "hold_tns"):
        if report[key] < 0:
            failures.append(f"{key.replace('_', ' ')} {report[key]:.4f} ns")
    for (crossing, instance, check), (slack, ends) in report["crossing"].items():
        if slack is not None and slack < 0:
            failures.append(f"{check} slack {slack:.4f} ns across {instance} ({crossing}) from {' to '.join(ends)}")
    if not report["crossing"] or not report["region"]:
        failures.append(f"{path} has no crossing or region lines")
    if ("clk", "partitions") not in report["arrival"] or ("clk", levels[0]) not in report["arrival"]:
        failures.append(f"{path} has no clk arrival of both levels")

    worst = {check: min((slack for (_, _, kind), (slack, _) in report["crossing"].items()
                         if kind == check and slack is not None), default=None) for check in ("setup", "hold")}
    arrivals = []
    for region in (levels[0], "partitions"):
        figures = report["arrival"].get(("clk", region))
        if figures:
            arrivals.append(f"{'top' if region == levels[0] else region} {figures[1]:.3f}/{figures[2]:.3f}/{figures[3]:.3f}")
    line = (f"{name}: setup {signed(report['setup_slack'])} ns, TNS {report['setup_tns']:.3f}, "
            f"hold {signed(report['hold_slack'])} ns, unconstrained {report['unconstrained']}, "
            f"crossings setup {signed(worst['setup'])} hold {signed(worst['hold'])}, "
            f"clk arrival min/mean/max {', '.join(arrivals)} ns: {'FAIL' if failures else 'pass'}")
    return failures, line


failed = False
lines = []
for mode in args.modes:
    for corner in args.corners:
        failures, line = judge(mode, corner)
        lines.append(line)
        print(line)
        for failure in failures:
            print(f"FAIL {mode} {corner}: {failure}")
            lines.append(f"FAIL {mode} {corner}: {failure}")
        failed = failed or bool(failures)

verdict = "flat timing: FAIL" if failed else "flat timing: pass"
print(verdict)
summary_path.parent.mkdir(parents=True, exist_ok=True)
summary_path.write_text("\n".join(lines + [verdict]) + "\n")
sys.exit(1 if failed else 0)
