#!/usr/bin/env python3
"""Write the spare groups of a routed DEF as a reStructuredText table."""

import argparse
import re
import sys

GROUP = re.compile(r"^(spare_(\d+))_(\S+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
# Output pins of the kit's cells. Every other pin of a net is a load.
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L"}
DOMAINS = ["u_divider.u_gate_leaf.u_icg=ck_adc", "u_divider.u_gate_div2.u_icg=ck_div2",
           "u_divider.u_gate_div4.u_icg=ck_div4"]

# What the spares used by the release 2.1 ECO now do, by the net that each drives,
# or for a flop by the net at its D input
FUNCTIONS = {
    "eco21_status_read": "clear term: an executed top read of STATUS",
    "eco21_flag_hold": "CFG_ERR kept while no STATUS read clears it",
    "eco21_flag_set": "CFG_ERR set by a refused request, or kept",
    "eco21_flag_next": "next state of CFG_ERR, 0 while the decoder is in reset",
    "eco21_flag": "CFG_ERR, from the register's inverted output",
    "eco21_flag_read": "CFG_ERR in the read data of STATUS",
    "eco21_id_bit0": "read data bit 0, also set in a read of ID (0xAC03)",
    "eco21_bit2_data": "read data bit 2: REF_LATENCY bit 2 or CFG_ERR",
    "eco21_bit2_select": "selects read data bit 2 in a read of REF_LATENCY or STATUS",
}
FLOP_FUNCTIONS = {
    "eco21_flag_next": "CFG_ERR register (STATUS bit 2)",
}


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"spare_table: no {name} section")
    return match.group(1)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        location = (int(place.group(1)), int(place.group(2))) if place else None
        components[match.group(1)] = (match.group(2), location)

    inputs = set()
    for entry in section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match and re.search(r"\+ DIRECTION INPUT", entry):
            inputs.add(match.group(1))

    # Connections of a net stand ahead of its first option.
    nets, pin_nets = {}, {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        head = entry[match.end():].split("+")[0]
        nets[name] = CONNECTION.findall(head)
        for instance, pin in nets[name]:
            pin_nets[(instance, pin)] = name
    return design, units, components, inputs, nets, pin_nets


class Layout:
    def __init__(self, path):
        self.design, self.units, self.components, self.inputs, self.nets, self.pin_nets = read_def(path)

    def master(self, instance):
        return self.components[instance][0]

    def driver(self, net):
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if pin in self.inputs:
                    return instance, pin
            elif pin in OUTPUT_PINS:
                return instance, pin
        return None

    def clock_root(self, flop):
        """Clock gate or input port above the flop, through buffers and inverters."""
        net = self.pin_nets.get((flop, "CLK"))
        for _ in range(50):
            driver = net and self.driver(net)
            if not driver:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin
            master = self.master(instance)
            if master.startswith("ICG"):
                return instance
            if not re.match(r"(BUF|INV)", master):
                return None
            net = self.pin_nets.get((instance, "A"))
        return None

    def chain(self, flop):
        """Scan input port of the flop's chain and the flop's place in it, from 1."""
        place = 1
        net = self.pin_nets.get((flop, "SI"))
        for _ in range(100000):
            driver = net and self.driver(net)
            if not driver:
                return None
            instance, pin = driver
            if instance == "PIN":
                return pin, place
            master = self.master(instance)
            if pin == "QN" and master.startswith("SDF"):
                place += 1
                net = self.pin_nets.get((instance, "SI"))
            elif re.match(r"(BUF|INV)", master):
                net = self.pin_nets.get((instance, "A"))
            else:
                return None
        return None


def short(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def function_type(master):
    return re.sub(r"x\d.*$", "", short(master))


def read_used(layout, used_file, connections_file):
    """Spares named in the list, each checked against the layout and the connection list."""
    used = [line.strip() for line in open(used_file) if line.strip() and not line.startswith("#")]
    for name in used:
        if not GROUP.match(name) or name not in layout.components:
            sys.exit(f"spare_table: {name} in {used_file} is no spare cell of {layout.design}")
        if layout.master(name).startswith("TIELO"):
            sys.exit(f"spare_table: {name} in {used_file} is a tie cell")
    if len(set(used)) != len(used):
        sys.exit(f"spare_table: {used_file} names a spare more than once")

    # Every changed pin holds its new net in the layout, and every used spare was changed.
    changed = set()
    for line in open(connections_file):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            continue
        instance, pin, _, new_net = fields
        if layout.pin_nets.get((instance, pin)) != new_net:
            sys.exit(f"spare_table: {instance}/{pin} is not on {new_net} in the layout, "
                     f"as {connections_file} has it")
        changed.add(instance)
    for name in used:
        if name not in changed:
            sys.exit(f"spare_table: {name} is marked used but no pin of it is in {connections_file}")
    for name in changed:
        if GROUP.match(name) and name not in used:
            sys.exit(f"spare_table: {name} is rewired in {connections_file} but not marked used")
    return used


def used_rows(layout, used):
    """Instance, cell, inputs, output and function of each used spare."""
    rows = []
    for name in sorted(used, key=lambda n: (int(GROUP.match(n).group(2)), n)):
        pins = sorted((pin, net) for (instance, pin), net in layout.pin_nets.items() if instance == name)
        inputs = [f"{pin} {net}" for pin, net in pins if pin not in OUTPUT_PINS and pin not in ("CLK", "SE", "SI")]
        outputs = [f"{pin} {net}" for pin, net in pins if pin in OUTPUT_PINS]
        if layout.master(name).startswith("SDF"):
            key = layout.pin_nets.get((name, "D"))
            function = FLOP_FUNCTIONS.get(key)
        else:
            key = next((net for pin, net in pins if pin in OUTPUT_PINS), None)
            function = FUNCTIONS.get(key)
        if not function:
            sys.exit(f"spare_table: no function is known for {name}, on {key}")
        rows.append((name, short(layout.master(name)), ", ".join(inputs), ", ".join(outputs), function))
    return rows


def table(header, rows, indent=""):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = indent + " ".join("=" * width for width in widths)

    def line(row):
        return indent + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="how the DEF is named in the text")
    parser.add_argument("--domains", nargs="*", default=DOMAINS,
                        help="clock gate=clock name, for the clock column")
    parser.add_argument("--used", help="spares that a metal-only change uses, one instance a line")
    parser.add_argument("--connections", help="the change's pins with their old and new nets")
    parser.add_argument("--release", help="the change's release, for the headings")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.used and not (args.connections and args.release):
        sys.exit("spare_table: --used needs --connections and --release")

    layout = Layout(args.def_file)
    domains = dict(entry.split("=", 1) for entry in args.domains)
    used = read_used(layout, args.used, args.connections) if args.used else []

    groups = {}
    for instance in layout.components:
        match = GROUP.match(instance)
        if match:
            groups.setdefault((int(match.group(2)), match.group(1)), []).append(instance)
    if not groups:
        sys.exit(f"spare_table: no spare groups in {args.def_file}")

    rows = []
    for (_, group), members in sorted(groups.items()):
        flops = sorted(m for m in members if layout.master(m).startswith("SDF"))
        logic = [layout.master(m) for m in members if m not in flops]
        counts = {}
        for master in logic:
            counts[short(master)] = counts.get(short(master), 0) + 1
        cells = ", ".join(f"{count} {name}" if count > 1 else name for name, count in sorted(counts.items()))
        places = [layout.components[m][1] for m in members if layout.components[m][1]]
        if len(places) != len(members):
            sys.exit(f"spare_table: {group} has cells that are not placed")
        x = sum(place[0] for place in places) / len(places) / layout.units
        y = sum(place[1] for place in places) / len(places) / layout.units
        # The change's column names the used logic cells on the group's first row,
        # and each used flop on its own row.
        used_logic = ", ".join(sorted(function_type(layout.master(m)) for m in members
                                      if m in used and m not in flops))
        if not flops:
            rows.append((group, cells, f"{x:.1f}", f"{y:.1f}", "", "", "", "", used_logic))
        for index, flop in enumerate(flops):
            root = layout.clock_root(flop)
            clock = domains.get(root, root or "none")
            net = layout.pin_nets.get((flop, "CLK"), "none")
            chain = layout.chain(flop)
            chain_text = f"{chain[0]}, flop {chain[1]}" if chain else "unknown"
            lead = (group, cells, f"{x:.1f}", f"{y:.1f}") if index == 0 else (group, "", "", "")
            change = [used_logic] if index == 0 and used_logic else []
            if flop in used:
                change.append(FLOP_FUNCTIONS.get(layout.pin_nets.get((flop, "D")), "used"))
            rows.append(lead + (flop.split("_")[-1], clock, net, chain_text, "; ".join(change)))

    header = ("group", "cells", "x (um)", "y (um)", "flop", "clock", "clock net", "chain")
    if args.used:
        header += (f"used by {args.release}",)
        source = (f"{args.source}, with the spares used and the connections changed by the release "
                  f"{args.release} ECO")
    else:
        rows = [row[:-1] for row in rows]
        source = args.source
    text = [f".. Generated by scripts/spare_table.py from {source}; not to be edited by hand.", ""]
    text.extend(table(header, rows))
    if args.used:
        text += ["", f".. table:: Spare cells used by release {args.release}", ""]
        text.extend(table(("spare", "cell", "inputs", "output", "function"), used_rows(layout, used), "   "))
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    flop_count = sum(1 for row in rows if row[4])
    note = f", {len(used)} of them used by {args.release}" if args.used else ""
    print(f"spare_table: {len(groups)} groups and {flop_count} flops of {layout.design}{note} written to {args.out}")


if __name__ == "__main__":
    main()
