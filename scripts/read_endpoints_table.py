"""Table of the partition read endpoints' slack before and after a change."""

import argparse
import collections


def read(path):
    slack = {}
    with open(path) as source:
        header = source.readline().split()
        if header != ["check", "endpoint", "slack_ps"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for line in source:
            check, endpoint, value = line.split("\t")
            slack[(check, endpoint)] = float(value)
    if not slack:
        raise SystemExit(f"{path}: no endpoints")
    return slack


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", nargs=2, action="append", required=True, metavar=("CORNER", "TSV"))
    parser.add_argument("--after", nargs=2, action="append", required=True, metavar=("CORNER", "TSV"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    before = {corner: read(path) for corner, path in arguments.before}
    after = {corner: read(path) for corner, path in arguments.after}
    rows = []
    for corner in before:
        for check in ("setup", "hold"):
            old = {end: value for (kind, end), value in before[corner].items() if kind == check}
            new = {end: value for (kind, end), value in after[corner].items() if kind == check}
            if set(old) != set(new):
                raise SystemExit(f"{corner} {check}: the endpoints differ ({len(old)} before, {len(new)} after)")
            worst_old = min(old.values())
            worst_new = min(new.values())
            shift = max(abs(new[end] - old[end]) for end in old)
            rows.append((corner, check, len(old), worst_old, worst_new, shift))
    with open(arguments.out, "w") as sink:
        sink.write(".. list-table::\n   :header-rows: 1\n\n")
        sink.write("   * - corner\n     - check\n     - endpoints\n     - worst before (ps)\n"
                   "     - worst after (ps)\n     - largest change at one endpoint (ps)\n")
        for corner, check, count, worst_old, worst_new, shift in rows:
            sink.write(f"   * - {corner}\n     - {check}\n     - {count}\n     - {worst_old:.1f}\n"
                       f"     - {worst_new:.1f}\n     - {shift:.1f}\n")
    print(open(arguments.out).read(), end="")


if __name__ == "__main__":
    main()
