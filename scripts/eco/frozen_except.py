#!/usr/bin/env python3
"""Writes the ECO's removed cells into the except list of a [frozen] table.

The list stands between two marker lines of the configuration, and only that part
of the file is rewritten. With --check the file is left alone, and the run fails
when its list differs from the ECO stage's.
"""

import argparse
import sys

BEGIN = "# REMOVED CELLS, written by scripts/eco/frozen_except.py from the ECO stage's report"
END = "# END OF REMOVED CELLS"


def removed_cells(report):
    names = []
    for line in open(report):
        words = line.split()
        if len(words) >= 2 and words[0] == "removed":
            names.append(words[1])
    if not names:
        sys.exit("%s lists no removed cell" % report)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="the ECO stage's eco.txt")
    parser.add_argument("--toml", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    text = open(args.toml).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit("%s needs one pair of marker lines around its except list" % args.toml)
    head, rest = text.split(BEGIN + "\n")
    _, tail = rest.split(END + "\n")
    names = sorted(removed_cells(args.report))
    lines = ["except = ["] + ['  "%s",' % name for name in names] + ["]"]
    updated = head + BEGIN + "\n" + "\n".join(lines) + "\n" + END + "\n" + tail
    if args.check:
        if updated != text:
            sys.exit("the except list of %s is not the ECO's %d removed cells: run make eco-except"
                     % (args.toml, len(names)))
        print("the except list of %s holds the ECO's %d removed cells" % (args.toml, len(names)))
        return
    open(args.toml, "w").write(updated)
    print("wrote %d removed cells into %s" % (len(names), args.toml))


if __name__ == "__main__":
    main()
