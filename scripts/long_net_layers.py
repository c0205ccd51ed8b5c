#!/usr/bin/env python3
"""Routed length of each signal net by layer, from a DEF file."""
import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--length", type=float, required=True, help="long hop length in um")
parser.add_argument("--low-layers", default="M1,M2,M3")
parser.add_argument("--allowance", type=float, default=2.0,
                    help="um of the low layers that a long hop may use to reach its pins")
parser.add_argument("--report", required=True)
parser.add_argument("--worst", type=int, default=20)
args = parser.parse_args()

point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
low_layers = set(args.low_layers.split(","))


def segment_length(text, units):
    """Length in um of one routed segment: a layer, then points."""
    fields = text.split()
    if not fields:
        return None, 0.0
    layer = fields[0]
    x = y = None
    total = 0.0
    for match in point.finditer(text):
        px, py = match.groups()
        nx = x if px == "*" else int(px)
        ny = y if py == "*" else int(py)
        if x is not None:
            total += abs(nx - x) + abs(ny - y)
        x, y = nx, ny
    return layer, total / units


units = None
nets = {}
section = None
current = None
buffer = []
with open(args.def_file) as source:
    for line in source:
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = int(stripped.split()[3])
        elif stripped.startswith("NETS "):
            section = "nets"
        elif stripped.startswith("SPECIALNETS"):
            section = "special"
        elif stripped.startswith("END NETS"):
            section = None
        elif section == "nets":
            buffer.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(buffer)
                buffer = []
                name = text.split()[1]
                if "+ USE CLOCK" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
                    continue
                layers = defaultdict(float)
                routed = text.split("+ ROUTED", 1)
                if len(routed) == 2:
                    body = re.split(r"\+ (?:SOURCE|USE|WEIGHT|NONDEFAULTRULE|PROPERTY)", routed[1])[0]
                    for piece in body.split(" NEW "):
                        layer, length = segment_length(piece.rstrip(" ;"), units)
                        if layer is not None:
                            layers[layer] += length
                nets[name] = layers

if units is None:
    sys.exit(f"long_net_layers: no UNITS line in {args.def_file}")
if buffer:
    sys.exit(f"long_net_layers: the NETS section of {args.def_file} ends inside a net")
if not nets:
    sys.exit(f"long_net_layers: no routed signal net in {args.def_file}")

long_nets = {name: layers for name, layers in nets.items() if sum(layers.values()) >= args.length}
offenders = []
totals = defaultdict(float)
for name, layers in long_nets.items():
    for layer, length in layers.items():
        totals[layer] += length
    low = sum(length for layer, length in layers.items() if layer in low_layers)
    if low > args.allowance:
        offenders.append((low, name, layers))
offenders.sort(reverse=True)

lines = [
    f"signal nets {len(nets)}, routed {args.length:g} um or more {len(long_nets)}",
    "wire of those nets by layer, um: "
    + ", ".join(f"{layer} {totals[layer]:.1f}" for layer in sorted(totals)),
    f"nets with more than {args.allowance:g} um on {','.join(sorted(low_layers))}: {len(offenders)}",
]
for low, name, layers in offenders[: args.worst]:
    spread = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()))
    lines.append(f"  {name}  {low:.1f} um low  ({spread})")
text = "\n".join(lines)
print(text)
with open(args.report, "w") as report:
    report.write(text + "\n")
