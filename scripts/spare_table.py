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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--source", required=True, help="how the DEF is named in the text")
    parser.add_argument("--domains", nargs="*", default=DOMAINS,
                        help="clock gate=clock name, for the clock column")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = Layout(args.def_file)
    domains = dict(entry.split("=", 1) for entry in args.domains)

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
        if not flops:
            rows.append((group, cells, f"{x:.1f}", f"{y:.1f}", "", "", "", ""))
        for index, flop in enumerate(flops):
            root = layout.clock_root(flop)
            clock = domains.get(root, root or "none")
            net = layout.pin_nets.get((flop, "CLK"), "none")
            chain = layout.chain(flop)
            chain_text = f"{chain[0]}, flop {chain[1]}" if chain else "unknown"
            lead = (group, cells, f"{x:.1f}", f"{y:.1f}") if index == 0 else (group, "", "", "")
            rows.append(lead + (flop.split("_")[-1], clock, net, chain_text))

    header = ("group", "cells", "x (um)", "y (um)", "flop", "clock", "clock net", "chain")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [
        f".. Generated by scripts/spare_table.py from {args.source}; not to be edited by hand.",
        "",
        rule,
        line(header),
        rule,
    ]
    text.extend(line(row) for row in rows)
    text.append(rule)
    with open(args.out, "w") as out:
        out.write("\n".join(text) + "\n")
    flop_count = sum(1 for row in rows if row[4])
    print(f"spare_table: {len(groups)} groups and {flop_count} flops of {layout.design} written to {args.out}")


if __name__ == "__main__":
    main()
