#!/usr/bin/env python3

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:,.;=]")
RANGE = re.compile(r"^\s*(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.aliases = {}
        self.drivers = {}


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def parse_expression(tokens, module):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, depth, item = [], 0, []
        for token in tokens[1:-1]:
            if token in "{(":
                depth += 1
            elif token in "})":
                depth -= 1
            if token == "," and depth == 0:
                bits += parse_expression(item, module)
                item = []
            else:
                item.append(token)
        return bits + parse_expression(item, module)
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
        return ["1'b" + bit for bit in digits.zfill(int(size))[-int(size):]]
    name = net_name(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            high, low = int(tokens[2]), int(tokens[4])
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [f"{name}[{tokens[2]}]"]
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            statements = body.split(";")
            header = TOKEN.findall(statements[0])
            module = Module(net_name(header[0]))
            module.ports = [net_name(t) for t in header[1:] if t not in "(),"]
            for statement in statements[1:]:
                declaration = RANGE.match(statement)
                if declaration:
                    kind, _, high, low, names = declaration.groups()
                    for name in (net_name(n.strip()) for n in names.split(",") if n.strip()):
                        if high is not None:
                            module.width[name] = (int(high), int(low))
                        if kind != "wire":
                            module.direction[name] = kind
                    continue
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                if tokens[0] == "assign":
                    split = tokens.index("=")
                    left = parse_expression(tokens[1:split], module)
                    right = parse_expression(tokens[split + 1:], module)
                    for target, source in zip(left, right):
                        module.aliases[target] = source
                    continue
                cell, instance = net_name(tokens[0]), net_name(tokens[1])
                pins, position = {}, 3
                while position < len(tokens) and tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth, end = 0, position + 2
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = tokens[position + 3:end]
                    position = end + 1
                    if position < len(tokens) and tokens[position] == ",":
                        position += 1
                module.instances.append((cell, instance, pins))
            modules[module.name] = module
    for module in modules.values():
        for cell, instance, pins in module.instances:
            child = modules.get(cell)
            for pin, tokens in pins.items():
                bits = parse_expression(tokens, module)
                pins[pin] = bits
                if child is not None:
                    if child.direction.get(pin) != "output":
                        continue
                    port_bits = parse_expression([pin], child)
                    for bit, port_bit in zip(bits, port_bits):
                        module.drivers[bit] = (cell, instance, port_bit)
                elif pin in OUTPUT_PINS and bits:
                    module.drivers[bits[0]] = (cell, instance, pin)
    return modules


def trace(modules, module, net, flops, inversions):
    """Follow a chain backwards to the input port that feeds it."""
    instances = {name: (cell, pins) for cell, name, pins in module.instances}
    while True:
        if net.startswith("1'b"):
            return ("constant " + net, flops, inversions)
        if net in module.aliases:
            net = module.aliases[net]
            continue
        port = net.split("[")[0]
        if module.direction.get(port) == "input":
            return (net, flops, inversions)
        if net not in module.drivers:
            return ("undriven net " + net, flops, inversions)
        cell, instance, pin = module.drivers[net]
        child = modules.get(cell)
        if child is not None:
            start, flops, inversions = trace(modules, child, pin, flops, inversions)
            port = start.split("[")[0]
            if child.direction.get(port) != "input":
                return (f"{instance}/{start}", flops, inversions)
            index = parse_expression([port], child).index(start)
            net = instances[instance][1][port][index]
        elif cell.startswith("BUF"):
            net = instances[instance][1]["A"][0]
        elif cell.startswith("INV"):
            inversions += 1
            net = instances[instance][1]["A"][0]
        elif cell.startswith("SDF"):
            flops += 1
            inversions += 1
            net = instances[instance][1]["SI"][0]
        else:
            return (f"{cell} {instance}/{pin}", flops, inversions)


def count_flops(modules, name):
    total = 0
    for cell, _, _ in modules[name].instances:
        if cell.startswith("SDF"):
            total += 1
        elif cell in modules:
            total += count_flops(modules, cell)
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--header", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlists)
    if arguments.top not in modules:
        sys.exit(f"scan_chains: no module {arguments.top} in {' '.join(arguments.netlists)}")
    top = modules[arguments.top]
    outputs = parse_expression([arguments.scan_out], top)[::-1]
    if not outputs or arguments.scan_out not in top.direction:
        sys.exit(f"scan_chains: {arguments.top} has no port {arguments.scan_out}")

    # CHAINS
    lengths, polarities, sources = [], [], []
    for chain, output in enumerate(outputs):
        start, flops, inversions = trace(modules, top, output, 0, 0)
        expected = f"{arguments.scan_in}[{chain}]"
        source = int(start.split("[")[1].rstrip("]")) if start.startswith(arguments.scan_in + "[") else -1
        note = "" if start == expected else f"  ends at {start}, not {expected}"
        print(f"chain {chain:2d}: {flops:4d} flops, {inversions:4d} inversions{note}")
        lengths.append(flops)
        polarities.append(inversions % 2)
        sources.append(source)
    flops = count_flops(modules, arguments.top)
    print(f"chains {len(outputs)}, flops on chains {sum(lengths)}, scan flops in the netlist {flops}")

    # HEADER
    with open(arguments.header, "w") as header:
        header.write(f"// Generated by tests/scan_chains.py from {' '.join(arguments.netlists)}\n")
        header.write(f"localparam int CHAIN_COUNT = {len(outputs)};\n")
        header.write(f"localparam int SCAN_FLOPS = {flops};\n")
        header.write(f"localparam int CHAIN_LENGTH [{len(outputs)}] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit CHAIN_INVERTS [{len(outputs)}] = '{{{', '.join(map(str, polarities))}}};\n")
        header.write(f"localparam int CHAIN_SOURCE [{len(outputs)}] = '{{{', '.join(map(str, sources))}}};\n")


if __name__ == "__main__":
    main()
