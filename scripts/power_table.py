#!/usr/bin/env python3
"""Power of one level by unit and group, from a whole sign-off run.

Reads the per-instance power, the register and clock groups and the
verdict of a sign-off run (build/signoff/LEVEL) and prints an RST table
in mW. Hardened blocks and memories that sign-off counts with a fixed
figure (a block's own run, or the configuration's figure for a macro) are
added as rows of their own, and the table must add up to sign-off's
power_mw, or the script fails. Synthesis leaves most gates without their
module's name, so each such gate is counted with the unit of the cells
that its output drives in the run's final netlist, by majority.
"""
import argparse
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOP_UNITS = [
    ("stub feeder", r"^u_feeder\."),
    ("spine", r"^(u_spine_west|g_spine_centre\[\d+\])\."),
    ("hit pipes", r"^(g_hit_entry|g_hit_channel)\[\d+\]\."),
    ("hit stores", r"^u_back\.g_lane\[\d+\]\.u_store\."),
    ("lanes", r"^u_back\.g_lane\[\d+\]\.u_lane\."),
    ("record buses", r"^u_back\.u_(west|east)_bus\."),
    ("refit", r"^u_back\.u_refit\."),
    ("duplicate removal", r"^u_back\.u_dup_filter\."),
    ("track output", r"^u_back\.u_track_out\."),
    ("event control", r"^u_back\.u_events\."),
    ("configuration", r"^u_config\."),
    ("reset synchronizers", r"^u_\w*reset_sync\."),
]
TILE_UNITS = [
    ("cell array", r"^g_column\[\d+\]\.u_column\."),
    ("column FIFOs", r"^g_fifo\[\d+\]\.u_fifo\."),
    ("arbiter", r"^u_arbiter\."),
    ("pipeline", r"^[a-z_]+\d*(\[\d+\])*(\$|$)"),
]
FLOW_CELLS = [
    ("clock tree", r"^(clkbuf|clkload|clock_)"),
    ("hold buffers", r"^hold\d"),
    ("other repair buffers", r"^(rebuffer|split|remap|load_slew|max_length|max_cap|fanout|wire|input|output|port_buffer)\d*"),
]
GROUPS = ["clock", "sequential", "combinational", "macro"]
HEADINGS = ["unit", "clock network", "registers", "combinational", "macros", "total"]


def unit_of(name, units):
    for unit, pattern in FLOW_CELLS + units:
        if re.search(pattern, name):
            return unit
    return None


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def sinks_of(netlist):
    """Each instance's output nets, and each net's loading instances."""
    outputs = defaultdict(list)
    loads = defaultdict(list)
    text = netlist.read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = match[2].lstrip("\\")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match[3]):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs[name].append(net)
            else:
                loads[net].append(name)
    return outputs, loads


def spread(unit_of_instance, unnamed, netlist):
    """Gives each unnamed gate the unit that most of its loads belong to."""
    outputs, loads = sinks_of(netlist)
    missing = [name for name in unnamed if name not in outputs]
    if missing:
        sys.exit(f"power_table: {len(missing)} gates are not in {netlist}, such as {missing[:3]}")
    left = set(unnamed)
    while left:
        found = {}
        for name in left:
            votes = defaultdict(int)
            for net in outputs[name]:
                for load in loads[net]:
                    if load in unit_of_instance:
                        votes[unit_of_instance[load]] += 1
            if votes:
                found[name] = max(sorted(votes), key=votes.get)
        if not found:
            break
        unit_of_instance |= found
        left -= found.keys()
    return left


def load(folder):
    power = folder / "power"
    group_of = {}
    for line in (power / "clocks.log").read_text().splitlines():
        match = re.match(r"^GROUP (\w+) (\S+)$", line)
        if match:
            group_of[match[2].replace("\\", "")] = match[1]
    rows = []
    lines = (power / "instances.tsv").read_text().splitlines()
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
        sys.exit(f"power_table: {power / 'instances.tsv'} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"power_table: unparsed line in instances.tsv: {line!r}")
        rows.append((fields[0], fields[1], float(fields[5])))
    return rows, group_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--config", required=True, type=Path, help="the level's sign-off configuration")
    parser.add_argument("--block-run", action="append", default=[], metavar="NAME=FOLDER",
                        help="sign-off folder of a hardened block that counts with its own run")
    parser.add_argument("--run", required=True, help="run name for the caption")
    args = parser.parse_args()

    import json
    report = json.loads((args.signoff / "report.json").read_text())
    figures = report.get("figures", {})
    if "power_mw" not in figures:
        sys.exit(f"power_table: {args.signoff / 'report.json'} has no power_mw")
    rows, group_of = load(args.signoff)
    units = TOP_UNITS if args.level == "htf_top" else TILE_UNITS

    blocks = {}
    for item in args.block_run:
        name, folder = item.split("=", 1)
        block_report = json.loads((Path(folder) / "report.json").read_text())
        blocks[name] = block_report["figures"]["power_mw"]
    config = tomllib.loads(args.config.read_text())
    fixed = {}
    for include in [config.get("include", [])] if isinstance(config.get("include"), str) else config.get("include", []):
        fixed |= tomllib.loads(Path(include).read_text()).get("power", {}).get("macro_mw", {})
    fixed |= config.get("power", {}).get("macro_mw", {})

    table = defaultdict(lambda: defaultdict(float))
    copies = defaultdict(int)
    unit_of_instance = {}
    unnamed = []
    for name, cell, watts in rows:
        if cell in blocks or cell in fixed or cell.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
            continue
        unit = unit_of(name, units)
        if unit is None:
            unnamed.append(name)
        else:
            unit_of_instance[name] = unit
    for name, cell, watts in rows:
        if cell in blocks or cell in fixed or cell.startswith("fake"):
            unit_of_instance.setdefault(name, "gates into memories and tiles")
    unknown = spread(unit_of_instance, unnamed, args.signoff / "layout" / "final.v")
    for name, cell, watts in rows:
        if cell in blocks:
            copies[cell] += 1
            continue
        if cell in fixed:
            copies[cell] += 1
        if cell.startswith(("fake",)) or cell in fixed:
            table["memories, their Liberty"]["macro"] += watts * 1e3
            continue
        if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = unit_of_instance.get(name, "gates driving no unit")
        if unit == "gates into memories and tiles" and name not in unnamed:
            unit = "gates driving no unit"
        table[unit][group_of.get(name, "combinational")] += watts * 1e3
    for cell, count in copies.items():
        if cell in blocks:
            table[f"{cell} x {count} (own run, {blocks[cell]:.3f} mW each)"]["macro"] += count * blocks[cell]
        elif cell in fixed:
            table[f"{cell} x {count} (configuration, {fixed[cell]} mW each)"]["macro"] += count * fixed[cell]
    for block in blocks:
        if not copies[block]:
            sys.exit(f"power_table: no copy of {block} in the layout")

    order = [unit for unit, _ in units + FLOW_CELLS] + sorted(key for key in table if key not in dict(units + FLOW_CELLS))
    lines = []
    totals = defaultdict(float)
    for unit in order:
        if unit not in table:
            continue
        values = [table[unit][group] for group in GROUPS]
        for group, value in zip(GROUPS, values):
            totals[group] += value
        lines.append([unit] + [f"{value:.2f}" if value else "" for value in values] + [f"{sum(values):.2f}"])
    total = sum(totals.values())
    if abs(total - figures["power_mw"]) > 0.01:
        sys.exit(f"power_table: the rows add up to {total:.3f} mW, sign-off gives {figures['power_mw']:.3f} mW")
    lines.append(["total"] + [f"{totals[group]:.2f}" for group in GROUPS] + [f"{total:.2f}"])

    widths = [max(len(HEADINGS[column]), *(len(line[column]) for line in lines)) for column in range(len(HEADINGS))]
    rule = "  ".join("=" * width for width in widths)
    print(f".. generated by scripts/power_table.py from run {args.run} ({args.level}); power in mW")
    print()
    print(rule)
    print("  ".join(heading.ljust(width) for heading, width in zip(HEADINGS, widths)).rstrip())
    print(rule)
    for line in lines:
        if line[0] == "total":
            print(rule.replace("=", "-"))
        print("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
