#!/usr/bin/env python3

import argparse
import collections
import datetime
import os
import re
import subprocess
import sys

PIN_LINE = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LABEL_LINE = re.compile(r"^\s*(-?\d+\.\d)?\s+(-?\d+\.\d)\s+(?:[\^v]\s+)?(\S.*?)\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

CLASSES = ("lane datapath", "capture and aligner", "phase and reset", "crossings", "ports", "other")

PHASE_AND_RESET = re.compile(r"u_reset_phase|u_divider|sync_rst|sync_phase|local_rst")
LANE = re.compile(r"lane_gen\[\d+\]\.u_lane|u_gearbox|\bcorr_")
ALIGNER = re.compile(r"u_aligner|u_capture|u_buffer")


def clock_base(clock):
    return re.sub(r"_u_part\d+$", "", clock)


def classify(start, end, launch_clock, capture_clock):
    if "/" not in start or "/" not in end:
        return "ports"
    if clock_base(launch_clock) != clock_base(capture_clock):
        return "crossings"
    for name in (end, start):
        for label, pattern in (("phase and reset", PHASE_AND_RESET), ("lane datapath", LANE),
                               ("capture and aligner", ALIGNER)):
            if pattern.search(name):
                return label
    return "other"


def parse_path(text, view):
    """Figures of one full_clock_expanded report with input pins."""
    header = " ".join(text.split("Delay   Time")[0].split())
    start = re.search(r"Startpoint: (\S+)", header).group(1)
    end = re.search(r"Endpoint: (\S+)", header).group(1)
    lines = text.splitlines()
    rows = []
    for number, line in enumerate(lines):
        pin = PIN_LINE.match(line)
        if pin:
            rows.append(("pin", float(pin.group(1)), float(pin.group(2)), pin.group(3), pin.group(4), number))
            continue
        label = LABEL_LINE.match(line)
        if label:
            delay = float(label.group(1)) if label.group(1) else 0.0
            rows.append(("label", delay, float(label.group(2)), label.group(3), "", number))
    arrival_index = next(i for i, row in enumerate(rows) if row[3] == "data arrival time")
    required_index = next(i for i, row in enumerate(rows) if row[3] == "data required time")
    launch, capture = rows[:arrival_index], rows[arrival_index + 1:required_index]
    slack = next(row[2] for row in rows if row[3].startswith("slack"))

    def edge(section):
        for row in section:
            match = CLOCK_EDGE.match(row[3])
            if match:
                return match.group(1), row[2]
        raise ValueError("no clock edge")

    launch_clock, launch_edge = edge(launch)
    capture_clock, capture_edge = edge(capture)

    # The data starts at the launch register's output, or at the input port.
    if "input external delay" in [row[3] for row in launch]:
        external = [row[3] for row in launch].index("input external delay")
        first = external + 1
        launch_latency = launch[external - 1][2] - launch_edge if external > 0 else 0.0
        launch_tree = [row for row in launch[:external - 1] if row[0] == "pin"]
    else:
        own = [i for i, row in enumerate(launch) if row[0] == "pin" and row[3].startswith(start + "/")]
        if len(own) < 2:
            raise ValueError(f"no launch pins of {start}")
        first = own[1]
        launch_latency = None if launch[own[0]][4] == view else launch[own[0]][2] - launch_edge
        launch_tree = [row for row in launch[:own[0]] if row[0] == "pin"]
    data = launch[first:]
    data_delay = launch[-1][2] - launch[first - 1][2]

    # A pin of the same instance as the line above ends a cell arc, any other a wire.
    wire = repeaters = 0.0
    cells = []
    previous = launch[first - 1][3] if launch[first - 1][0] == "pin" else ""
    for _, delay, _, pin, cell, _ in data:
        instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
        if cell in ("in", "out") or instance != previous.rsplit("/", 1)[0]:
            wire += delay
        else:
            cells.append(cell)
            if cell.startswith("BUF"):
                repeaters += delay
        previous = pin
    depth = len(cells) - (0 if first > 0 and launch[first][4] == "in" else 1)

    capture_pins = [row for row in capture if row[0] == "pin"]
    tree = {row[5] for row in launch_tree + capture_pins[:-1]}
    capture_latency = capture_pins[-1][2] - capture_edge if capture_pins and capture_pins[-1][4] != view else None
    pessimism = sum(row[1] for row in capture if row[3] == "clock reconvergence pessimism")
    return {
        "start": start, "end": end, "slack": slack,
        "launch_clock": launch_clock, "capture_clock": capture_clock,
        "depth": depth, "cells": cells, "data": data_delay,
        "wire": wire, "repeaters": repeaters,
        "skew": None if launch_latency is None or capture_latency is None
        else capture_latency - launch_latency + pessimism,
        "lines": lines, "tree": tree,
    }


def read_level(directory, view):
    path = os.path.join(directory, "worst_paths.txt")
    if not os.path.exists(path):
        sys.exit(f"worst_paths_report: no report {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^END \d+ paths$", text, re.M):
        sys.exit(f"worst_paths_report: {path} is incomplete")
    blocks = re.split(r"^PATH \d+$", text.split("\nEND ")[0], flags=re.M)[1:]
    paths = []
    for number, block in enumerate(blocks, 1):
        try:
            paths.append(parse_path(block, view))
        except (ValueError, AttributeError, StopIteration) as error:
            sys.exit(f"worst_paths_report: path {number} of {path} cannot be read ({error})")

    failing_path = os.path.join(directory, "failing.tsv")
    with open(failing_path) as handle:
        lines = handle.read().splitlines()
    closing = re.match(r"^END (\d+) failing endpoints, (\d+) unclocked registers$", lines[-1] if lines else "")
    if not closing:
        sys.exit(f"worst_paths_report: {failing_path} is incomplete")
    if int(closing.group(2)):
        sys.exit(f"worst_paths_report: {closing.group(2)} registers without a clock in {directory}")
    failing = [line.split("\t") for line in lines[1:-1]]
    if len(failing) != int(closing.group(1)):
        sys.exit(f"worst_paths_report: {failing_path} lists {len(failing)} of {closing.group(1)} endpoints")
    return paths, failing


def read_trial(directory):
    path = os.path.join(directory, "trial.tsv")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().splitlines()
    closing = re.match(r"^END (\d+) cells swapped to (\w+) for a margin of (\S+) ps$", lines[-1] if lines else "")
    if not closing:
        sys.exit(f"worst_paths_report: {path} is incomplete")
    rounds = [line.split("\t") for line in lines[1:-1]]
    return closing.group(2), closing.group(3), rounds


def vt_counts(cells):
    counts = collections.Counter()
    for cell in cells:
        match = VT.search(cell)
        counts[match.group(1) if match else "-"] += 1
    return "/".join(str(counts[vt]) for vt in ("R", "L", "SL")) + (f" +{counts['-']}" if counts["-"] else "")


def main_cells(cells):
    counts = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cell) for cell in cells[1:] or cells)
    return ", ".join(f"{name} {count}" if count > 1 else name for name, count in counts.most_common(3))


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def excerpt(path, number):
    """The report of one path with its clock tree cut to the register's clock pin."""
    kept, skipped = [], 0
    for index, line in enumerate(path["lines"]):
        if index in path["tree"]:
            skipped += 1
            continue
        if skipped:
            kept.append(f"               ... clock tree, {skipped} lines")
            skipped = 0
        kept.append(line.rstrip())
    while kept and not kept[-1]:
        kept.pop()
    return [f"PATH {number}"] + kept + [""]


def endpoint_names(path):
    """Start and end as pins, so that a register is told from a port."""
    names = []
    for name in (path["start"], path["end"]):
        pins = [line for line in path["lines"] if PIN_LINE.match(line)
                and PIN_LINE.match(line).group(3).startswith(name + "/")]
        names.append(name + "/" if pins else name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "DIR", "SOURCE"), help="level name, session folder, what was timed")
    parser.add_argument("--out", required=True, help="tables, as reStructuredText")
    parser.add_argument("--excerpts", help="folder for one excerpt file per level")
    parser.add_argument("--excerpt-name", default="paths_{name}.txt")
    parser.add_argument("--view", default="adccal_part", help="cell of a timing view, whose clock pin is no register's")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    stamp = f"{datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"
    document = ["Worst setup paths", "=================", "",
                f"Generated by ``scripts/worst_paths_report.py`` from the reports of ``scripts/worst_paths.tcl``, "
                f"checkout {commit or 'unknown'}, on {stamp}. Times in ps, slow corner. Depth counts the cells "
                "after the launch register, and Vt the data path's cells as R/L/SL. Wire is the share of the data "
                "path's delay in interconnect, repeaters the share in buffers. Clock is the capture clock's early "
                "arrival less the launch clock's late arrival plus the reconvergence credit, so a negative figure "
                "takes from the slack. It is left out where a partition's timing view launches or captures.", ""]
    for name, directory, source in arguments.level:
        source = source.replace(os.getcwd() + os.sep, "")
        paths, failing = read_level(directory, arguments.view)
        document += [name, "-" * len(name), "", source, ""]

        # FAILING ENDPOINTS BY CLASS
        by_class = collections.defaultdict(list)
        for slack, start, end, launch_clock, capture_clock in failing:
            by_class[classify(start, end, launch_clock, capture_clock)].append(float(slack))
        rows = [[label, len(by_class[label]), f"{min(by_class[label]):.1f}", f"{sum(by_class[label]):.1f}"]
                for label in CLASSES if by_class[label]]
        document += [f"{len(failing)} endpoints fail setup.", ""]
        if rows:
            document += table(["class", "failing endpoints", "worst", "total"], rows)

        # WORST PATHS
        rows = []
        for number, path in enumerate(paths, 1):
            label = classify(*endpoint_names(path), path["launch_clock"], path["capture_clock"])
            path["class"] = label
            rows.append([number, f"{path['slack']:.1f}", short(path["start"]), short(path["end"]),
                         f"{clock_base(path['launch_clock'])} > {clock_base(path['capture_clock'])}",
                         path["depth"], main_cells(path["cells"]), vt_counts(path["cells"]),
                         f"{100 * path['wire'] / path['data']:.0f}%" if path["data"] else "-",
                         f"{100 * path['repeaters'] / path['data']:.0f}%" if path["data"] else "-",
                         "-" if path["skew"] is None else f"{path['skew']:.1f}", label])
        document += table(["#", "slack", "start", "end", "clocks", "depth", "main cells", "Vt", "wire",
                           "repeaters", "clock", "class"], rows)

        # THRESHOLD TRIAL
        trial = read_trial(directory)
        if trial:
            vt, margin, rounds = trial
            document += [f"Trial: the RVT cells of every path below {margin} ps swapped for their {vt}VT twins, "
                         "in the timer only, round after round.", ""]
            document += table(["round", "cells swapped", "worst", "failing endpoints", f"below {margin} ps"], rounds)

        # EXCERPTS
        if arguments.excerpts:
            chosen = []
            for label in CLASSES:
                for number, path in enumerate(paths, 1):
                    if path["class"] == label:
                        chosen.append((number, path))
                        break
            out = os.path.join(arguments.excerpts, arguments.excerpt_name.format(name=name))
            with open(out, "w") as handle:
                handle.write(f"Generated by scripts/worst_paths_report.py from the reports of scripts/worst_paths.tcl, "
                             f"checkout {commit or 'unknown'}, on {stamp}.\n{source}\n"
                             f"The worst path of each class among the {len(paths)} worst endpoints, numbered as in "
                             "the run record, with the clock tree cut to the registers' clock pins.\n\n")
                for number, path in chosen:
                    handle.write("\n".join(excerpt(path, number)) + "\n")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(document))
    print("\n".join(document))


if __name__ == "__main__":
    main()
