#!/usr/bin/env python3
"""Verdict of the stricter antenna deck from its report database."""

import argparse
import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--log", help="the deck's log, whose exit line must show 0")
    args = parser.parse_args()

    # Refuse a run that did not end cleanly
    if args.log:
        try:
            text = open(args.log).read()
        except OSError as error:
            print(f"antenna: FAIL, no log: {error}")
            return 1
        match = re.search(r"antenna: deck exit (\d+)", text)
        if not match or match.group(1) != "0":
            print(f"antenna: FAIL, the deck did not end cleanly (see {args.log})")
            return 1

    # Read every category and its markers
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: FAIL, unreadable report: {error}")
        return 1
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        print(f"antenna: FAIL, {args.report} has no categories or items")
        return 1
    names = [category.findtext("name", "") for category in categories.iter("category")]
    counts = collections.Counter()
    for item in items.iter("item"):
        counts[item.findtext("category", "").strip("'")] += 1

    # Print each rule's count, then the verdict
    print(f"antenna: {len(names)} rules, {sum(counts.values())} markers in {args.report}")
    for name in names:
        print(f"antenna: {name}: {counts.get(name, 0)} markers")
    if sum(counts.values()):
        print("antenna: FAIL")
        return 1
    print("antenna: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
