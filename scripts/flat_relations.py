#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing_report import CORNERS, EXCEPTIONS, read_corner  # noqa: E402

DIVISION = {"ck_adc": 1, "ck_div2": 2, "ck_div4": 4}


def edges(text):
    launch, capture = (float(value) for value in text.split("->"))
    return capture - launch


def worst(rows, kind):
    values = [float(row[f"{kind}_ps"]) for row in rows if row is not None and row[f"{kind}_endpoints"] != "0"]
    return f"{min(values):.1f}" if values else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat timing, one subfolder for each corner")
    parser.add_argument("--period", type=float, required=True, help="ck_adc period in ps")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    tables = {corner: read_corner(os.path.join(arguments.dir, corner, "paths.tsv"), corner) for corner in CORNERS}
    failures = []
    if set(tables["slow"]) != set(tables["fast"]):
        for key in sorted(set(tables["slow"]) ^ set(tables["fast"])):
            failures.append(f"{' '.join(key[:4])} timed at one corner only")

    # CLOCK PAIRS
    # Every clock divides ck_adc and all rise together, so a path without an exception
    # has one period of the faster of its two clocks for setup and the same edge for hold.
    pairs = {(launch, capture): [] for launch in DIVISION for capture in DIVISION}
    for key in sorted(tables["slow"]):
        launch, capture = key[0], key[2]
        if launch not in DIVISION or capture not in DIVISION:
            continue
        pairs[(launch, capture)].append(key)
        expected = arguments.period * min(DIVISION[launch], DIVISION[capture])
        for corner in CORNERS:
            row = tables[corner].get(key)
            if row is None:
                continue
            for kind, target in (("setup", expected), ("hold", 0.0)):
                if row[f"{kind}_endpoints"] == "0":
                    continue
                relation = edges(row[f"{kind}_edges"])
                if abs(relation - target) > 0.15 and key[:4] not in EXCEPTIONS:
                    failures.append(f"{' '.join(key[:4])} {kind} {corner}: {row[f'{kind}_edges']} ps, "
                                    f"{relation:.1f} ps against {target:.1f} ps with no stated exception")

    header = ["launch", "capture", "groups", "endpoints", "setup (ps)", "cycles of ck_adc", "setup slow",
              "setup fast", "hold slow", "hold fast", "exceptions"]
    body = []
    for (launch, capture), keys in pairs.items():
        if not keys:
            failures.append(f"no path from {launch} to {capture}")
            continue
        relation = arguments.period * min(DIVISION[launch], DIVISION[capture])
        rows = {corner: [tables[corner].get(key) for key in keys] for corner in CORNERS}
        excepted = sorted({" ".join(key[:4]) for key in keys if key[:4] in EXCEPTIONS})
        body.append([launch, capture, len(keys),
                     sum(max(int(row["setup_endpoints"]), int(row["hold_endpoints"])) for row in rows["slow"]),
                     f"{relation:.1f}", min(DIVISION[launch], DIVISION[capture]),
                     worst(rows["slow"], "setup"), worst(rows["fast"], "setup"),
                     worst(rows["slow"], "hold"), worst(rows["fast"], "hold"),
                     "; ".join(excepted)])

    # DOCUMENT
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Clock relations of the flat timing in {arguments.dir}, ck_adc at {arguments.period:g} ps. "
             "Each pair gathers every launch and capture place of its two clocks, ports included.", "",
             rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in body]
    lines += [rule, ""]
    notes = sorted({key[:4] for keys in pairs.values() for key in keys if key[:4] in EXCEPTIONS})
    for key in notes:
        lines += [f"{' '.join(key)}: {EXCEPTIONS[key]}", ""]
    verdict = "FLAT RELATIONS PASS" if not failures else f"FLAT RELATIONS FAIL: {len(failures)} findings"
    lines += [f"Result: {verdict.lower().replace('flat relations ', '')}.", ""]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[2:]))
    for failure in failures:
        print("finding:", failure)
    print(verdict)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
