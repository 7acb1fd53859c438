#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
PHYSICAL_ONLY = {"CORE WELLTAP", "CORE SPACER"}


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        kind, name, size, label = None, None, None, ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if kind is None and words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name, size, label = words[0], words[1], None, ""
                elif kind and words[0] == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS":
                    label = " ".join(words[1:]).rstrip(" ;")
                elif kind and words[0] == "END" and len(words) > 1 and words[1] == name:
                    if size is None:
                        sys.exit(f"utilization: {name} in {path} has no size")
                    if kind == "MACRO":
                        masters[name] = (size[0] * size[1], label)
                    else:
                        sites[name] = size
                    kind = None
    return masters, sites


def utilization(path, masters, sites, block):
    dbu, rows, counts = None, [], {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("ROW "):
                match = ROW.match(line)
                if not match:
                    sys.exit(f"utilization: cannot read {line.strip()}")
                rows.append(match.groups())
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    counts[match.group(2)] = counts.get(match.group(2), 0) + 1
        else:
            sys.exit(f"utilization: no complete COMPONENTS section in {path}")
    if dbu is None or not rows:
        sys.exit(f"utilization: no units or rows in {path}")

    # The core is the bounding box of the rows, as the placer takes it.
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            sys.exit(f"utilization: no site {site} in the LEF files")
        width, height = sites[site]
        x, y = int(x) / dbu, int(y) / dbu
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + (int(count_x) - 1) * int(step_x) / dbu + width)
        y_high = max(y_high, y + (int(count_y) - 1) * int(step_y) / dbu + height)

    # Taps, fillers and decaps are left out, as at placement.
    figure = {"core": (x_high - x_low) * (y_high - y_low), "cells": 0, "cell_area": 0.0, "macros": 0,
              "macro_area": 0.0, "outline_area": 0.0}
    missing = sorted(master for master in counts if master not in masters)
    if missing:
        sys.exit(f"utilization: no LEF for {', '.join(missing[:5])}")
    for master, count in counts.items():
        area, label = masters[master]
        if label in PHYSICAL_ONLY:
            continue
        if master == block:
            figure["outline_area"] += count * area
        elif label.startswith("BLOCK"):
            figure["macros"] += count
            figure["macro_area"] += count * area
        else:
            figure["cells"] += count
            figure["cell_area"] += count * area
    figure["percent"] = 100.0 * (figure["cell_area"] + figure["macro_area"]) / (figure["core"] - figure["outline_area"])
    return figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="adccal_part", help="cell whose outlines leave the core")
    parser.add_argument("--target", type=float, help="held within the tolerance, for a placed layout")
    parser.add_argument("--tolerance", type=float, default=3.0)
    parser.add_argument("--base", help="DEF of the layout that this one changes, for comparison")
    arguments = parser.parse_args()

    masters, sites = read_lefs(arguments.lef)
    figure = utilization(arguments.def_file, masters, sites, arguments.block)
    print(f"{arguments.def_file}: standard cells {figure['cells']} ({figure['cell_area']:.1f} um2), "
          f"macros {figure['macros']} ({figure['macro_area']:.1f} um2), core {figure['core']:.1f} um2, "
          f"{arguments.block} outlines {figure['outline_area']:.1f} um2")
    if arguments.base:
        base = utilization(arguments.base, masters, sites, arguments.block)
        print(f"{arguments.base}: standard cells {base['cells']} ({base['cell_area']:.1f} um2), "
              f"utilization {base['percent']:.1f}%")
        print(f"utilization {figure['percent']:.1f}%, {figure['percent'] - base['percent']:+.2f} points and "
              f"{figure['cells'] - base['cells']:+d} cells against {arguments.base}")
    else:
        print(f"utilization {figure['percent']:.1f}%")
    if arguments.target is None:
        return
    if abs(figure["percent"] - arguments.target) > arguments.tolerance:
        print(f"UTILIZATION FAIL: {figure['percent']:.1f}%, more than {arguments.tolerance:g} points from "
              f"{arguments.target:g}%")
        sys.exit(1)
    print(f"UTILIZATION PASS: {figure['percent']:.1f}%, within {arguments.tolerance:g} points of {arguments.target:g}%")


if __name__ == "__main__":
    main()
