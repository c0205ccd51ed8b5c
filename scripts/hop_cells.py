#!/usr/bin/env python3
"""Cells that the long-hop rules sized or added, by net class, from the
flow's long_hops tables, the final netlist and sign-off's power table."""
import argparse
import csv
import glob
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--reports", required=True, help="the level's reports folder")
parser.add_argument("--netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--power", help="sign-off's power/instances.tsv")
parser.add_argument("--run", required=True)
args = parser.parse_args()

classes = [
    ("spine", re.compile(r"^(u_spine_west|g_spine_centre)")),
    ("hit", re.compile(r"^(g_hit_channel|g_hit_entry|u_back\.g_lane\[\d\]\.u_store)")),
    ("record", re.compile(r"^u_back\.(u_west_bus|u_east_bus|g_lane\[\d\]\.u_lane\.rec)")),
    ("lanes", re.compile(r"^u_back\.g_lane")),
    ("tile ports", re.compile(r"^g_tile\[\d\]\.u_tile$")),
    ("memories", re.compile(r"\.u_macro$")),
]


def net_class(driver):
    for name, pattern in classes:
        if pattern.search(driver):
            return name
    return "other"


def plain(name):
    return name.replace("\\", "")


areas = {}
for lef in args.lef:
    master = None
    with open(lef) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
            elif master and fields[:1] == ["SIZE"]:
                areas[master] = float(fields[1]) * float(fields[3])

masters = {}
instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w.\[\]$]*)\s*\(")
with open(args.netlist) as source:
    for line in source:
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            masters[plain(match.group(2))] = match.group(1)
if not masters:
    sys.exit(f"hop_cells: no instance read from {args.netlist}")

power = {}
if args.power:
    with open(args.power) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
    if not power:
        sys.exit(f"hop_cells: no instance read from {args.power}")

tables = sorted(glob.glob(f"{args.reports}/*.long_hops.tsv"))
if not tables:
    sys.exit(f"hop_cells: no long_hops table in {args.reports}")

rows = defaultdict(lambda: {"sized": 0, "buffers": 0, "area": 0.0, "power": 0.0, "gone": 0})
seen = set()
for table in tables:
    with open(table) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            driver = plain(row["driver"])
            kind = row.get("class") or net_class(driver)
            entry = rows[kind]
            if row["action"] == "sized":
                if driver in seen:
                    continue
                seen.add(driver)
                final = masters.get(driver)
                if final is None:
                    entry["gone"] += 1
                    continue
                entry["sized"] += 1
                before = areas.get(row["detail"])
                after = areas.get(final)
                if before is None or after is None:
                    sys.exit(f"hop_cells: no area for {row['detail']} or {final}")
                entry["area"] += after - before
                entry["power"] += power.get(driver, 0.0)
            elif row["action"] == "buffered":
                buffer = plain(row["detail"])
                final = masters.get(buffer)
                if final is None:
                    entry["gone"] += 1
                    continue
                entry["buffers"] += 1
                entry["area"] += areas[final]
                entry["power"] += power.get(buffer, 0.0)
            else:
                sys.exit(f"hop_cells: unknown action {row['action']} in {table}")

print(f"cells of the long-hop rules in the final netlist of run {args.run}, written by scripts/hop_cells.py")
print("power: the whole cell at the workload for a sized driver, the buffer for an added one"
      if args.power else "power: not read")
print()
print(f"{'class':<12} {'sized':>6} {'buffers':>8} {'gone':>5} {'area um2':>9} {'power uW':>9}")
total = {"sized": 0, "buffers": 0, "gone": 0, "area": 0.0, "power": 0.0}
for kind in sorted(rows, key=lambda name: (name == "other", name)):
    if kind not in rows:
        continue
    entry = rows[kind]
    for key in total:
        total[key] += entry[key]
    print(f"{kind:<12} {entry['sized']:>6} {entry['buffers']:>8} {entry['gone']:>5} "
          f"{entry['area']:>9.1f} {entry['power'] * 1e6:>9.1f}")
print(f"{'total':<12} {total['sized']:>6} {total['buffers']:>8} {total['gone']:>5} "
      f"{total['area']:>9.1f} {total['power'] * 1e6:>9.1f}")
