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


PARTS = (
    # name, label, sign in the slack
    ("period", "period", 1),
    ("pin_late", "launch clock at the tile pin (late)", -1),
    ("tree_late", "launch clock from the pin to the register (late)", -1),
    ("data", "data path from the launch clock pin", -1),
    ("pin_early", "capture clock at the tile pin (early)", 1),
    ("tree_early", "capture clock from the pin to the register (early)", 1),
    ("crpr", "credit for the common clock path", 1),
    ("setup", "setup time", -1),
    ("uncertainty", "setup uncertainty", -1),
)
NUMBER = r"-?\d+\.\d+"
TIMING_LINES = {
    "pin": rf"^pin (SS|TT|FF) (\S+) late ({NUMBER}) early ({NUMBER}) slew ({NUMBER})$",
    "port": rf"^port (SS|TT|FF) alone slew ({NUMBER})$",
    "path": r"^path (SS|TT|FF) copy (\S+) launch (\S+) capture (\S+)$",
    "part": rf"^part (SS|TT|FF) (flat|alone) (\w+) ({NUMBER})$",
    "stage": rf"^stage (SS|TT|FF) (flat|alone) (\S+) (\S+) ({NUMBER})$",
    "window": rf"^window (SS|TT|FF) (flat|alone) (\S+) (path|side) (?:early ({NUMBER}) late ({NUMBER})|none)$",
    "between": rf"^between (SS|TT|FF) alone ({NUMBER})$",
    "worst": rf"^worst (SS|TT|FF) alone ({NUMBER})$",
}


def parse_timing_log(path, name, corner):
    """Every line that starts with a key of the sessions must be read, or the report stops."""
    text = read(path)
    verdict(text, f"{name}_{corner.lower()}", path)
    found = {key: [] for key in TIMING_LINES}
    for line in text.splitlines():
        key = line.split(" ", 1)[0]
        if key not in TIMING_LINES:
            continue
        match = re.match(TIMING_LINES[key], line)
        if not match or match.group(1) != corner:
            fail(f"unread line in {path}: {line}")
        found[key].append(match.groups()[1:])
    return found


def session_parts(lines, side, path):
    parts = {name: float(value) for label, name, value in lines["part"] if label == side}
    expected = {name for name, _, _ in PARTS} | {"slack", "pin_slew"}
    if set(parts) != expected:
        fail(f"{path} gives the parts {sorted(parts)}")
    total = sum(sign * parts[name] for name, _, sign in PARTS)
    if abs(total - parts["slack"]) > 0.02:
        fail(f"the parts in {path} add up to {total:.3f}, not to the slack {parts['slack']:.3f}")
    stages = [(pin, cell, float(arrival)) for label, pin, cell, arrival in lines["stage"] if label == side]
    windows = {pin: (kind, early, late) for label, pin, kind, early, late in lines["window"] if label == side}
    if len(stages) < 3:
        fail(f"no stages in {path}")
    return parts, stages, windows


def parse_tile_timing(report_dir, corner):
    flat_path = Path(report_dir) / f"tile_path_{corner}.log"
    alone_path = Path(report_dir) / f"tile_alone_{corner}.log"
    flat = parse_timing_log(flat_path, "tile_path", corner)
    alone = parse_timing_log(alone_path, "tile_alone", corner)
    if len(flat["path"]) != 1 or not flat["pin"]:
        fail(f"no path or no tile pins in {flat_path}")
    if len(alone["pin"]) != 1 or len(alone["between"]) != 1 or len(alone["worst"]) != 1:
        fail(f"no pin, no path between the registers or no worst slack in {alone_path}")
    result = {
        "copy": flat["path"][0][0], "launch": flat["path"][0][1], "capture": flat["path"][0][2],
        "pins": {copy: tuple(float(value) for value in values) for copy, *values in flat["pin"]},
        "assumed": tuple(float(value) for value in alone["pin"][0][1:]),
        "between": float(alone["between"][0][0]), "worst": float(alone["worst"][0][0]),
    }
    result["flat"] = session_parts(flat, "flat", flat_path)
    result["alone"] = session_parts(alone, "alone", alone_path)
    if [pin for pin, _, _ in result["flat"][1]] != [pin for pin, _, _ in result["alone"][1]]:
        fail(f"the path on the tile alone takes other pins than flat at {corner}")
    return result


def stage_delays(stages):
    """Delay of each gate and wire on the path, keyed by the pin where it ends."""
    return [(pin, cell, arrival - before) for (_, _, before), (pin, cell, arrival) in zip(stages, stages[1:])]


def fmt(value, sign=False, digits=2):
    value = round(value, digits) + 0.0
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def tile_path_section(run, timing):
    out = [
        "Tile path within the top",
        "------------------------",
        "",
        f"In run {run}, the worst setup path of the functional mode whose launch and capture",
        "registers lie in the same tile copy is found flat over both levels, with",
        "the netlist and SPEF of each level (``scripts/handoff/tile_path.tcl``).",
        "The same registers, through the same gates, are then timed on the tile",
        "alone with the tile's own constraints and SPEF",
        "(``scripts/handoff/tile_alone.tcl``). Both sessions use the router's timer",
        "and the derates of the functional constraints. Register names are those",
        "within the tile.",
        "",
    ]
    rows = []
    for corner, result in timing.items():
        alone, flat = result["alone"][0]["slack"], result["flat"][0]["slack"]
        rows.append([corner, f"``{result['copy']}``", f"``{result['launch']}``", f"``{result['capture']}``",
                     fmt(alone), fmt(flat), fmt(flat - alone, True), fmt(result["worst"])])
    out += table(["corner", "copy", "launch", "capture", "alone", "flat", "difference", "tile's worst, alone"],
                 rows)
    out += ["", "Slacks are in ps. The last column is the worst setup slack of the tile alone in",
            "the same session, on any path.", ""]

    for corner, result in timing.items():
        alone, alone_stages, alone_windows = result["alone"]
        flat, flat_stages, flat_windows = result["flat"]
        out += [f"Parts of the path at {corner} in ps. A part's effect is what it adds to the",
                "slack of flat timing against that of the tile alone.", ""]
        rows = []
        total = 0.0
        for name, label, sign in PARTS:
            effect = sign * (flat[name] - alone[name])
            total += effect
            rows.append([label, fmt(alone[name]), fmt(flat[name]), fmt(effect, True)])
        rows.append(["slack", fmt(alone["slack"]), fmt(flat["slack"]), fmt(flat["slack"] - alone["slack"], True)])
        if abs(total - (flat["slack"] - alone["slack"])) > 0.05:
            fail(f"the effects at {corner} add up to {total:.3f}")
        out += table(["part", "alone", "flat", "effect"], rows)
        top_tree = flat["pin_early"] - alone["pin_early"] - flat["pin_late"] + alone["pin_late"]
        out += ["",
                f"At {corner} the late and the early clock at the tile pin lie {fmt(flat['pin_late'] - flat['pin_early'])} ps "
                f"apart flat and {fmt(alone['pin_late'] - alone['pin_early'])} ps alone,",
                f"which costs {fmt(top_tree, True)} ps, while the credit for the common clock path grows by "
                f"{fmt(flat['crpr'] - alone['crpr'], True)} ps.",
                f"The clock slew at the pin is {alone['pin_slew']:.1f} ps alone and {flat['pin_slew']:.1f} ps flat.", ""]

        changes = []
        for (pin, cell, before), (_, _, after) in zip(stage_delays(alone_stages), stage_delays(flat_stages)):
            changes.append((pin, cell, before, after, after - before))
        shown = [change for change in changes if abs(change[4]) >= 0.5]
        rest = sum(change[4] for change in changes if abs(change[4]) < 0.5)
        if not shown:
            out += [f"No gate or wire of the data path changes its delay by 0.5 ps or more at {corner}",
                    f"(all of them together {fmt(rest, True)} ps).", ""]
            continue
        rows = [[f"``{pin}``", f"``{cell}``", fmt(before), fmt(after), fmt(delta, True)]
                for pin, cell, before, after, delta in shown]
        rows.append(["every other stage", "", "", "", fmt(rest, True)])
        out += [f"Gates and wires of the data path at {corner} whose delay changes by 0.5 ps or",
                "more, each by the pin where it ends (ps).", ""]
        out += table(["to pin", "cell", "alone", "flat", "change"], rows)
        out.append("")

        largest = max(changes, key=lambda change: change[4])
        inputs = [pin for pin, _, _ in alone_stages]
        gate_input = inputs[inputs.index(largest[0]) - 1]
        gate = gate_input.rsplit("/", 1)[0]
        pins = [pin for pin in alone_windows if pin.rsplit("/", 1)[0] == gate]
        if largest[4] >= 0.5 and gate_input in alone_windows and pins:
            out += [f"Arrival windows at the inputs of ``{gate}`` at {corner}, the stage that",
                    "grows most, as the earliest and latest edge of either sense (ps).", ""]
            rows = []
            for pin in pins:
                kind, early, late = alone_windows[pin]
                flat_window = flat_windows.get(pin)
                if not flat_window:
                    fail(f"no flat window at {pin}")
                cells = [fmt(float(value), digits=1) if value else "-"
                         for value in (early, late, flat_window[1], flat_window[2])]
                rows.append([f"``{pin}``", "on the path" if kind == "path" else "other input", *cells])
            out += table(["pin", "role", "early alone", "late alone", "early flat", "late flat"], rows)
            out.append("")
    return out


def tile_pin_section(timing):
    out = [
        "Clock at the tile pins",
        "----------------------",
        "",
        "The clock at the ``clk`` pin of each tile copy, flat over both levels with the",
        "SPEF of each level and the functional constraints' derates, beside the clock",
        "that the tile's own constraints give at the same pin when the tile is timed",
        "alone. Each figure is read at the load of the pin's net, the input of the",
        "tile's root clock buffer. Arrival is counted from the ``clk`` port of the",
        "level that is timed, late over early, and the slew is the late rising one.",
        "",
    ]
    headers = ["pin"]
    for corner in timing:
        headers += [f"arrival {corner}", f"slew {corner}"]
    rows = [["tile alone, own constraints"] + [cell for result in timing.values()
                              for cell in (f"{result['assumed'][0]:.1f} / {result['assumed'][1]:.1f}",
                                           f"{result['assumed'][2]:.1f}")]]
    copies = sorted(next(iter(timing.values()))["pins"],
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for copy in copies:
        row = [f"``{copy}``"]
        for corner, result in timing.items():
            if copy not in result["pins"]:
                fail(f"no {corner} clock for {copy}")
            late, early, slew = result["pins"][copy]
            row += [f"{late:.1f} / {early:.1f}", f"{slew:.1f}"]
        rows.append(row)
    out += table(headers, rows)
    out += ["", "Times are in ps.", ""]
    return out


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

    timing = {corner: parse_tile_timing(arguments.report_dir, corner) for corner in CORNERS}
    out += tile_path_section(run, timing)
    out += tile_pin_section(timing)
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
