#!/usr/bin/env python3
# Faulty netlist copies for the checks' tests

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def instance_span(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.index(";", match.end())
    return match.end(), end


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(").search(text, start, end)
    if not match:
        raise ValueError(f"instance {name} has no pin {pin}")
    depth = 1
    index = match.end()
    while depth:
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
        index += 1
    return match.end(), index - 1


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with the edits of a case file")
    parser.add_argument("netlist")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    chains = None

    # Name an instance directly or as CHAIN:POSITION on a traced chain
    def resolve(name):
        nonlocal chains
        match = re.fullmatch(r"@(\d+):(\d+)", name)
        if not match:
            return name
        if chains is None:
            modules = scan_chains.parse_netlist([args.netlist])
            chains = scan_chains.Tracer(modules, scan_chains.cell_directions(args.cells))
        flops = chains.trace(args.top, f"scan_in[{match.group(1)}]")["flops"]
        return flops[int(match.group(2))]

    try:
        with open(args.edits) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        for words in lines:
            if not words or words[0] == "expect":
                continue
            if words[0] == "tie" and len(words) == 4:
                name = resolve(words[1])
                start, end = pin_span(text, name, words[2])
                print(f"edit: {name} pin {words[2]} from {text[start:end].strip()} to {words[3]}")
                text = text[:start] + words[3] + text[end:]
            elif words[0] == "swap" and len(words) == 5:
                first = resolve(words[1])
                second = resolve(words[3])
                first_start, first_end = pin_span(text, first, words[2])
                second_start, second_end = pin_span(text, second, words[4])
                first_net = text[first_start:first_end]
                second_net = text[second_start:second_end]
                print(f"edit: swap {first} {words[2]} ({first_net.strip()}) and {second} {words[4]} ({second_net.strip()})")
                if first_start < second_start:
                    text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
                else:
                    text = text[:second_start] + first_net + text[second_end:first_start] + second_net + text[first_end:]
            else:
                raise ValueError(f"can't read edit '{' '.join(words)}'")
    except (OSError, ValueError, IndexError) as error:
        print(f"edit: FAIL {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"edit: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
