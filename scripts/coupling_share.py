#!/usr/bin/env python3
"""Share of coupling in the wire capacitance of a SPEF file, by net size.

For each class of nets by total capacitance, prints the number of nets,
the coupling share of their wire capacitance (ground and coupling *CAP
entries; pin capacitance is not in them) and the factor by which their wire
capacitance grows when every coupling is grounded at FACTOR times its value,
as the coupling bound does.

usage: coupling_share.py SPEF [FACTOR]
"""
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    factor = float(sys.argv[2]) if len(sys.argv) == 3 else 3.1
    classes = [("under 5 fF", 0.0, 0.005), ("5 to 20 fF", 0.005, 0.02), ("over 20 fF", 0.02, float("inf"))]
    sums = {name: [0, 0.0, 0.0] for name, _, _ in classes}
    unit = None
    section = None
    total = ground = coupling = 0.0
    with open(sys.argv[1]) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                total = float(line.split()[2])
                ground = coupling = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*CONN")):
                section = None
            elif line.startswith("*END"):
                for name, low, high in classes:
                    if low < total <= high or (low == 0.0 and total <= high):
                        entry = sums[name]
                        entry[0] += 1
                        entry[1] += ground
                        entry[2] += coupling
                        break
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                else:
                    sys.exit(f"coupling_share: unparsed capacitance line: {line.strip()}")
    if unit != ["1", "PF"]:
        sys.exit(f"coupling_share: capacitance unit {unit}, expected 1 PF")
    if not any(entry[0] for entry in sums.values()):
        sys.exit("coupling_share: no nets in the file")
    print(f"class         nets   coupling share   wire capacitance at factor {factor:g}")
    for name, _, _ in classes:
        nets, ground, coupling = sums[name]
        wire = ground + coupling
        if not nets or wire == 0.0:
            print(f"{name:12s} {nets:6d}   -                -")
            continue
        print(f"{name:12s} {nets:6d}   {coupling / wire:5.1%}            {(ground + factor * coupling) / wire:.2f} times")


if __name__ == "__main__":
    main()
