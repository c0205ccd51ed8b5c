#!/usr/bin/env python3
"""Scale every coupling capacitance of a SPEF file by a factor."""
import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("factor", type=float)
parser.add_argument("spef")
parser.add_argument("output")
args = parser.parse_args()

scaled = 0
in_caps = False
part = f"{args.output}.{os.getpid()}.part"
with open(args.spef) as source, open(part, "w") as target:
    for line in source:
        if line.startswith("*"):
            in_caps = line.startswith("*CAP")
        elif in_caps:
            fields = line.split()
            # a coupling names two nodes, a grounded capacitance one
            if len(fields) == 4:
                fields[3] = repr(float(fields[3]) * args.factor)
                line = " ".join(fields) + "\n"
                scaled += 1
        target.write(line)

if not scaled:
    os.remove(part)
    sys.exit(f"{args.spef}: no coupling capacitance to scale")

os.replace(part, args.output)
print(f"spef_coupling: {scaled} couplings of {args.spef} scaled by {args.factor:g} into {args.output}")
