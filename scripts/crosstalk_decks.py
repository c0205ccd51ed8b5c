#!/usr/bin/env python3
"""Circuit simulation of crosstalk on chosen stages of a routed level."""
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

CHECK = "crosstalk_decks"
CORNERS = {
    "SS": {"model": "7nm_SS.pm", "supply": 0.63, "temperature": 100, "check": "setup"},
    "FF": {"model": "7nm_FF.pm", "supply": 0.77, "temperature": 0, "check": "hold"},
}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# stages

def read_stages(path):
    stages = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 5:
                raise Failure(f"{path}:{number}: a stage needs a name, class, corner, net and driver input")
            stage = {"name": fields[0], "class": fields[1], "corner": fields[2], "net": fields[3],
                     "input": fields[4], "side": {}, "router": None}
            if stage["corner"] not in CORNERS:
                raise Failure(f"{path}:{number}: corner {stage['corner']} is not SS or FF")
            for item in fields[5:]:
                pin, _, value = item.partition("=")
                # the router's delta of a stage that no class report lists
                # among its worst, or - where the router gives none
                if pin == "router":
                    stage["router"] = value
                    continue
                if value not in ("0", "1"):
                    raise Failure(f"{path}:{number}: side input {item} is not PIN=0 or PIN=1")
                stage["side"][pin] = int(value)
            stages.append(stage)
    if not stages:
        raise Failure(f"{path}: no stage")
    return stages


# netlist

def read_netlist(path, nets):
    """Cells and pins on the given nets of a flat gate-level netlist."""
    pins = {net: [] for net in nets}
    cells = {}
    with open(path) as source:
        text = source.read()
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for match in statement.finditer(text):
        kind, instance, body = match.groups()
        if kind in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        instance = unescape(instance.strip().lstrip("\\")) if instance.startswith("\\") else instance
        for pin, value in connection.findall(body):
            # a bus pin takes a concatenation, its highest bit first
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                named = [(pin, value.strip())]
            for name, net in named:
                net = net[1:].strip() if net.startswith("\\") else net
                if net in pins:
                    pins[net].append((instance, name))
                    cells[instance] = kind
    for net, found in pins.items():
        if not found:
            raise Failure(f"net {net} not in {path}")
    return pins, cells


# SPEF

class Spef:
    def __init__(self, path):
        self.path = path
        self.names = {}
        self.offsets = {}
        self.pin_net = {}
        self.capacitance_unit = None
        self.resistance_unit = None
        self.index()

    def index(self):
        units = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
        with open(self.path, "rb") as source:
            section = None
            net = None
            offset = 0
            for raw in source:
                line = raw.decode()
                start = offset
                offset += len(raw)
                if line.startswith("*C_UNIT"):
                    value, unit = line.split()[1:3]
                    self.capacitance_unit = float(value) * units[unit.upper()]
                elif line.startswith("*R_UNIT"):
                    value, unit = line.split()[1:3]
                    self.resistance_unit = float(value) * units[unit.upper()]
                elif line.startswith("*NAME_MAP"):
                    section = "names"
                elif line.startswith("*PORTS"):
                    section = "ports"
                elif line.startswith("*D_NET"):
                    section = None
                    net = self.name(line.split()[1])
                    self.offsets[net] = start
                elif line.startswith("*CONN"):
                    section = "conn"
                elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                    section = None
                elif section == "names" and line.startswith("*"):
                    key, name = line.split(None, 1)
                    self.names[key] = unescape(name.strip())
                elif section == "conn" and line.startswith("*I"):
                    self.pin_net[self.node(line.split()[1])] = net
                elif section == "conn" and line.startswith("*P"):
                    self.pin_net[self.node(line.split()[1])] = net
        if self.capacitance_unit is None or self.resistance_unit is None:
            raise Failure(f"{self.path}: no *C_UNIT or *R_UNIT")

    def name(self, token):
        return self.names.get(token, unescape(token))

    def node(self, token):
        """Node of the file as (owner, part): a net and its index, or a pin."""
        head, _, tail = token.rpartition(":")
        if not head:
            return (self.name(token), "")
        return (self.name(head), tail)

    def net_of(self, node, fallback):
        owner, part = node
        if node in self.pin_net:
            return self.pin_net[node]
        if owner in self.offsets and part.isdigit():
            return owner
        raise Failure(f"{self.path}: node {owner}:{part} of net {fallback} belongs to no net of the file")

    def section(self, net):
        if net not in self.offsets:
            raise Failure(f"net {net} not in {self.path}")
        result = {"net": net, "conn": [], "ground": [], "coupling": [], "resistors": []}
        part = None
        with open(self.path, "rb") as source:
            source.seek(self.offsets[net])
            for number, raw in enumerate(source):
                line = raw.decode().strip()
                if number == 0:
                    result["total"] = float(line.split()[2]) * self.capacitance_unit
                    continue
                if not line:
                    continue
                if line.startswith("*END"):
                    return result
                if line in ("*CONN", "*CAP", "*RES"):
                    part = line[1:]
                    continue
                fields = line.split()
                try:
                    if part == "CONN" and fields[0] in ("*I", "*P"):
                        result["conn"].append((fields[0], self.node(fields[1]), fields[2]))
                    elif part == "CAP" and len(fields) == 3:
                        result["ground"].append((self.node(fields[1]), float(fields[2]) * self.capacitance_unit))
                    elif part == "CAP" and len(fields) == 4:
                        result["coupling"].append((self.node(fields[1]), self.node(fields[2]),
                                                   float(fields[3]) * self.capacitance_unit))
                    elif part == "RES" and len(fields) == 4:
                        result["resistors"].append((self.node(fields[1]), self.node(fields[2]),
                                                    float(fields[3]) * self.resistance_unit))
                    else:
                        raise ValueError
                except ValueError:
                    raise Failure(f"{self.path}: unread line in net {net}: {line}") from None
        raise Failure(f"{self.path}: net {net} has no *END")


def driver_of(section):
    for kind, node, direction in section["conn"]:
        if kind == "*I" and direction == "O":
            return node
        if kind == "*P" and direction == "I":
            return node
    return None


def pin_name(node):
    owner, part = node
    return f"{owner}/{part}" if part else owner


def spice_node(node):
    owner, part = node
    return re.sub(r"[^\w]", "_", f"{owner}.{part}" if part else owner)


# kit cells

def cell_netlist(kit, cell, cache):
    """The cell's subcircuit and its parasitic parts, from the kit's netlist
    of its threshold flavour, with the devices renamed for the OSDI model."""
    if cell in cache:
        return cache[cell]
    flavour = cell.rsplit("_", 1)[-1]
    path = os.path.join(kit, "netlist", f"asap7sc7p5t_28_{flavour}.sp")
    if not os.path.exists(path):
        raise Failure(f"no cell netlist {path} for {cell}")
    wanted = re.compile(rf"^\.subckt\s+(PM_{re.escape(cell)}%\S+|{re.escape(cell)})\s", re.I)
    lines = []
    ports = None
    keep = False
    with open(path) as source:
        for line in source:
            if wanted.match(line):
                keep = True
                if line.split()[1] == cell:
                    ports = line.split()[2:]
            if keep:
                text = line.split(" $", 1)[0].rstrip()
                if text.startswith("+") and not text[1:].strip():
                    continue
                if re.match(r"^M\w*\s", text):
                    text = "N" + text
                    text = re.sub(r"\s[Ww]=\S+", "", text)
                # The via shorts of 1e-5 ohm make the solver take steps of
                # femtoseconds, so resistors under 1 ohm are raised to 1 ohm.
                # SDFHx1 gave the same clock to output delay within 0.1 ps.
                fields = text.split()
                if re.match(r"^[Rr]\w*$", fields[0] if fields else "") and len(fields) == 4:
                    try:
                        if float(fields[3]) < 1.0:
                            text = " ".join(fields[:3] + ["1"])
                    except ValueError:
                        pass
                if text and not text.startswith("*"):
                    lines.append(text)
                if line.lower().startswith(".ends"):
                    keep = False
    if ports is None:
        raise Failure(f"cell {cell} not in {path}")
    cache[cell] = (ports, "\n".join(lines))
    return cache[cell]


# routed wires

def wire_lengths(path, nets):
    """Routed length of each net by layer, in um, from a DEF's NETS."""
    lengths = {}
    wanted = set(nets)
    unit = None
    with open(path) as source:
        inside = False
        current = None
        for line in source:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                unit = float(text.split()[3])
            elif text.startswith("NETS "):
                inside = True
            elif text.startswith("END NETS"):
                break
            elif inside and text.startswith("- "):
                name = unescape(text.split()[1])
                current = name if name in wanted else None
                if current:
                    lengths[current] = {}
            elif inside and current and (text.startswith("+ ROUTED") or text.startswith("NEW")):
                tokens = text.replace("+ ROUTED", "NEW").split()
                layer = tokens[1]
                points = []
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)[^)]*\)", text.split("RECT")[0]):
                    x, y = match.groups()
                    previous = points[-1] if points else (None, None)
                    points.append((previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y)))
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    lengths[current][layer] = lengths[current].get(layer, 0.0) + abs(x2 - x1) + abs(y2 - y1)
    if unit is None:
        raise Failure(f"{path}: no UNITS DISTANCE MICRONS")
    missing = [net for net in nets if net not in lengths]
    if missing:
        raise Failure(f"nets {' '.join(missing)} not in {path}")
    return {net: {layer: value / unit for layer, value in layers.items()} for net, layers in lengths.items()}


# timer reports

def read_timing(path):
    paths = {}
    neighbours = {}
    loads = {}
    worst = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "path":
                if fields[3] == "untimed":
                    continue
                stage, receiver = fields[1], fields[2]
                numbers = fields[3:]
                paths.setdefault(stage, {})[receiver] = {
                    "input_arrival": float(numbers[0]), "input_edge": numbers[1], "input_slew": float(numbers[2]),
                    "output_arrival": float(numbers[3]) if numbers[3] else None, "output_edge": numbers[4],
                    "arrival": float(numbers[6]), "edge": numbers[7],
                    "capacitance": float(numbers[9]) if numbers[9] else 0.0}
            elif fields[0] == "neighbour":
                # a pin with no arrival reads as infinite, and has no window
                values = [float(value) if value else None for value in fields[3:9]]
                values = [value if value is not None and math.isfinite(value) else None for value in values]
                neighbours[fields[1]] = {"rise": values[0:3], "fall": values[3:6]}
            elif fields[0] == "worst":
                worst[fields[1]] = fields[2]
            elif fields[0] == "load":
                loads[fields[1]] = float(fields[2]) if fields[2] else 0.0
    return paths, neighbours, loads, worst


def stage_delays(timing, stage):
    paths = timing[0].get(stage["name"])
    if not paths:
        raise Failure(f"the timer has no path through stage {stage['name']}")
    return {receiver: entry["arrival"] - entry["input_arrival"] for receiver, entry in paths.items()}


# the pins step: what the timer must report

def pins_step(args):
    stages = read_stages(args.stages)
    spef = Spef(args.spef)
    netlist_pins, _ = read_netlist(args.netlist, [stage["net"] for stage in stages])
    lines = []
    loads = set()
    for stage in stages:
        section = spef.section(stage["net"])
        driver = driver_of(section)
        if driver is None:
            raise Failure(f"net {stage['net']} has no driver in {args.spef}")
        instance = stage["input"].rsplit("/", 1)[0]
        if pin_name(driver).rsplit("/", 1)[0] != instance:
            raise Failure(f"stage {stage['name']}: {stage['input']} is not on the driver {pin_name(driver)}")
        on_netlist = {f"{cell}/{pin}" for cell, pin in netlist_pins[stage["net"]]}
        receivers = [pin_name(node) for kind, node, direction in section["conn"] if kind == "*I" and direction == "I"]
        receivers += [pin_name(node) for kind, node, direction in section["conn"] if kind == "*P" and direction == "O"]
        missing = [pin for pin in receivers + [pin_name(driver)] if "/" in pin and pin not in on_netlist]
        if missing:
            raise Failure(f"net {stage['net']}: pins {' '.join(missing)} of {args.spef} not in {args.netlist}")
        lines.append("\t".join(["stage", stage["name"], stage["input"], pin_name(driver)] + receivers))
        loads.update(receivers)
        for net in sorted({spef.net_of(other, stage["net"]) for _, other, _ in section["coupling"]}):
            other = spef.section(net)
            other_driver = driver_of(other)
            if other_driver is not None:
                lines.append("\t".join(["neighbour", net, pin_name(other_driver)]))
            loads.update(pin_name(node) for kind, node, direction in other["conn"]
                         if kind == "*I" and direction == "I")
    lines += ["\t".join(["load", pin]) for pin in sorted(loads)]
    with open(args.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"{CHECK}: {len(stages)} stages, {sum(1 for line in lines if line.startswith('neighbour'))} neighbours"
          f" into {args.output}")


# the decks step

def wire_lines(section, spef, modelled, loads, prefix):
    """Resistors and grounded caps of a net, couplings to modelled nets as
    capacitors and the rest grounded. The file lists a coupling under both
    of its nets, so it is written from the net of the lower name alone."""
    lines = []
    for index, (first, second, value) in enumerate(section["resistors"]):
        lines.append(f"R{prefix}_{index} {spice_node(first)} {spice_node(second)} {value:.6g}")
    for index, (node, value) in enumerate(section["ground"]):
        if value > 0:
            lines.append(f"C{prefix}_g{index} {spice_node(node)} 0 {value:.6g}")
    for index, (node, other, value) in enumerate(section["coupling"]):
        other_net = spef.net_of(other, section["net"])
        if other_net in modelled:
            if other_net < section["net"]:
                continue
            lines.append(f"C{prefix}_c{index} {spice_node(node)} {spice_node(other)} {value:.6g}")
        else:
            lines.append(f"C{prefix}_c{index} {spice_node(node)} 0 {value:.6g}")
    for kind, node, direction in section["conn"]:
        if kind == "*I" and direction == "I":
            value = loads.get(pin_name(node), 0.0) * 1e-15
            if value > 0:
                lines.append(f"C{prefix}_pin_{spice_node(node)} {spice_node(node)} 0 {value:.6g}")
    return lines


def ramp(name, node, start, duration, rising, supply):
    low, high = (0.0, supply) if rising else (supply, 0.0)
    return (f"V{name} {node} 0 PWL(0 {low} {start * 1e-12:.6g} {low} "
            f"{(start + duration) * 1e-12:.6g} {high})")


def case_label(offset):
    if offset is None:
        return "quiet"
    return "offset" + (f"m{-offset:g}" if offset < 0 else f"p{offset:g}")


def driver_sources(stage, ports, input_pin, output_pin, cell, group, start, supply):
    """Sources on the driver's inputs for one output edge, and the trigger of
    the delay measurement at its switching input."""
    sources = []
    slew = group["input_slew"] / 0.8
    if input_pin in ("CLK", "CLKN"):
        # a first clock edge loads the opposite state, the second launches
        if "D" not in ports:
            raise Failure(f"stage {stage['name']}: sequential driver {cell} has no D")
        launched = int(group["output_edge"] == "rise") ^ int(output_pin.startswith("QN"))
        sources.append(f"Vclock stage_input 0 PWL(0 0 200p 0 {200 + slew:.6g}p {supply} 500p {supply} "
                       f"{500 + slew:.6g}p 0 {start - slew / 2:.6g}p 0 {start + slew / 2:.6g}p {supply})")
        sources.append(f"Vdata side_D 0 PWL(0 {supply * (1 - launched)} 400p {supply * (1 - launched)} "
                       f"420p {supply * launched})")
        for port in ports:
            if port in ("VDD", "VSS", output_pin, input_pin, "D"):
                continue
            if port not in ("SE", "SI", "RESETN", "SETN") and port not in stage["side"]:
                raise Failure(f"stage {stage['name']}: input {port} of {cell} has no value")
            value = stage["side"].get(port, 1 if port in ("RESETN", "SETN") else 0)
            sources.append(f"Vside_{port} side_{port} 0 {supply * value}")
        return sources, f"trig v(stage_input) val={supply / 2} rise=1 td={start - 50:.6g}p"
    rising = group["input_edge"] == "rise"
    sources.append(ramp("input", "stage_input", start - slew / 2, slew, rising, supply))
    for port in ports:
        if port in ("VDD", "VSS", output_pin, input_pin):
            continue
        if port not in stage["side"]:
            raise Failure(f"stage {stage['name']}: side input {port} of {cell} has no value")
        sources.append(f"Vside_{port} side_{port} 0 {supply * stage['side'][port]}")
    return sources, f"trig v(stage_input) val={supply / 2} {'rise' if rising else 'fall'}=1 td={start - 50:.6g}p"


def decks_step(args):
    stages = read_stages(args.stages)
    spefs = {}
    cache = {}
    spef_paths = dict(item.split("=", 1) for item in args.spef)
    timings = {corner: read_timing(path) for corner, path in (item.split("=", 1) for item in args.timing)}
    _, cells = read_netlist(args.netlist, [stage["net"] for stage in stages])
    os.makedirs(args.output, exist_ok=True)
    offsets = [float(value) for value in args.offsets.split()]
    written = 0
    for stage in stages:
        corner = CORNERS[stage["corner"]]
        supply = corner["supply"]
        if stage["corner"] not in timings or stage["corner"] not in spef_paths:
            raise Failure(f"no timer report or SPEF for corner {stage['corner']}")
        timing = timings[stage["corner"]]
        spef = spefs.setdefault(spef_paths[stage["corner"]], Spef(spef_paths[stage["corner"]]))
        paths = timing[0].get(stage["name"])
        if not paths:
            raise Failure(f"the timer has no path through stage {stage['name']}")
        worst_input = timing[3].get(stage["name"])
        if worst_input not in ("clock", stage["input"]):
            raise Failure(f"stage {stage['name']}: the worst path through the driver enters at {worst_input},"
                          f" not at {stage['input']}")
        section = spef.section(stage["net"])
        driver = driver_of(section)
        instance, output_pin = pin_name(driver).rsplit("/", 1)
        input_pin = stage["input"].rsplit("/", 1)[1]
        cell = cells[instance]
        ports, subcircuit = cell_netlist(args.kit, cell, cache)
        for port in (input_pin, output_pin):
            if port not in ports:
                raise Failure(f"stage {stage['name']}: pin {port} not on {cell} in the kit's netlist")

        neighbours = sorted({spef.net_of(other, stage["net"]) for _, other, _ in section["coupling"]})
        modelled = set(neighbours) | {stage["net"]}
        coupled = sum(value for _, _, value in section["coupling"])
        wires = wire_lines(section, spef, modelled, timing[2], "v")
        drivers = {}
        for index, net in enumerate(neighbours):
            other = spef.section(net)
            wires += wire_lines(other, spef, modelled, timing[2], f"n{index}")
            drivers[net] = driver_of(other)

        connections = []
        for port in ports:
            connections.append({"VDD": "vdd", "VSS": "0", output_pin: spice_node(driver),
                                input_pin: "stage_input"}.get(port, f"side_{port}"))

        # receivers by the edges of their paths, one set of decks for each
        groups = {}
        for receiver, entry in paths.items():
            key = (entry["input_edge"], entry["output_edge"] or entry["edge"])
            group = groups.setdefault(key, {"input_edge": key[0], "output_edge": key[1], "receivers": [],
                                            "input_arrival": entry["input_arrival"],
                                            "input_slew": entry["input_slew"],
                                            "output_arrival": entry["output_arrival"] or entry["input_arrival"]})
            group["receivers"].append(receiver)

        listed = []
        for group in groups.values():
            # the timer's clock mapped onto the deck's, the driver's input edge at 1 ns
            start = 1000.0
            shift = start - group["input_arrival"]
            output_time = group["output_arrival"] + shift
            rising = group["output_edge"] == "rise"
            sources, trigger = driver_sources(stage, ports, input_pin, output_pin, cell, group, start, supply)

            # neighbours: ramps at their driver pins, at their timed slew and
            # within their timed windows, against the victim for setup and
            # with it for hold
            aggressor_rising = (not rising) if corner["check"] == "setup" else rising
            aggressors = []
            for index, net in enumerate(neighbours):
                node = drivers[net]
                window = timing[1].get(net, {}).get("rise" if aggressor_rising else "fall")
                if node is None:
                    continue
                if not window or window[0] is None or window[1] is None:
                    aggressors.append((index, spice_node(node), None, None))
                else:
                    aggressors.append((index, spice_node(node), (window[0] + shift, window[1] + shift),
                                       (window[2] or 20.0) / 0.8))

            measures = []
            crossing = "LAST" if corner["check"] == "setup" else "1"
            for number, receiver in enumerate(group["receivers"]):
                owner, _, pin = receiver.rpartition("/")
                node = spice_node((owner, pin) if owner else (receiver, ""))
                measures.append(f".meas tran delay{number} {trigger} targ v({node}) val={supply / 2} "
                                f"{'rise' if rising else 'fall'}={crossing} td={start - 50:.6g}p")

            edge = group["output_edge"]
            for offset in [None] + offsets:
                lines = [f"* stage {stage['name']}, class {stage['class']}, net {stage['net']}, "
                         f"driver {instance} ({cell}), output {edge}",
                         f".include {os.path.join(args.kit, 'models', 'ngspice', corner['model'])}",
                         f".temp {corner['temperature']}",
                         subcircuit,
                         f"Vsupply vdd 0 {supply}",
                         f"Xdriver {' '.join(connections)} {cell}"] + sources + wires
                for index, node, window, slew in aggressors:
                    if offset is None or window is None:
                        lines.append(f"Vn{index} {node} 0 {0.0 if aggressor_rising else supply}")
                        continue
                    moment = min(max(output_time + offset, window[0]), window[1])
                    lines.append(ramp(f"n{index}", node, moment - slew / 2, slew, aggressor_rising, supply))
                lines += [f".tran 1p {start + 1500:.6g}p"] + measures + [".end"]
                name = f"{stage['name']}.{edge}.{case_label(offset)}"
                with open(os.path.join(args.output, name + ".sp"), "w") as target:
                    target.write(f"crosstalk stage {stage['name']}, {edge}, {case_label(offset)}\n"
                                 + "\n".join(lines) + "\n")
                written += 1
            switching = sum(1 for aggressor in aggressors if aggressor[2] is not None)
            listed.append("\t".join([stage["name"], stage["class"], stage["net"], instance, cell, stage["corner"],
                                     edge, f"{coupled * 1e15:.3f}", f"{section['total'] * 1e15:.3f}",
                                     str(len(neighbours)), str(switching)] + group["receivers"]))
        with open(os.path.join(args.output, f"{stage['name']}.stage"), "w") as target:
            target.write("\n".join(listed) + "\n")
    print(f"{CHECK}: {written} decks in {args.output}")


# the simulation step

def simulate(deck):
    log = deck[:-3] + ".log"
    folder = os.path.dirname(deck)
    with open(log, "w") as target:
        status = subprocess.run(["ngspice", "-b", os.path.basename(deck)], cwd=folder, stdout=target,
                                stderr=subprocess.STDOUT).returncode
    return deck, status, log


def run_step(args):
    with open(os.path.join(args.output, ".spiceinit"), "w") as target:
        target.write(f"osdi {os.path.join(args.kit, 'models', 'osdi', 'bsimcmg.osdi')}\nset num_threads=1\n")
    decks = sorted(os.path.join(args.output, name) for name in os.listdir(args.output) if name.endswith(".sp"))
    if not decks:
        raise Failure(f"no deck in {args.output}")
    failed = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for deck, status, log in pool.map(simulate, decks):
            with open(log) as source:
                text = source.read()
            if status != 0 or re.search(r"^\s*Error|failed|is out of interval|no such vector", text, re.M):
                failed.append(os.path.basename(log))
    if failed:
        raise Failure(f"the simulator failed on {len(failed)} of {len(decks)} decks: {' '.join(failed[:5])}")
    print(f"{CHECK}: {len(decks)} decks simulated")


# the table step

def measured(log, count):
    values = {}
    with open(log) as source:
        for line in source:
            match = re.match(r"^delay(\d+)\s+=\s+(\S+)", line)
            if match:
                values[int(match.group(1))] = float(match.group(2)) * 1e12
    missing = [number for number in range(count) if number not in values]
    if missing:
        raise Failure(f"{log}: no measurement delay{missing[0]}")
    return [values[number] for number in range(count)]


def crossing_factor(delays, target):
    """The coupling factor at which the timer's delay meets the target, by
    linear interpolation between the timed factors."""
    points = sorted(delays.items())
    for (low, low_delay), (high, high_delay) in zip(points, points[1:]):
        if (low_delay - target) * (high_delay - target) <= 0 and high_delay != low_delay:
            return low + (high - low) * (target - low_delay) / (high_delay - low_delay)
    return None


def table_step(args):
    stages = read_stages(args.stages)
    timings = {}
    for item in args.factor_timing:
        corner, factor, path = item.split("=", 2)
        timings.setdefault(corner, {})[float(factor)] = read_timing(path)
    router = {}
    for path in args.router:
        with open(path) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if len(fields) > 6:
                    router.setdefault(fields[1], float(fields[6]))
    routed = wire_lengths(args.layout, [stage["net"] for stage in stages])
    wires = {}
    for net, layers in routed.items():
        wires[net] = f"{sum(layers.values()):.1f} um, " + " ".join(
            f"{layer} {length:.1f}" for layer, length in sorted(layers.items()) if length >= 0.05)
    bound_factor = {"SS": args.bound_factor, "FF": 0.0}
    rows = []
    for stage in stages:
        name = stage["name"]
        with open(os.path.join(args.output, f"{name}.stage")) as source:
            groups = [line.rstrip("\n").split("\t") for line in source if line.strip()]
        corner = stage["corner"]
        check = CORNERS[corner]["check"]
        pick = max if check == "setup" else min
        candidates = []
        for fields in groups:
            _, klass, net, instance, cell, _, edge, coupled, total, neighbours, switching = fields[:11]
            receivers = fields[11:]
            prefix = f"{name}.{edge}."
            quiet = measured(os.path.join(args.output, prefix + "quiet.log"), len(receivers))
            cases = [file[len(prefix):-4] for file in os.listdir(args.output)
                     if file.startswith(prefix + "offset") and file.endswith(".log")]
            if not cases:
                raise Failure(f"no swept case of stage {name}, {edge}")
            swept = {case: measured(os.path.join(args.output, prefix + case + ".log"), len(receivers))
                     for case in cases}
            for number, receiver in enumerate(receivers):
                case = pick(swept, key=lambda label: swept[label][number])
                candidates.append({"receiver": receiver, "edge": edge, "quiet": quiet[number],
                                   "worst": swept[case][number], "offset": case, "cell": cell, "net": net,
                                   "class": klass, "coupled": float(coupled), "total": float(total),
                                   "neighbours": f"{switching}/{neighbours}"})
        row = pick(candidates, key=lambda entry: entry["worst"])
        factors = {}
        for factor, timing in timings[corner].items():
            delays = stage_delays(timing, stage)
            if row["receiver"] not in delays:
                raise Failure(f"the timer at factor {factor:g} has no path to {row['receiver']}")
            factors[factor] = delays[row["receiver"]]
        if 1.0 not in factors or bound_factor[corner] not in factors:
            raise Failure(f"stage {name}: no timing at factor 1 or {bound_factor[corner]:g}")
        if stage["router"] == "-":
            router_delta = None
        elif stage["router"] is not None:
            router_delta = float(stage["router"])
        elif row["net"] in router:
            router_delta = router[row["net"]]
        else:
            raise Failure(f"stage {name}: net {row['net']} not in the router's class reports")
        row.update({"stage": name, "corner": corner, "sim_delta": abs(row["worst"] - row["quiet"]),
                    "router": router_delta, "bound": abs(factors[bound_factor[corner]] - factors[1.0]),
                    "timer": factors[1.0], "factor": crossing_factor(factors, row["worst"]), "factors": factors})
        rows.append(row)

    header = ("stage", "class", "corner", "net", "driver", "wire", "coupled/total fF", "edge", "quiet", "worst",
              "sim_d", "router_d", "bound_d", "sim/router", "sta_1x", "quiet/sta", "k", "switching", "worst case",
              "receiver")
    table = [header]
    for row in rows:
        table.append((
            row["stage"], row["class"], row["corner"], row["net"], row["cell"], wires[row["net"]],
            f"{row['coupled']:.2f}/{row['total']:.2f}", row["edge"], f"{row['quiet']:.1f}", f"{row['worst']:.1f}",
            f"{row['sim_delta']:.1f}", "-" if row["router"] is None else f"{row['router']:.1f}",
            f"{row['bound']:.1f}", "-" if row["router"] is None else f"{row['sim_delta'] / row['router']:.2f}",
            f"{row['timer']:.1f}", f"{row['quiet'] / row['timer']:.2f}",
            "-" if row["factor"] is None else f"{row['factor']:.2f}", row["neighbours"], row["offset"],
            row["receiver"]))
    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = [args.title, ""]
    lines += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in table]
    lines += ["", "the timer's stage delay to the same receiver by coupling factor, ps"]
    for row in rows:
        lines.append(f"{row['stage']:<10}" + "  ".join(f"{factor:g}: {delay:6.1f}"
                                                       for factor, delay in sorted(row["factors"].items())))
    with open(args.table, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    pins = steps.add_parser("pins")
    pins.add_argument("--stages", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--spef", required=True)
    pins.add_argument("--output", required=True)
    decks = steps.add_parser("decks")
    decks.add_argument("--stages", required=True)
    decks.add_argument("--netlist", required=True)
    decks.add_argument("--spef", action="append", required=True, help="CORNER=PATH")
    decks.add_argument("--timing", action="append", required=True, help="CORNER=PATH at factor 1")
    decks.add_argument("--kit", required=True)
    decks.add_argument("--offsets", required=True)
    decks.add_argument("--output", required=True)
    run = steps.add_parser("run")
    run.add_argument("--kit", required=True)
    run.add_argument("--jobs", type=int, default=4)
    run.add_argument("--output", required=True)
    table = steps.add_parser("table")
    table.add_argument("--stages", required=True)
    table.add_argument("--factor-timing", action="append", required=True, help="CORNER=FACTOR=PATH")
    table.add_argument("--router", action="append", required=True)
    table.add_argument("--bound-factor", type=float, default=2.0)
    table.add_argument("--layout", required=True)
    table.add_argument("--output", required=True)
    table.add_argument("--table", required=True)
    table.add_argument("--title", required=True)
    args = parser.parse_args()
    try:
        {"pins": pins_step, "decks": decks_step, "run": run_step, "table": table_step}[args.step](args)
    except (Failure, OSError) as error:
        print(f"CHECK {CHECK} FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
