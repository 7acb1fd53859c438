#!/usr/bin/env python3
"""Compare the endpoints timed with the committed and with the hand-off constraints."""

import argparse
import csv
import sys

TOLERANCE_PS = 1.0


def read_endpoints(path):
    endpoints = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            key = (row["side"], row["role"], row["launch"], row["capture"], row["endpoint"])
            if key in endpoints:
                raise SystemExit(f"{path}: {key} twice")
            endpoints[key] = row
    if not endpoints:
        raise SystemExit(f"{path}: no endpoints")
    return endpoints


def slack(row):
    return None if row["slack_ps"] == "-" else float(row["slack_ps"])


def groups(endpoints):
    found = {}
    for key, row in endpoints.items():
        side, role, launch, capture, _ = key
        if side == "none":
            continue
        group = found.setdefault((launch, capture), {})
        count, worst = group.get(side, (0, None))
        value = slack(row)
        if value is not None and (worst is None or value < worst):
            worst = value
        group[side] = (count + 1, worst)
    return found


def cell(entry):
    if entry is None:
        return "0", "-"
    count, worst = entry
    return str(count), "-" if worst is None else f"{worst:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    committed = read_endpoints(args.committed)
    handoff = read_endpoints(args.handoff)
    failures = []

    # SAME ENDPOINTS
    missing = [f"timed only with the committed constraints: {' '.join(key)}"
               for key in sorted(set(committed) - set(handoff))]
    missing += [f"timed only with the hand-off constraints: {' '.join(key)}"
                for key in sorted(set(handoff) - set(committed))]

    # SAME SLACKS
    largest = 0.0
    for key in sorted(set(committed) & set(handoff)):
        before, after = slack(committed[key]), slack(handoff[key])
        if (before is None) != (after is None):
            failures.append(f"slack on one side only: {' '.join(key)}")
            continue
        if before is None:
            continue
        difference = abs(after - before)
        largest = max(largest, difference)
        if difference > TOLERANCE_PS:
            failures.append(f"slack {before:.1f} ps becomes {after:.1f} ps: {' '.join(key)}")

    failures += missing

    # GROUPS
    lines = [args.title, "", f"{'launch':<10} {'capture':<10} {'setup':>7} {'worst':>9} {'':>9} "
             f"{'hold':>7} {'worst':>9} {'':>9}",
             f"{'':<10} {'':<10} {'ends':>7} {'committed':>9} {'hand-off':>9} "
             f"{'ends':>7} {'committed':>9} {'hand-off':>9}"]
    before_groups, after_groups = groups(committed), groups(handoff)
    for group in sorted(set(before_groups) | set(after_groups)):
        row = f"{group[0]:<10} {group[1]:<10}"
        for side in ("max", "min"):
            count, worst = cell(before_groups.get(group, {}).get(side))
            other_count, other_worst = cell(after_groups.get(group, {}).get(side))
            if count != other_count:
                count = f"{count}/{other_count}"
            row += f" {count:>7} {worst:>9} {other_worst:>9}"
        lines.append(row)
    lines.append("")
    unconstrained = [sum(key[0] == "none" for key in table) for table in (committed, handoff)]
    lines.append(f"unconstrained endpoints: {unconstrained[0]} committed, {unconstrained[1]} hand-off")
    lines.append(f"{len(committed)} endpoint checks, largest slack difference {largest:.3f} ps "
                 f"(limit {TOLERANCE_PS:.0f} ps)")
    lines.extend(failures[:40])
    if len(failures) > 40:
        lines.append(f"... and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"HANDOFF SDC {verdict} {args.title}")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
