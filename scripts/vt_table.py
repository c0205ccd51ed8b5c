import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

FLAVOURS = ("RVT", "LVT", "SLVT")
SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
ASAP7_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                "tri", "parameter", "localparam", "defparam"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^({NAME})\s+({NAME}(?:\s*\[\d+\])?)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(rf"\.({NAME})\s*\(\s*([^()]*?)\s*\)", re.S)
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"missing input {path}")
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


# a small reader of Liberty groups and attributes, enough for leakage,
# pin directions and the delay tables
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    text = re.sub(r"^(\s*\w+\s*:[^;\n{}]*?)\s*$", r"\1;", text, flags=re.M)
    tokens = LIBERTY_TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [word.strip('"') for word in tokens[position + 2:close] if word != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, args)
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root


class Cell:
    def __init__(self, group):
        self.name = group.args[0]
        self.leakage = cell_leakage(group)
        self.outputs = set()
        self.inputs = []
        self.sequential = bool(group.children("ff") or group.children("latch")
                               or group.children("statetable") or "clock_gating_integrated_cell" in group.attributes)
        self.arcs = {}
        for pin in group.children("pin"):
            direction = pin.attributes.get("direction")
            for name in pin.args:
                if direction == "output":
                    self.outputs.add(name)
                elif direction == "input":
                    self.inputs.append(name)
            for timing in pin.children("timing"):
                related = timing.attributes.get("related_pin", "")
                kind = timing.attributes.get("timing_type", "combinational")
                if kind not in ("combinational", "rising_edge"):
                    continue
                tables = {table.kind: table for table in timing.groups if table.kind in ("cell_rise", "cell_fall")}
                if tables:
                    self.arcs[(related, pin.args[0])] = tables


def cell_leakage(group):
    if "cell_leakage_power" in group.attributes:
        return float(group.attributes["cell_leakage_power"])
    plain = [float(item.attributes["value"]) for item in group.children("leakage_power")
             if "when" not in item.attributes]
    if plain:
        return sum(plain)
    states = defaultdict(float)
    for item in group.children("leakage_power"):
        states[item.attributes["when"]] += float(item.attributes["value"])
    return sum(states.values()) / len(states) if states else 0.0


def read_libraries(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(open_text(path))
        for library in root.children("library"):
            unit = library.attributes.get("leakage_power_unit", "1pW")
            if unit != "1pW":
                raise InputError(f"leakage unit {unit} in {path}, 1pW expected")
            for group in library.children("cell"):
                cells[group.args[0]] = Cell(group)
    if not cells:
        raise InputError("no cells in the Liberty files")
    return cells


def table_value(table, slew, load):
    def axis(name):
        return [float(value) for value in " ".join(table.attributes[name]).replace(",", " ").split()]

    def bracket(values, point):
        for index in range(len(values) - 1):
            if point <= values[index + 1] or index == len(values) - 2:
                low, high = values[index], values[index + 1]
                return index, (point - low) / (high - low)

    first, second = axis("index_1"), axis("index_2")
    rows = [[float(value) for value in row.replace(",", " ").split()] for row in table.attributes["values"]]
    row, across = bracket(first, slew)
    column, down = bracket(second, load)
    top = rows[row][column] + (rows[row][column + 1] - rows[row][column]) * down
    bottom = rows[row + 1][column] + (rows[row + 1][column + 1] - rows[row + 1][column]) * down
    return top + (bottom - top) * across


def arc_delay(cell, slew, load):
    if not cell.arcs:
        raise InputError(f"no delay arc in {cell.name}")
    clock_arcs = [arc for arc in cell.arcs if arc[0] in ("CLK", "CK")]
    if clock_arcs:
        arc = sorted(clock_arcs)[0]
    else:
        first = cell.inputs[0] if cell.inputs else None
        arc = next((arc for arc in sorted(cell.arcs) if arc[0] == first), sorted(cell.arcs)[0])
    tables = cell.arcs[arc]
    values = [table_value(table, slew, load) for table in tables.values()]
    return arc, sum(values) / len(values)


def compare_cells(args):
    leakage_cells = read_libraries(args.leakage_liberty)
    delay_cells = read_libraries(args.delay_liberty)
    print(f"leakage at the leakage corner (pW), delay at the delay corner (ps), "
          f"input slew {args.slew:g} ps")
    header = f"{'cell':10} {'arc':10} {'load fF':>7}"
    for flavour in FLAVOURS:
        header += f" {flavour + ' pW':>10}"
    for flavour in FLAVOURS:
        header += f" {flavour + ' ps':>8}"
    header += f" {'LVT/RVT':>8} {'SLVT/RVT':>8} {'SLVT/LVT':>8} {'dt LVT':>7} {'dt SLVT':>7}"
    print(header)
    for item in args.cells:
        base, _, load = item.partition(":")
        load = float(load) if load else args.load
        leakage = {}
        delay = {}
        arc = None
        for flavour, suffix in zip(FLAVOURS, ("R", "L", "SL")):
            name = f"{base}_ASAP7_75t_{suffix}"
            if name not in leakage_cells or name not in delay_cells:
                raise InputError(f"no {name} in the Liberty files")
            leakage[flavour] = leakage_cells[name].leakage
            arc, delay[flavour] = arc_delay(delay_cells[name], args.slew, load)
        line = f"{base:10} {arc[0] + '>' + arc[1]:10} {load:7g}"
        line += "".join(f" {leakage[flavour]:10.1f}" for flavour in FLAVOURS)
        line += "".join(f" {delay[flavour]:8.1f}" for flavour in FLAVOURS)
        line += f" {leakage['LVT'] / leakage['RVT']:8.2f} {leakage['SLVT'] / leakage['RVT']:8.2f}"
        line += f" {leakage['SLVT'] / leakage['LVT']:8.2f}"
        line += f" {delay['LVT'] / delay['RVT'] - 1:+7.0%} {delay['SLVT'] / delay['RVT'] - 1:+7.0%}"
        print(line)
    return 0


def read_netlist(path):
    text = open_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, a flat netlist has one")
    name, body = modules[0]
    instances = {}
    ports = set()
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            ports.update(word.strip() for word in re.sub(r"\[[^]]*\]", " ", statement[len(keyword):]).split(","))
            continue
        if keyword in DECLARATIONS:
            continue
        found = INSTANCE.match(statement)
        if not found:
            raise InputError(f"cannot read statement {statement[:60]!r} of {name}")
        pins = {pin: re.sub(r"\s+", "", net) for pin, net in CONNECTION.findall(found.group(3))}
        instances[found.group(2).strip()] = (found.group(1), pins)
    return name, instances, ports


def unit_of(instance, depth, merge_index):
    parts = instance.lstrip("\\").strip().split(".")
    if len(parts) < 2:
        return None
    unit = parts[:min(depth, len(parts) - 1)]
    if merge_index:
        unit = [re.sub(r"\[\d+\]", "[*]", part) for part in unit]
    return ".".join(unit)


def clock_network(instances, cells, clock_ports):
    sinks = defaultdict(list)
    for instance, (master, pins) in instances.items():
        for pin, net in pins.items():
            cell = cells.get(master)
            if cell and pin not in cell.outputs:
                sinks[net].append((instance, pin))
    found = set()
    queue = deque(clock_ports)
    seen = set(clock_ports)
    while queue:
        net = queue.popleft()
        for instance, pin in sinks[net]:
            master, pins = instances[instance]
            match = ASAP7_CELL.match(master)
            if not match or not CLOCK_CELL.match(match.group(1)):
                continue
            if match.group(1).startswith("ICG") and pin != "CLK":
                continue
            found.add(instance)
            for output in cells[master].outputs:
                net = pins.get(output)
                if net and net not in seen:
                    seen.add(net)
                    queue.append(net)
    return found


# named cells keep their module; every other cell joins the unit of the
# nearest named cell in its fanout, or failing that in its fanin
def assign_units(top, instances, cells, clock, depth, merge_index):
    units = {}
    drivers = {}
    sinks = defaultdict(list)
    for instance, (master, pins) in instances.items():
        outputs = cells[master].outputs if master in cells else set()
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = instance
            else:
                sinks[net].append(instance)
        if instance in clock:
            units[instance] = "clock network"
            continue
        unit = unit_of(instance, depth, merge_index)
        if unit:
            units[instance] = unit
        elif master in cells and cells[master].sequential:
            units[instance] = f"{top} own registers"

    def spread(neighbours):
        queue = deque(instance for instance in instances if instance in units and instance not in clock)
        while queue:
            instance = queue.popleft()
            for other in neighbours(instance):
                if other not in units:
                    units[other] = units[instance]
                    queue.append(other)

    def fanin(instance):
        master, pins = instances[instance]
        outputs = cells[master].outputs if master in cells else set()
        return [drivers[net] for pin, net in pins.items() if pin not in outputs and net in drivers]

    def fanout(instance):
        master, pins = instances[instance]
        outputs = cells[master].outputs if master in cells else set()
        return [other for pin, net in pins.items() if pin in outputs for other in sinks[net]]

    spread(fanin)
    spread(fanout)
    return units


def netlist_table(args):
    cells = read_libraries(args.liberty)
    top, instances, ports = read_netlist(args.netlist)
    missing = [port for port in args.clocks if port not in ports]
    if missing:
        raise InputError(f"no clock port {', '.join(missing)} in {top}")
    excluded = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.exclude]
    instances = {name: value for name, value in instances.items()
                 if not any(pattern.match(value[0]) for pattern in excluded)}
    clock = clock_network(instances, cells, args.clocks)
    units = assign_units(top, instances, cells, clock, args.depth, not args.keep_index)

    counts = defaultdict(Counter)
    leakage = defaultdict(Counter)
    others = Counter()
    for instance, (master, _) in instances.items():
        match = ASAP7_CELL.match(master)
        if not match:
            others[master] += 1
            continue
        if master not in cells:
            raise InputError(f"no Liberty cell {master}")
        unit = units.get(instance, "unassigned")
        flavour = SUFFIXES[match.group(2)]
        counts[unit][flavour] += 1
        leakage[unit][flavour] += cells[master].leakage
    if not counts:
        raise InputError("no standard cells found")

    def row(label, count, power):
        total = sum(count.values())
        line = f"{label:30} {total:7d}"
        line += "".join(f" {100.0 * count[flavour] / total:6.1f}%" for flavour in FLAVOURS)
        line += "".join(f" {power[flavour] * 1e-6:8.3f}" for flavour in FLAVOURS)
        line += f" {sum(power.values()) * 1e-6:8.3f}"
        return line

    print(f"threshold mix of {top} in {args.netlist}, leakage in uW from the given Liberty")
    header = f"{'unit':30} {'cells':>7}" + "".join(f" {flavour:>7}" for flavour in FLAVOURS)
    header += "".join(f" {flavour + ' uW':>8}" for flavour in FLAVOURS) + f" {'all uW':>8}"
    print(header)
    order = sorted((unit for unit in counts if unit not in ("clock network", "unassigned")),
                   key=lambda unit: -sum(counts[unit].values()))
    for unit in order + [unit for unit in ("clock network", "unassigned") if unit in counts]:
        print(row(unit, counts[unit], leakage[unit]))
    logic_count, logic_power = Counter(), Counter()
    for unit in counts:
        if unit != "clock network":
            logic_count.update(counts[unit])
            logic_power.update(leakage[unit])
    print(row("all but the clock network", logic_count, logic_power))
    all_count = logic_count + counts["clock network"]
    all_power = logic_power + leakage["clock network"]
    print(row("all", all_count, all_power))
    for master, number in sorted(others.items()):
        print(f"not counted: {number} x {master}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist", help="threshold mix and leakage of a final netlist by unit")
    netlist.add_argument("netlist")
    netlist.add_argument("--liberty", nargs="+", required=True, help="Liberty of the leakage corner")
    netlist.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    netlist.add_argument("--depth", type=int, default=2, help="module levels that name a unit")
    netlist.add_argument("--keep-index", action="store_true", help="keep generate indices apart")
    netlist.add_argument("--exclude", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"])

    kinds = commands.add_parser("cells", help="leakage and delay of cell kinds in each flavour")
    kinds.add_argument("cells", nargs="+", help="base names, each optionally with :LOAD in fF")
    kinds.add_argument("--leakage-liberty", nargs="+", required=True)
    kinds.add_argument("--delay-liberty", nargs="+", required=True)
    kinds.add_argument("--slew", type=float, default=40.0, help="input slew in ps")
    kinds.add_argument("--load", type=float, default=4.0, help="load in fF")

    args = parser.parse_args()
    try:
        return netlist_table(args) if args.command == "netlist" else compare_cells(args)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"vt_table: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
