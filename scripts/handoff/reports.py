#!/usr/bin/env python3
"""Gather the hand-off sessions' logs into the model report and the reports document."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")


def fail(message):
    sys.exit(f"reports: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing input {path}")
    return path.read_text()


def verdict(text, name, path):
    if f"CHECK {name} PASS" not in text:
        fail(f"{path} has no passing verdict of {name}")


def flat_slacks(path, corner):
    text = read(path)
    verdict(text, f"clock_{corner.lower()}", path)
    found = {}
    for item in ("latest insertion", "earliest insertion", "skew", "setup slack", "hold slack"):
        match = re.search(rf"^{item}\s+(-?[\d.]+)", text, re.M)
        if not match:
            fail(f"no {item} in {path}")
        found[item] = float(match.group(1))
    return found


def model_slacks(path, corner):
    text = read(path)
    verdict(text, f"model_{corner.lower()}", path)
    match = re.search(rf"^model {corner} setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if not match:
        fail(f"no model slacks in {path}")
    return float(match.group(1)), float(match.group(2))


def model_vs_flat(arguments):
    rows = []
    for corner in arguments.corners:
        setup, hold = model_slacks(Path(arguments.model_dir) / f"model_{corner}.log", corner)
        flat = flat_slacks(Path(arguments.flat_dir) / f"clock_{corner}.log", corner)
        rows.append((corner, setup, flat["setup slack"], hold, flat["hold slack"]))
    lines = [
        f"# worst slack of htf_top in ps, func mode, run {arguments.run}",
        "# model: tiles as their Liberty view, top SPEF (scripts/handoff/model_timing.tcl)",
        "# flat: both netlists and SPEFs (make -f Makefile -f checks.mk DESIGN=htf_top check-clock)",
        f"{'corner':<7}{'setup model':>12}{'setup flat':>12}{'difference':>12}"
        f"{'hold model':>12}{'hold flat':>12}{'difference':>12}",
    ]
    for corner, setup, flat_setup, hold, flat_hold in rows:
        lines.append(f"{corner:<7}{setup:>12.2f}{flat_setup:>12.2f}{setup - flat_setup:>12.2f}"
                     f"{hold:>12.2f}{flat_hold:>12.2f}{hold - flat_hold:>12.2f}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


def parse_model_report(path):
    rows = {}
    for line in read(path).splitlines():
        fields = line.split()
        if len(fields) == 7 and fields[0] in CORNERS:
            rows[fields[0]] = [float(value) for value in fields[1:]]
    if not rows:
        fail(f"no rows in {path}")
    return rows


def parse_cell_update(path):
    text = read(path)
    verdict(text, "cell_update", path)
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines) if re.match(r"^pin\s+cell\s+vt\s+arrival$", line)), None)
    if start is None:
        fail(f"no path table in {path}")
    points = []
    for line in lines[start + 1:]:
        match = re.match(r"^(\S+)\s+(\S+)\s+(RVT|LVT|SLVT|other)\s+(-?[\d.]+)$", line)
        if not match:
            break
        points.append(match.groups())
    summary = next((line for line in lines if line.startswith("slack ")), None)
    match = summary and re.match(r"^slack (-?[\d.]+) ps, cells on the path: (.*)$", summary)
    if not points or not match:
        fail(f"unread path in {path}")
    header = next((line for line in lines if line.startswith("worst path to")), "")
    registers = next((line for line in lines if re.match(r"^\d+ registers", line)), "")
    return points, float(match.group(1)), match.group(2), header, registers


def parse_tile_clocks(path, corner):
    text = read(path)
    verdict(text, f"tile_clock_{corner.lower()}", path)
    rows = {}
    for match in re.finditer(rf"^tile {corner} (\S+) flops (\d+) latest (-?[\d.]+) earliest (-?[\d.]+) "
                             r"skew (-?[\d.]+)$", text, re.M):
        rows[match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)),
                                float(match.group(5)))
    if not rows:
        fail(f"no tile rows in {path}")
    return rows


def tile_orientations(def_path, block):
    found = {}
    for match in re.finditer(rf"^\s*- (\S+) {block} \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\w+)",
                             read(def_path), re.M):
        found[match.group(1).replace("\\", "")] = match.group(2)
    if not found:
        fail(f"no copy of {block} in {def_path}")
    return found


def parse_sdc_check(path):
    text = read(path)
    checks = []
    for block in re.split(r"(?=^\S+ \S+\.sdc at (?:SS|TT|FF), worst slack in ps$)", text, flags=re.M):
        head = re.match(r"^(\S+) (\S+)\.(func|shift)\.(SS|TT|FF)\.sdc at", block)
        if not head:
            continue
        items = {item: (before, after) for item, before, after in
                 re.findall(r"^(setup|hold)\s+(\S+)\s+(\S+)\s+ok$", block, re.M)}
        if set(items) != {"setup", "hold"} or f"CHECK sdc_{head.group(4).lower()} PASS" not in block:
            fail(f"the check of {head.group(2)}.{head.group(3)}.{head.group(4)}.sdc in {path} did not pass")
        checks.append((head.group(1), head.group(3), head.group(4), items["setup"], items["hold"]))
    if not checks:
        fail(f"no SDC check in {path}")
    return checks


def sdc_references(sdc_dir, design):
    found = []
    for corner in CORNERS:
        path = Path(sdc_dir) / f"{design}.func.{corner}.sdc"
        for match in re.finditer(r"^# port delays count from the clock at (\S+), (-?[\d.]+) late and "
                                 r"(-?[\d.]+) early$", read(path), re.M):
            found.append((design, corner, match.group(1), float(match.group(2)), float(match.group(3))))
    return found


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def document(arguments):
    run = arguments.run
    out = [
        "Hand-off reports",
        "================",
        "",
        "This file is generated by ``scripts/handoff/reports.py``, which",
        "``make reports`` runs after the sessions that make its figures. Every",
        f"figure is from run {run}, on the layouts that the flow of this commit",
        "builds. Edit the generator, not this file.",
        "",
    ]

    points, slack, mix, header, registers = parse_cell_update(arguments.cell_update)
    out += [
        "Cell update",
        "-----------",
        "",
        "The worst path into a layer-map or flag register of ``htf_tile`` is timed",
        "on the tile alone at SS, with the functional constraints and the tile's",
        "own SPEF (``make -f Makefile -f checks.mk DESIGN=htf_tile check-cell-update``).",
        f"Its slack is {slack:+.1f} ps, and the cells on it are {mix}. The class is",
        "read from the suffix of the cell name (``_R`` RVT, ``_L`` LVT, ``_SL``",
        "SLVT).",
        "",
    ]
    out += table(["pin", "cell", "class", "arrival (ps)"],
                 [(f"``{pin}``", f"``{cell}``", vt, arrival) for pin, cell, vt, arrival in points])
    out.append("")

    orientations = tile_orientations(arguments.top_def, "htf_tile")
    clocks = {corner: parse_tile_clocks(Path(arguments.report_dir) / f"tile_clock_{corner}.log", corner)
              for corner in CORNERS}
    copies = sorted(clocks["SS"], key=lambda name: [int(part) if part.isdigit() else part
                                                      for part in re.split(r"(\d+)", name)])
    out += [
        "Core clock at each tile",
        "-----------------------",
        "",
        "Insertion is counted from the ``clk`` port of ``htf_top`` to the clock pins",
        "of the tile's flops, flat over both levels with the SPEF of each level and",
        "the functional constraints' derates (``scripts/handoff/tile_clock.tcl``).",
        "Skew is the latest late arrival less the earliest early arrival within the",
        "copy, with no credit for the path that two flops share, as the own clock",
        "check counts it.",
        "",
    ]
    headers = ["copy", "orientation", "flops"]
    for corner in CORNERS:
        headers += [f"latest {corner}", f"skew {corner}"]
    rows = []
    for copy in copies:
        flops = clocks["SS"][copy][0]
        row = [f"``{copy}``", orientations.get(copy, "?"), str(flops)]
        for corner in CORNERS:
            if copy not in clocks[corner]:
                fail(f"no {corner} row for {copy}")
            row += [f"{clocks[corner][copy][1]:.1f}", f"{clocks[corner][copy][3]:.1f}"]
        rows.append(row)
    if set(orientations) != set(copies):
        fail("the copies in the DEF and in the clock sessions differ")
    out += table(headers, rows)
    out += ["", "Times are in ps.", ""]

    model = parse_model_report(arguments.model_report)
    out += [
        "Tile views against flat timing",
        "------------------------------",
        "",
        "The worst slack of ``htf_top`` in the functional mode, once with each tile",
        "as its Liberty view and the top's SPEF, as the top's flow and sign-off see",
        "it, and once flat over both levels with the netlist and SPEF of each, as",
        "the own clock check sees it. Both sessions use the router's timer, as the",
        "flow does, and read the netlists in the same order. That timer reads the",
        "port delays otherwise than OpenSTA (``tools/README.rst``), so its worst",
        "slacks differ from those of the constraint check below. A positive",
        "difference means that the views read more slack than flat timing.",
        "",
    ]
    rows = []
    for corner in ("SS", "TT", "FF"):
        if corner not in model:
            continue
        setup, flat_setup, setup_delta, hold, flat_hold, hold_delta = model[corner]
        rows.append([corner, f"{setup:.2f}", f"{flat_setup:.2f}", f"{setup_delta:+.2f}",
                     f"{hold:.2f}", f"{flat_hold:.2f}", f"{hold_delta:+.2f}"])
    out += table(["corner", "setup, views", "setup, flat", "difference",
                  "hold, views", "hold, flat", "difference"], rows)
    out += ["", "Times are in ps (``build/htf_top/reports/model_vs_flat.txt``).", ""]

    checks = []
    for path in arguments.sdc_checks:
        checks += parse_sdc_check(path)
    out += [
        "Hand-off constraints",
        "--------------------",
        "",
        "Each handed-off SDC was read without sign-off's helper, and its worst",
        "slacks are set against those of the project's constraints on the same",
        "netlist and SPEF (:doc:`integration`, Constraints).",
        "",
    ]
    rows = [[f"``{design}``", mode, corner, setup[0], setup[1], hold[0], hold[1]]
            for design, mode, corner, setup, hold in checks]
    out += table(["level", "mode", "corner", "setup, project", "setup, handed off",
                  "hold, project", "hold, handed off"], rows)
    out += ["", "Times are in ps. The port delays of each functional SDC count from the clock",
            "at the registers below, whose late and early arrivals were resolved into them.", ""]
    rows = []
    for design in ("htf_tile", "htf_top"):
        for name, corner, pin, late, early in sdc_references(Path(arguments.build) / design / "sdc", design):
            rows.append([f"``{name}``", corner, f"``{pin}``", f"{late:.1f}", f"{early:.1f}"])
    out += table(["level", "corner", "reference clock pin (func)", "late", "early"], rows)
    out.append("")
    Path(arguments.output).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("model-vs-flat")
    models.add_argument("--run", required=True)
    models.add_argument("--corners", nargs="+", required=True)
    models.add_argument("--model-dir", required=True)
    models.add_argument("--flat-dir", required=True)
    models.add_argument("--output", required=True)
    rst = commands.add_parser("rst")
    rst.add_argument("--run", required=True)
    rst.add_argument("--build", required=True)
    rst.add_argument("--cell-update", required=True)
    rst.add_argument("--report-dir", required=True)
    rst.add_argument("--top-def", required=True)
    rst.add_argument("--model-report", required=True)
    rst.add_argument("--sdc-checks", nargs="+", required=True)
    rst.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "model-vs-flat":
        model_vs_flat(arguments)
    else:
        document(arguments)


if __name__ == "__main__":
    main()
