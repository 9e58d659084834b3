#!/usr/bin/env python3
# Scan chain tracer

import argparse
import os
import re
import sys

LIMIT = 1000
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv)")
INVERTERS = re.compile(r"^sg13g2_inv")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.sinks = {}
        self.output_bits = set()
        self.assigns = []


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in split_top(text[1:-1])]
    return [net_name(text)]


def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    if text[start:].strip():
        parts.append(text[start:])
    return parts


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Split at semicolons outside escaped names
    tokens = re.finditer(r"\\\S+\s|;|[^;\\]+", text)
    current = []
    for token in tokens:
        if token.group(0) == ";":
            yield "".join(current).strip()
            current = []
        else:
            current.append(token.group(0))
    if "".join(current).strip():
        yield "".join(current).strip()


def parse_netlist(paths):
    modules = {}
    module = None
    for path in paths:
        for statement in statements(path):
            statement = " ".join(statement.split())
            if statement.startswith("endmodule"):
                module = None
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            match = re.match(r"module\s+(\S+)\s*\(", statement)
            if match:
                module = Module(match.group(1))
                modules[module.name] = module
                continue
            if module is None:
                continue
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement)
            if match:
                direction = match.group(1)
                for name in match.group(5).split(","):
                    name = net_name(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        step = 1 if high >= low else -1
                        bits = [f"{name}[{bit}]" for bit in range(high, low - step, -step)]
                    else:
                        bits = [name]
                    module.ports[name] = (direction, bits)
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            match = re.match(r"assign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^=\s]+)$", statement)
            if match:
                module.assigns.append((net_name(match.group(1)), net_name(match.group(2))))
                continue
            if statement.startswith("assign"):
                raise ValueError(f"{path}: can't read '{statement[:80]}'")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not match:
                raise ValueError(f"{path}: can't read '{statement[:80]}'")
            cell = match.group(1)
            name = net_name(match.group(2))
            pins = {}
            for connection in split_top(match.group(3)):
                pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
                if not pin:
                    raise ValueError(f"{path}: can't read pin '{connection[:80]}' of {name}")
                if pin.group(2).strip():
                    pins[pin.group(1)] = split_bits(pin.group(2))
            module.instances[name] = (cell, pins)
    return modules


def cell_directions(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\b(reg|wire|logic)\b", "", declaration.group(1))
                body = re.sub(r"\[[^\]]*\]", "", body)
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


class Tracer:
    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = dict(outputs)
        for module in modules.values():
            self.outputs[module.name] = {name for name, (direction, _) in module.ports.items() if direction == "output"}
        self.memo = {}
        for module in modules.values():
            self.index(module)

    def index(self, module):
        for name, (cell, pins) in module.instances.items():
            outputs = self.outputs.get(cell)
            if outputs is None:
                raise ValueError(f"{module.name}: no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                width = len(bits)
                for position, net in enumerate(bits):
                    bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    module.sinks.setdefault(net, []).append((name, bit))
        for target, source in module.assigns:
            module.sinks.setdefault(source, []).append(("=", target))
        for direction, bits in module.ports.values():
            if direction == "output":
                module.output_bits.update(bits)

    def pin_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        bits = pins.get(pin)
        return bits[0] if bits else None

    # Next scan stage that a net reaches through buffers and inverters
    def next_stage(self, module, net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in module.output_bits and re.match(r"scan_out\[\d+\]$", current):
                found.append(("out", current, inversions))
            for instance, pin in module.sinks.get(current, []):
                if instance == "=":
                    frontier.append((pin, inversions))
                    continue
                cell = module.instances[instance][0]
                if pin == "SCD":
                    found.append(("flop", instance, inversions))
                elif cell in self.modules and re.match(r"scan_in\[\d+\]$", pin):
                    found.append(("block", (instance, pin), inversions))
                elif PASS_CELLS.match(cell) and pin == "A":
                    output = self.pin_net(module, instance, "Y" if INVERTERS.match(cell) else "X")
                    if output:
                        frontier.append((output, inversions + (1 if INVERTERS.match(cell) else 0)))
        return found

    # Trace one chain of a module from its scan input port bit
    def trace(self, module_name, port):
        key = (module_name, port)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        flops = []
        inversions = 0
        net = port
        while True:
            found = self.next_stage(module, net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else "at its input"
                if not found:
                    raise ValueError(f"{module_name} {port}: chain stops {where} (net {net} reaches no scan pin)")
                names = ", ".join(str(item[1]) for item in found[:4])
                raise ValueError(f"{module_name} {port}: chain forks {where} to {names}")
            kind, target, extra = found[0]
            inversions += extra
            if kind == "out":
                break
            if kind == "flop":
                if target in flops:
                    raise ValueError(f"{module_name} {port}: chain loops at {target}")
                flops.append(target)
                net = self.pin_net(module, target, "Q")
                if net is None:
                    raise ValueError(f"{module_name} {port}: {target} has no Q net")
            else:
                instance, pin = target
                cell = module.instances[instance][0]
                inner = self.trace(cell, pin)
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                inversions += inner["inversions"]
                net = self.pin_net(module, instance, inner["end"])
                if net is None:
                    raise ValueError(f"{module_name} {port}: {instance}.{inner['end']} is not connected")
            if len(flops) > 100000:
                raise ValueError(f"{module_name} {port}: chain does not end")
        result = {"flops": flops, "inversions": inversions % 2, "end": target}
        self.memo[key] = result
        return result


def package_value(path, name):
    values = {}
    with open(path) as handle:
        for match in re.finditer(r"localparam\s+(?:int\s+)?(\w+)\s*=\s*([^;]+);", handle.read()):
            expression = match.group(2)
            if re.fullmatch(r"[\w\s*+\-()/]+", expression):
                try:
                    values[match.group(1)] = eval(expression, {"__builtins__": {}}, dict(values))
                except NameError:
                    pass
    if name not in values:
        raise ValueError(f"{path}: no integer localparam {name}")
    return values[name]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate netlist")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of the leaf cells")
    parser.add_argument("--package", required=True)
    parser.add_argument("--count", required=True, help="package constant with the number of chains")
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--svh", help="include file with the chain lengths for the testbench")
    parser.add_argument("--list", help="file with every chain's flops in shift order")
    args = parser.parse_args()

    try:
        count = package_value(args.package, args.count)
        modules = parse_netlist(args.netlists)
        tracer = Tracer(modules, cell_directions(args.cells))
    except (OSError, ValueError) as error:
        print(f"scan chains: FAIL {error}")
        return 1
    if args.top not in modules:
        print(f"scan chains: FAIL no module {args.top}")
        return 1

    top = modules[args.top]
    failures = []
    for port in ("scan_in", "scan_out"):
        width = len(top.ports.get(port, (None, []))[1])
        if width != count:
            failures.append(f"{port} has {width} bits, {args.count} is {count}")
    print(f"scan chains: {args.top}, {count} chains ({args.count}), limit {args.limit} flops")

    chains = []
    for chain in range(count):
        try:
            result = tracer.trace(args.top, f"scan_in[{chain}]")
        except ValueError as error:
            failures.append(str(error))
            chains.append(None)
            print(f"  chain {chain}: FAIL")
            continue
        length = len(result["flops"])
        note = ", inverted" if result["inversions"] else ""
        print(f"  chain {chain}: {length} flops, scan_in[{chain}] to {result['end']}{note}")
        if result["end"] != f"scan_out[{chain}]":
            failures.append(f"chain {chain} ends at {result['end']}, not scan_out[{chain}]")
            chains.append(None)
            continue
        if length > args.limit or length == 0:
            failures.append(f"chain {chain} has {length} flops, over {args.limit}" if length else f"chain {chain} has no flop")
            chains.append(None)
            continue
        chains.append(result)

    # Count the flops that no chain reaches
    flops = 0
    for cell, _ in top.instances.values():
        if SCAN_FLOPS.match(cell):
            flops += 1
        elif cell in modules:
            flops += sum(1 for other, _ in modules[cell].instances.values() if SCAN_FLOPS.match(other))
    traced = sum(len(result["flops"]) for result in chains if result)
    print(f"scan chains: {traced} flops on chains, {flops} scan flops in the netlist")
    if traced != flops and all(chains) and len(chains) == count:
        failures.append(f"{flops - traced} scan flops are on no chain")

    # Write the lengths for the testbench, traced chains only
    if args.svh:
        os.makedirs(os.path.dirname(os.path.abspath(args.svh)), exist_ok=True)
        with open(args.svh, "w") as handle:
            handle.write(f"localparam int CHAINS = {count};\n\n")
            handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
            for chain, result in enumerate(chains):
                if result:
                    handle.write(f"    {chain}: return {len(result['flops'])};\n")
            handle.write("    default: return 0;\n  endcase\nendfunction\n\n")
            handle.write("function automatic bit chain_inverted(input int chain);\n  case (chain)\n")
            for chain, result in enumerate(chains):
                if result and result["inversions"]:
                    handle.write(f"    {chain}: return 1'b1;\n")
            handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")
    if args.list:
        with open(args.list, "w") as handle:
            for chain, result in enumerate(chains):
                if result:
                    for position, flop in enumerate(result["flops"]):
                        handle.write(f"{chain} {position} {flop}\n")

    for failure in failures:
        print(f"scan chains: FAIL {failure}")
    print(f"scan chains: {args.top} {'fail' if failures else 'pass'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
