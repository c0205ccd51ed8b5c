#!/usr/bin/env python3
"""Gather the hand-off sessions' logs into the model report and the reports document."""

import argparse
import re
import sys
import textwrap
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


def reported_verdict(text, name, path):
    """PASS, or FAIL with its reasons; a check that could not complete stops the report."""
    found = re.findall(rf"^CHECK {name} (PASS|FAIL: .*)$", text, re.M)
    if len(found) != 1:
        fail(f"{path} has no single verdict of {name}")
    if "cannot complete" in found[0]:
        fail(f"{name} in {path} did not run: {found[0]}")
    return found[0]


FLAT_ITEMS = ("latest insertion", "earliest insertion", "skew", "setup slack", "hold slack")


def flat_check(path, grade, corner):
    text = read(path)
    result = reported_verdict(text, f"clock_{corner.lower()}", path)
    match = re.search(rf"^clock \S+ at {corner}, period (-?[\d.]+) ps", text, re.M)
    if not match or abs(float(match.group(1)) - grade) > 0.01:
        fail(f"{path} was not timed at {grade} ps")
    found, limits = {}, {}
    for item in FLAT_ITEMS:
        match = re.search(rf"^{item}\s+(-?[\d.]+)\s+(?:([<>]= -?[\d.]+)\s+)?(ok|FAIL|report)\s*$", text, re.M)
        if not match:
            fail(f"no {item} in {path}")
        found[item] = float(match.group(1))
        limits[item] = match.group(2)
    # the grade and corner are columns of the table
    found["verdict"] = re.sub(rf" at {corner} and [\d.]+ ps", "", result)
    return found, limits


def model_slacks(path, corner):
    text = read(path)
    verdict(text, f"model_{corner.lower()}", path)
    match = re.search(rf"^model {corner} setup (-?[\d.]+) hold (-?[\d.]+)$", text, re.M)
    if not match:
        fail(f"no model slacks in {path}")
    return float(match.group(1)), float(match.group(2))


def model_vs_flat(arguments):
    rows = []
    limits = {}
    for grade in arguments.grades:
        for corner in arguments.corners:
            setup, hold = model_slacks(Path(arguments.model_dir) / f"model_{grade}_{corner}.log", corner)
            flat, found = flat_check(Path(arguments.flat_dir) / f"clock_{grade}_{corner}.log", grade, corner)
            if limits.setdefault(grade, found) != found:
                fail(f"the flat check's limits at {grade} ps differ between corners")
            rows.append((grade, corner, setup, flat["setup slack"], hold, flat["hold slack"],
                         flat["latest insertion"], flat["skew"], flat["verdict"]))
    lines = [
        f"# worst slack of htf_top in ps, func mode, run {arguments.run}",
        "# model: tiles as their Liberty view, top SPEF (scripts/handoff/model_timing.tcl)",
        "# flat: both netlists and SPEFs (make -f Makefile -f checks.mk DESIGN=htf_top check-clock)",
    ]
    for grade, found in limits.items():
        items = ", ".join(f"{item} {limit}" for item, limit in found.items() if limit)
        lines.append(f"# flat limits at {grade} ps: {items}")
    lines.append(f"{'grade':<6}{'corner':<7}{'setup model':>12}{'setup flat':>12}{'difference':>12}"
                 f"{'hold model':>12}{'hold flat':>12}{'difference':>12}{'insertion':>11}{'skew':>8}  flat check")
    for grade, corner, setup, flat_setup, hold, flat_hold, insertion, skew, result in rows:
        lines.append(f"{grade:<6}{corner:<7}{setup:>12.2f}{flat_setup:>12.2f}{setup - flat_setup:>12.2f}"
                     f"{hold:>12.2f}{flat_hold:>12.2f}{hold - flat_hold:>12.2f}{insertion:>11.1f}{skew:>8.1f}"
                     f"  {result}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")


def parse_model_report(path, grades):
    rows = {}
    limits = {}
    for line in read(path).splitlines():
        match = re.match(r"^# flat limits at (\d+) ps: (.*)$", line)
        if match:
            limits[int(match.group(1))] = dict(re.findall(r"([a-z ]+?) ([<>]= -?[\d.]+)(?:, |$)", match.group(2)))
            continue
        fields = line.split(None, 10)
        if len(fields) == 11 and fields[0].isdigit() and fields[1] in CORNERS:
            if not re.match(r"^(PASS|FAIL: .+)$", fields[10]):
                fail(f"no verdict of the flat check in {path}: {line}")
            rows[int(fields[0]), fields[1]] = [float(value) for value in fields[2:10]] + [fields[10]]
    for grade in grades:
        if not any(key[0] == grade for key in rows) or grade not in limits:
            fail(f"no rows or limits at {grade} ps in {path}")
    return rows, limits


def parse_cell_update(path, grades):
    """The worst path at each grade, from the block that follows the grade's own line."""
    blocks = re.split(r"^grade (\d+) ps$", read(path), flags=re.M)
    found = {int(grade): text for grade, text in zip(blocks[1::2], blocks[2::2])}
    if set(found) != set(grades) or len(blocks) != 2 * len(grades) + 1:
        fail(f"{path} does not give one run at each of {', '.join(map(str, grades))} ps")
    return {grade: cell_update_path(found[grade], f"{path} at {grade} ps") for grade in grades}


def cell_update_path(text, path):
    result = reported_verdict(text, "cell_update", path)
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
    return points, float(match.group(1)), match.group(2), header, registers, result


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
        head = re.match(r"^(\S+) (\S+\.(func|shift)(?:\.(\d+))?\.(SS|TT|FF))\.sdc at", block)
        if not head:
            continue
        design, name, mode, grade, corner = head.groups()
        items = {item: (before, after) for item, before, after in
                 re.findall(r"^(setup|hold)\s+(\S+)\s+(\S+)\s+ok$", block, re.M)}
        if set(items) != {"setup", "hold"} or f"CHECK sdc_{corner.lower()} PASS" not in block:
            fail(f"the check of {name}.sdc in {path} did not pass")
        if (mode == "func") != (grade is not None):
            fail(f"{name}.sdc in {path} is not named by mode, grade and corner")
        checks.append((design, mode, int(grade) if grade else None, corner, items["setup"], items["hold"]))
    if not checks:
        fail(f"no SDC check in {path}")
    return checks


def sdc_references(sdc_dir, design, grade, corners):
    found = []
    for corner in corners:
        path = Path(sdc_dir) / f"{design}.func.{grade}.{corner}.sdc"
        for match in re.finditer(r"^# port delays count from the clock at (\S+), (-?[\d.]+) late and "
                                 r"(-?[\d.]+) early$", read(path), re.M):
            found.append((design, grade, corner, match.group(1), float(match.group(2)), float(match.group(3))))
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


def parse_tile_timing(report_dir, grade, corner):
    flat_path = Path(report_dir) / f"tile_path_{grade}_{corner}.log"
    alone_path = Path(report_dir) / f"tile_alone_{grade}_{corner}.log"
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
    for side, path in (("flat", flat_path), ("alone", alone_path)):
        if abs(result[side][0]["period"] - grade) > 0.01:
            fail(f"{path} was timed at {result[side][0]['period']:g} ps, not at {grade} ps")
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
        "(``scripts/handoff/tile_alone.tcl``). Both sessions run at each speed grade",
        "and use the router's timer and the derates of the functional constraints.",
        "Register names are those within the tile.",
        "",
    ]
    rows = []
    for (grade, corner), result in timing.items():
        alone, flat = result["alone"][0]["slack"], result["flat"][0]["slack"]
        rows.append([str(grade), corner, f"``{result['copy']}``", f"``{result['launch']}``",
                     f"``{result['capture']}``", fmt(alone), fmt(flat), fmt(flat - alone, True),
                     fmt(result["worst"])])
    out += table(["grade", "corner", "copy", "launch", "capture", "alone", "flat", "difference",
                  "tile's worst, alone"], rows)
    out += ["", "The grade is the core period and slacks are in ps. The last column is the worst",
            "setup slack of the tile alone in the same session, on any path.", ""]

    first = {}
    for (grade, corner), result in timing.items():
        alone, alone_stages, alone_windows = result["alone"]
        flat, flat_stages, flat_windows = result["flat"]
        where = f"{corner} and {grade} ps"
        earlier = first.setdefault(corner, (grade, result))
        if earlier[0] != grade and same_path(earlier[1], result):
            out += [f"At {where} the path is the one of {earlier[0]} ps, and every part but the period",
                    f"is the same, so the slack is {fmt(alone['slack'])} ps alone and {fmt(flat['slack'])} ps flat.", ""]
            continue
        out += [f"Parts of the path at {where}, in ps. A part's effect is what it adds to the",
                "slack of flat timing against that of the tile alone.", ""]
        rows = []
        total = 0.0
        for name, label, sign in PARTS:
            effect = sign * (flat[name] - alone[name])
            total += effect
            rows.append([label, fmt(alone[name]), fmt(flat[name]), fmt(effect, True)])
        rows.append(["slack", fmt(alone["slack"]), fmt(flat["slack"]), fmt(flat["slack"] - alone["slack"], True)])
        if abs(total - (flat["slack"] - alone["slack"])) > 0.05:
            fail(f"the effects at {where} add up to {total:.3f}")
        out += table(["part", "alone", "flat", "effect"], rows)
        top_tree = flat["pin_early"] - alone["pin_early"] - flat["pin_late"] + alone["pin_late"]
        out += ["",
                f"At {where} the late and the early clock at the tile pin lie "
                f"{fmt(flat['pin_late'] - flat['pin_early'])} ps apart flat and "
                f"{fmt(alone['pin_late'] - alone['pin_early'])} ps alone,",
                f"which costs {fmt(top_tree, True)} ps, while the credit for the common clock path grows by "
                f"{fmt(flat['crpr'] - alone['crpr'], True)} ps.",
                f"The clock slew at the pin is {alone['pin_slew']:.1f} ps alone and {flat['pin_slew']:.1f} ps flat.", ""]

        changes = []
        for (pin, cell, before), (_, _, after) in zip(stage_delays(alone_stages), stage_delays(flat_stages)):
            changes.append((pin, cell, before, after, after - before))
        shown = [change for change in changes if abs(change[4]) >= 0.5]
        rest = sum(change[4] for change in changes if abs(change[4]) < 0.5)
        if not shown:
            out += [f"No gate or wire of the data path changes its delay by 0.5 ps or more at {where}",
                    f"(all of them together {fmt(rest, True)} ps).", ""]
            continue
        rows = [[f"``{pin}``", f"``{cell}``", fmt(before), fmt(after), fmt(delta, True)]
                for pin, cell, before, after, delta in shown]
        rows.append(["every other stage", "", "", "", fmt(rest, True)])
        out += [f"Gates and wires of the data path at {where} whose delay changes by 0.5 ps or",
                "more, each by the pin where it ends (ps).", ""]
        out += table(["to pin", "cell", "alone", "flat", "change"], rows)
        out.append("")

        largest = max(changes, key=lambda change: change[4])
        inputs = [pin for pin, _, _ in alone_stages]
        gate_input = inputs[inputs.index(largest[0]) - 1]
        gate = gate_input.rsplit("/", 1)[0]
        pins = [pin for pin in alone_windows if pin.rsplit("/", 1)[0] == gate]
        if largest[4] >= 0.5 and gate_input in alone_windows and pins:
            out += [f"Arrival windows at the inputs of ``{gate}`` at {where}, the stage that",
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


def same_path(one, other):
    """Same registers and gates, and the same parts but the period and the slack."""
    if any(one[key] != other[key] for key in ("copy", "launch", "capture")):
        return False
    for side in ("flat", "alone"):
        parts, stages, windows = one[side]
        other_parts, other_stages, other_windows = other[side]
        if stages != other_stages or windows != other_windows:
            return False
        if any(abs(parts[name] - other_parts[name]) > 0.005 for name in parts if name not in ("period", "slack")):
            return False
    return True


def tile_pin_section(timing, grades):
    # the clock at the pins does not depend on the period, which the sessions
    # of the other grades must bear out
    first = grades[0]
    by_corner = {corner: result for (grade, corner), result in timing.items() if grade == first}
    for (grade, corner), result in timing.items():
        reference = by_corner[corner]
        same = result["assumed"] == reference["assumed"] and result["pins"].keys() == reference["pins"].keys() \
            and all(abs(a - b) <= 0.002 for copy in result["pins"]
                    for a, b in zip(result["pins"][copy], reference["pins"][copy]))
        if not same:
            fail(f"the clock at the tile pins at {corner} differs between {first} and {grade} ps")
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
        "The sessions of every grade give the same clock.",
        "",
    ]
    headers = ["pin"]
    for corner in by_corner:
        headers += [f"arrival {corner}", f"slew {corner}"]
    rows = [["tile alone, own constraints"] + [cell for result in by_corner.values()
                              for cell in (f"{result['assumed'][0]:.1f} / {result['assumed'][1]:.1f}",
                                           f"{result['assumed'][2]:.1f}")]]
    copies = sorted(next(iter(by_corner.values()))["pins"],
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for copy in copies:
        row = [f"``{copy}``"]
        for corner, result in by_corner.items():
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


def limit_words(limit):
    relation, value = limit.split()
    return f"{'at most' if relation == '<=' else 'at least'} {value} ps"


def document(arguments):
    run = arguments.run
    grades = arguments.grades
    corners = arguments.corners
    grade_words = " and ".join(f"{grade} ps" for grade in grades)
    out = [
        "Hand-off reports",
        "================",
        "",
        "This file is generated by ``scripts/handoff/reports.py``, which",
        "``make reports`` runs after the sessions that make its figures. Every",
        f"figure is from run {run}, on the layouts that the flow of this commit",
        f"builds. One layout of each level serves both speed grades, with core",
        f"periods of {grade_words}, and every session whose result depends on the",
        "period runs at each.",
        "Edit the generator, not this file.",
        "",
    ]

    paths = parse_cell_update(arguments.cell_update, grades)
    out += [
        "Cell update",
        "-----------",
        "",
        "The worst path into a layer-map or flag register of ``htf_tile`` is timed",
        "on the tile alone at SS, at each grade, with the functional constraints and",
        "the tile's own SPEF (``make -f Makefile -f checks.mk DESIGN=htf_tile check-cell-update``).",
        "The class of a cell is read from the suffix of its name (``_R`` RVT, ``_L``",
        "LVT, ``_SL`` SLVT).",
        "",
    ]
    rows = [[str(grade), f"{slack:+.1f}", mix, result]
            for grade, (_, slack, mix, _, _, result) in paths.items()]
    out += table(["grade", "slack (ps)", "cells on the path", "check"], rows)
    out.append("")
    point_lists = [points for points, *_ in paths.values()]
    if all(points == point_lists[0] for points in point_lists):
        out += ["The path and its arrivals are the same at every grade.", ""]
        shown = {None: point_lists[0]}
    else:
        shown = {grade: points for grade, (points, *_) in paths.items()}
    for grade, points in shown.items():
        if grade is not None:
            out += [f"The path at {grade} ps.", ""]
        out += table(["pin", "cell", "class", "arrival (ps)"],
                     [(f"``{pin}``", f"``{cell}``", vt, arrival) for pin, cell, vt, arrival in points])
        out.append("")

    orientations = tile_orientations(arguments.top_def, "htf_tile")
    clocks = {corner: parse_tile_clocks(Path(arguments.report_dir) / f"tile_clock_{corner}.log", corner)
              for corner in corners}
    copies = sorted(clocks[corners[0]], key=lambda name: [int(part) if part.isdigit() else part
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
        "check counts it. The arrivals do not depend on the core period, so these",
        "sessions run once.",
        "",
    ]
    headers = ["copy", "orientation", "flops"]
    for corner in corners:
        headers += [f"latest {corner}", f"skew {corner}"]
    rows = []
    for copy in copies:
        flops = clocks[corners[0]][copy][0]
        row = [f"``{copy}``", orientations.get(copy, "?"), str(flops)]
        for corner in corners:
            if copy not in clocks[corner]:
                fail(f"no {corner} row for {copy}")
            row += [f"{clocks[corner][copy][1]:.1f}", f"{clocks[corner][copy][3]:.1f}"]
        rows.append(row)
    if set(orientations) != set(copies):
        fail("the copies in the DEF and in the clock sessions differ")
    out += table(headers, rows)
    out += ["", "Times are in ps.", ""]

    model, limits = parse_model_report(arguments.model_report, grades)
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
    for (grade, corner), values in model.items():
        setup, flat_setup, setup_delta, hold, flat_hold, hold_delta = values[:6]
        rows.append([str(grade), corner, f"{setup:.2f}", f"{flat_setup:.2f}", f"{setup_delta:+.2f}",
                     f"{hold:.2f}", f"{flat_hold:.2f}", f"{hold_delta:+.2f}"])
    out += table(["grade", "corner", "setup, views", "setup, flat", "difference",
                  "hold, views", "hold, flat", "difference"], rows)
    out += ["", "Times are in ps (``build/htf_top/reports/model_vs_flat.txt``).", ""]

    text = ("The flat sessions are those of the own clock check, whose figures and verdict at each "
            "grade and corner are below. A failed check is reported here and does not stop this file.")
    for grade in grades:
        found = limits[grade]
        missing = [item for item in ("latest insertion", "skew", "setup slack", "hold slack") if item not in found]
        if missing:
            fail(f"no limit of {', '.join(missing)} at {grade} ps in {arguments.model_report}")
        text += (f" At {grade} ps the check requires a latest insertion of {limit_words(found['latest insertion'])},"
                 f" a skew of {limit_words(found['skew'])}, a setup slack of {limit_words(found['setup slack'])}"
                 f" and a hold slack of {limit_words(found['hold slack'])}.")
    out += textwrap.wrap(text, 78) + [""]
    rows = []
    for (grade, corner), values in model.items():
        _, flat_setup, _, _, flat_hold, _, insertion, skew, result = values
        rows.append([str(grade), corner, f"{insertion:.1f}", f"{skew:.1f}", f"{flat_setup:.1f}",
                     f"{flat_hold:.1f}", result])
    out += table(["grade", "corner", "latest insertion", "skew", "setup slack", "hold slack", "check"], rows)
    out += ["", "Times are in ps.", ""]

    checks = []
    for path in arguments.sdc_checks:
        checks += parse_sdc_check(path)
    for design in ("htf_tile", "htf_top"):
        for grade in grades:
            found = {corner for level, mode, check_grade, corner, _, _ in checks
                     if level == design and mode == "func" and check_grade == grade}
            if not found >= set(corners):
                fail(f"no check of the functional SDC of {design} at {grade} ps at every corner")
    out += [
        "Hand-off constraints",
        "--------------------",
        "",
        "Each handed-off SDC was read without sign-off's helper, and its worst",
        "slacks are set against those of the project's constraints on the same",
        "netlist and SPEF (:doc:`integration`, Constraints). The functional mode",
        "is handed off at each grade, and the shift mode, whose clock is the scan",
        "clock, once.",
        "",
    ]
    rows = [[f"``{design}``", mode, str(grade) if grade else "-", corner, setup[0], setup[1], hold[0], hold[1]]
            for design, mode, grade, corner, setup, hold in checks]
    out += table(["level", "mode", "grade", "corner", "setup, project", "setup, handed off",
                  "hold, project", "hold, handed off"], rows)
    out += ["", "Times are in ps. The port delays of each functional SDC count from the clock",
            "at the registers below, whose late and early arrivals were resolved into them.", ""]
    # a reference that every grade shares is listed once
    references = {}
    for design in ("htf_tile", "htf_top"):
        for grade in grades:
            for name, _, corner, pin, late, early in sdc_references(Path(arguments.build) / design / "sdc",
                                                                    design, grade, corners):
                references.setdefault((name, corner, pin, f"{late:.1f}", f"{early:.1f}"), []).append(str(grade))
    rows = [[f"``{name}``", ", ".join(found), corner, f"``{pin}``", late, early]
            for (name, corner, pin, late, early), found in references.items()]
    out += table(["level", "grades", "corner", "reference clock pin (func)", "late", "early"], rows)
    out.append("")

    timing = {(grade, corner): parse_tile_timing(arguments.report_dir, grade, corner)
              for grade in grades for corner in corners}
    out += tile_path_section(run, timing)
    out += tile_pin_section(timing, grades)
    Path(arguments.output).write_text("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("model-vs-flat")
    models.add_argument("--run", required=True)
    models.add_argument("--grades", nargs="+", type=int, required=True)
    models.add_argument("--corners", nargs="+", choices=CORNERS, required=True)
    models.add_argument("--model-dir", required=True)
    models.add_argument("--flat-dir", required=True)
    models.add_argument("--output", required=True)
    rst = commands.add_parser("rst")
    rst.add_argument("--run", required=True)
    rst.add_argument("--build", required=True)
    rst.add_argument("--grades", nargs="+", type=int, required=True)
    rst.add_argument("--corners", nargs="+", choices=CORNERS, required=True)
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
