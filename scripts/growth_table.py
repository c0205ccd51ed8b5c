#!/usr/bin/env python3
"""Growth of the top's standard-cell area after placement, by region and cause.

Reads the cell lists that flow/htf_top/growth.tcl writes for each stage and
prints an RST table of the area that each cause added to each region between
placement and the last stage given.
"""
import argparse
import re
from collections import defaultdict

CAUSES = [
    ("hold", "hold buffers", r"^hold\d"),
    ("slew", "slew, capacitance and fanout repair", r"^(load_slew|max_length|max_cap|fanout|wire)\d"),
    ("setup", "setup repair buffers", r"^(rebuffer|split|remap)\d"),
    ("ports", "port buffers", r"^(input|output)\d"),
    ("clock", "clock tree buffers", r"^(clkbuf|clkload|clock_)"),
]


def load(path):
    cells = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        name, master, area, part, _ = line.rstrip("\n").split("\t")
        cells[name] = (master, float(area), part)
    return cells


def cause_of(name):
    leaf = name.split("/")[-1]
    for key, _, pattern in CAUSES:
        if re.search(pattern, leaf):
            return key
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed", help="cell list after placement")
    parser.add_argument("stages", nargs="+", help="cell lists of the later stages, in order")
    parser.add_argument("--free", nargs=3, type=float, metavar=("WEST", "ARRAY", "EAST"),
                        help="free area of each region in um2, for shares in points")
    args = parser.parse_args()

    placed = load(args.placed)
    stages = [load(path) for path in args.stages]
    final = stages[-1]
    parts = ["west", "array", "east"]
    added = defaultdict(float)
    counts = defaultdict(int)

    for name, (master, area, part) in final.items():
        if part not in parts:
            continue
        if name in placed:
            growth = area - placed[name][1]
            if growth != 0:
                added[("resize", part)] += growth
                counts[("resize", part)] += 1
            continue
        cause = cause_of(name)
        added[(cause, part)] += area
        counts[(cause, part)] += 1

    base = defaultdict(float)
    for name, (master, area, part) in placed.items():
        base[part] += area
    total = defaultdict(float)
    for name, (master, area, part) in final.items():
        total[part] += area

    labels = dict((key, label) for key, label, _ in CAUSES)
    labels["resize"] = "resizing of placed cells"
    labels["other"] = "other new cells"
    rows = [("placed area", [base[p] for p in parts], None)]
    for key in ["hold", "slew", "setup", "resize", "ports", "clock", "other"]:
        rows.append((labels[key], [added[(key, p)] for p in parts], [counts[(key, p)] for p in parts]))
    rows.append(("final area", [total[p] for p in parts], None))

    head = ["cause (um2, cells)", "west", "array", "east"]
    lines = []
    for label, areas, number in rows:
        cells = []
        for index, part in enumerate(parts):
            text = "%.1f" % areas[index]
            if number is not None:
                text += " (%d)" % number[index]
            if args.free and number is not None:
                text += " %+.1f pt" % (100 * areas[index] / args.free[index])
            cells.append(text)
        lines.append([label] + cells)
    widths = [max(len(row[i]) for row in lines + [head]) for i in range(4)]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)))
    print(rule)
    for row in lines:
        print("  ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)


if __name__ == "__main__":
    main()
