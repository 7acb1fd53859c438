#!/usr/bin/env python3
"""Compare a level's Liberty arcs with the same ports timed on its layout."""

import argparse
import bisect
import csv
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(tokens):
        token = tokens[at]
        if token == "}":
            stack.pop()
            at += 1
            continue
        if token == ";":
            at += 1
            continue
        name = token
        following = tokens[at + 1]
        if following == ":":
            end = tokens.index(";", at + 2)
            stack[-1].attributes[name] = " ".join(tokens[at + 2:end]).strip('"')
            at = end + 1
        elif following == "(":
            end = tokens.index(")", at + 2)
            args = [word.strip('"') for word in tokens[at + 2:end] if word != ","]
            at = end + 1
            if at < len(tokens) and tokens[at] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attributes[name] = args
        else:
            raise SystemExit(f"liberty_arcs: cannot read {path} near '{' '.join(tokens[at:at + 6])}'")
    return root


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0], 0
    at = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[at]) / (axis[at + 1] - axis[at])
    return values[at] + share * (values[at + 1] - values[at]), at


def lookup(table, templates, point):
    template = templates.get(table.args[0]) if table.args else None
    variables, indexes = [], []
    for number in ("1", "2"):
        index = table.attributes.get(f"index_{number}") or (template and template.attributes.get(f"index_{number}"))
        if index is None:
            break
        variables.append(template.attributes.get(f"variable_{number}") if template else None)
        indexes.append(numbers(index))
    values = numbers(table.attributes["values"])
    if not indexes:
        return values[0]
    coordinates = [point[variable] for variable in variables]
    if len(indexes) == 1:
        return interpolate(indexes[0], values, coordinates[0])[0]
    width = len(indexes[1])
    rows = [values[row * width:(row + 1) * width] for row in range(len(indexes[0]))]
    across = [interpolate(indexes[1], row, coordinates[1])[0] for row in rows]
    return interpolate(indexes[0], across, coordinates[0])[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--clock", default="ck_adc")
    parser.add_argument("--layout", required=True, help="view_arcs.tcl table")
    parser.add_argument("--load", type=float, default=4.0, help="output load in the Liberty's capacitance unit")
    parser.add_argument("--derate", type=float, nargs=2, default=(0.95, 1.05), metavar=("EARLY", "LATE"),
                        help="cell delay derates that the user of the view applies to its arcs")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    library = parse(args.liberty).children[0]
    if library.attributes.get("time_unit", "").replace('"', "") not in ("1ps",):
        sys.exit(f"liberty_arcs: {args.liberty} is not in ps")
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == [args.cell]]
    if len(cells) != 1:
        sys.exit(f"liberty_arcs: no cell {args.cell} in {args.liberty}")
    pins = {}
    for pin in cells[0].find("pin") + [bit for bus in cells[0].find("bus") for bit in bus.find("pin")]:
        pins[pin.args[0]] = pin

    # An ideal edge at the clock pin and at the data inputs. An output drives the
    # view's load and its own pin capacitance, which stands for the wire inside.
    point = {"input_net_transition": 0.0, "related_pin_transition": 0.0, "constrained_pin_transition": 0.0}

    def arcs(pin, kinds, early):
        found = []
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != args.clock or timing.attributes.get("timing_type") not in kinds:
                continue
            found.append((("sdf_cond" in timing.attributes), timing))
        # The writer puts the early times in the groups with an sdf_cond, where there are two.
        marked = [timing for conditional, timing in found if conditional == early]
        return marked or [timing for _, timing in found]

    def value(pin, kinds, tables, early):
        point["total_output_net_capacitance"] = args.load + float(pin.attributes.get("capacitance", 0))
        results = [lookup(table, templates, point) for timing in arcs(pin, kinds, early)
                   for table in timing.children if table.kind in tables]
        if not results:
            return None
        return min(results) if early and kinds == ("rising_edge",) else max(results)

    failures = 0
    print(args.title)
    print(f"{'port':<16} {'arc':<20} {'layout':>9} {'Liberty':>9} {'diff':>7}")
    with open(args.layout) as table:
        for port, arc, measured in csv.reader(table, delimiter="\t"):
            pin = pins.get(port)
            if pin is None:
                print(f"{port:<16} {arc:<20} no pin in the Liberty")
                failures += 1
                continue
            if arc.startswith("clock_to_output"):
                # The delay arcs are written without the on-chip variation, which the
                # level above applies to them as to any cell.
                early = arc.endswith("min")
                modelled = value(pin, ("rising_edge",), ("cell_rise", "cell_fall"), early)
                if modelled is not None:
                    modelled *= args.derate[0] if early else args.derate[1]
            else:
                modelled = value(pin, (f"{arc}_rising",), ("rise_constraint", "fall_constraint"), False)
            if modelled is None:
                print(f"{port:<16} {arc:<20} {float(measured):9.2f} no arc")
                failures += 1
                continue
            difference = modelled - float(measured)
            mark = "" if abs(difference) <= args.tolerance else "  over"
            failures += bool(mark)
            print(f"{port:<16} {arc:<20} {float(measured):9.2f} {modelled:9.2f} {difference:7.2f}{mark}")
    verdict = "FAIL" if failures else "PASS"
    print(f"LIBERTY ARCS {verdict} {args.title} (limit {args.tolerance:.0f} ps)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
