#!/usr/bin/env python3
# Output ports taken off a flat netlist

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--ports", nargs="+", required=True, help="output ports whose nets stay as wires")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
names = [name.strip() for name in header[1].split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    sys.exit(f"drop_ports: {args.top} has no port {' '.join(missing)}")

# Take the ports out of the header
kept = [name for name in names if name not in args.ports]
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# Declare each as a wire
for port in args.ports:
    text, count = re.subn(rf"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?){re.escape(port)};", rf"\1wire\2{port};", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port}")
    print(f"drop_ports: {port} is a wire of {args.top} now")

open(args.out, "w").write(text)
