#!/usr/bin/env python3

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def count_cells(path):
    counts = {vt: 0 for vt in VT_SUFFIX.values()}
    others = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts, others
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            if PHYSICAL_ONLY.match(master):
                continue
            suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
            if suffix and suffix.group(1) in VT_SUFFIX:
                counts[VT_SUFFIX[suffix.group(1)]] += 1
            else:
                others += 1
    sys.exit(f"vt_share: no complete COMPONENTS section in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=35.0)
    parser.add_argument("level", nargs="+", help="NAME=DEF")
    arguments = parser.parse_args()

    failed = False
    width = max([12] + [len(entry.split("=", 1)[0]) for entry in arguments.level])
    print(f"{'level':<{width}} {'cells':>7} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}  macros  DEF")
    for entry in arguments.level:
        name, path = entry.split("=", 1)
        try:
            counts, macros = count_cells(path)
        except OSError as error:
            sys.exit(f"vt_share: {error}")
        total = sum(counts.values())
        if total == 0:
            sys.exit(f"vt_share: no standard cells in {path}")
        share = 100.0 * counts["SLVT"] / total
        verdict = "over" if share > arguments.limit else ""
        failed |= share > arguments.limit
        print(f"{name:<{width}} {total:7d} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d} "
              f"{share:7.1f} {macros:7d}  {path} {verdict}")
    if failed:
        print(f"VT SHARE FAIL: SLVT above {arguments.limit:g}% of cells")
        sys.exit(1)
    print(f"VT SHARE PASS: SLVT at most {arguments.limit:g}% of cells at every level")


if __name__ == "__main__":
    main()
