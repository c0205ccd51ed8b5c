#!/usr/bin/env python3
"""Write the signal pins of a DEF by edge, in order along each edge."""

import argparse
import re
import sys


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"pin_order: no {section} section")
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if statement.startswith("- "):
            yield statement


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) for value in re.search(
        r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    pins = []
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        layer = re.search(r"\+ LAYER (\w+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not (direction and layer and place):
            sys.exit(f"pin_order: pin {name} has no direction, layer or place")
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "layer": layer.group(1),
            "x": int(place.group(1)),
            "y": int(place.group(2)),
        })
    return pins, die, units


def edge_of(pin, die):
    distances = {
        "west": pin["x"] - die[0],
        "east": die[2] - pin["x"],
        "south": pin["y"] - die[1],
        "north": die[3] - pin["y"],
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("design")
    parser.add_argument("output")
    arguments = parser.parse_args()

    pins, die, units = read_pins(arguments.def_file)
    if not pins:
        sys.exit(f"pin_order: no signal pin in {arguments.def_file}")
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines = [
        f"# signal pins of {arguments.design} by edge, from {arguments.def_file}",
        f"# die {width:g} x {height:g} um at orientation N, x and y in um from its southwest corner",
        "# west and east edges run south to north, south and north edges west to east",
        f"{'edge':<6} {'index':>5}  {'pin':<24} {'direction':<9} {'layer':<5} {'x':>9} {'y':>9}",
    ]
    for edge in ("west", "east", "south", "north"):
        along = "y" if edge in ("west", "east") else "x"
        placed = sorted((pin for pin in pins if edge_of(pin, die) == edge),
                        key=lambda pin: (pin[along], pin["name"]))
        for index, pin in enumerate(placed):
            lines.append(f"{edge:<6} {index:>5}  {pin['name']:<24} {pin['direction']:<9} {pin['layer']:<5} "
                         f"{pin['x'] / units:>9.3f} {pin['y'] / units:>9.3f}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
