#!/usr/bin/env python3
"""Check that a GDS reads in KLayout and that its top cell spans the LEF macro's outline."""

import argparse
import re
import sys

import klayout.db as db


def lef_outline(path, macro):
    text = open(path).read()
    block = re.search(rf"^MACRO {re.escape(macro)}\s*$(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"gds_outline: FAIL no macro {macro} in {path}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block.group(1), re.M)
    if not size:
        sys.exit(f"gds_outline: FAIL macro {macro} in {path} has no SIZE")
    x, y = (float(v) for v in origin.groups()) if origin else (0.0, 0.0)
    return 0.0 - x, 0.0 - y, float(size.group(1)) - x, float(size.group(2)) - y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="CELL=LEF",
                        help="a hardened block inside, which must be drawn and span its own LEF outline")
    parser.add_argument("--grid", type=float, default=0.001, help="manufacturing grid in um")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        sys.exit(f"gds_outline: FAIL {args.gds} does not read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.cell]:
        sys.exit(f"gds_outline: FAIL top cells of {args.gds} are {tops}, expected only {args.cell}")
    failures = 0
    for name, lef in [(args.cell, args.lef)] + [block.split("=", 1) for block in args.block]:
        cell = layout.cell(name)
        if cell is None or cell.is_empty():
            print(f"gds_outline: FAIL {name} is not drawn in {args.gds}")
            failures += 1
            continue
        box = cell.dbbox()
        outline = lef_outline(lef, name)
        drawn = (box.left, box.bottom, box.right, box.top)
        worst = max(abs(a - b) for a, b in zip(drawn, outline))
        print(f"gds_outline: {name} spans ({drawn[0]:.4f}, {drawn[1]:.4f}) to ({drawn[2]:.4f}, {drawn[3]:.4f}) um "
              f"in the GDS and ({outline[0]:.4f}, {outline[1]:.4f}) to ({outline[2]:.4f}, {outline[3]:.4f}) um in its LEF")
        if worst > args.grid + 1e-9:
            print(f"gds_outline: FAIL {name} outline differs from the LEF by {worst:.4f} um")
            failures += 1
    if failures:
        sys.exit(f"gds_outline: FAIL {args.gds}")
    print(f"gds_outline: {args.cell} PASS, {len(layout.top_cell().called_cells())} cells below the top")


if __name__ == "__main__":
    main()
