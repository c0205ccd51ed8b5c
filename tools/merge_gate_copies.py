import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("path")
parser.add_argument("gate_pattern")
parser.add_argument("gate_output")
parser.add_argument("--share", nargs="+", metavar="PIN")
args = parser.parse_args()
text = open(args.path).read()

instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\w+)\s*\((.*?)\);\s*$", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")

# The clock step names a copy of a gate NAME_copy_N. Its clock and enable
# can come from other buffers or cloned logic, so only the name tells. The
# proofs of the merged netlist against this one reject a wrong guess.
gates = {}
copies = []
for match in instance.finditer(text):
    if not fnmatch.fnmatch(match.group(1), args.gate_pattern):
        continue
    name = match.group(2).strip()
    gates[name] = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    original = re.sub(r"_copy_\d+$", "", name)
    if original != name:
        copies.append((name, original, match.span(), match.span(3)))
for name, original, span, pins in copies:
    if original not in gates:
        sys.exit(f"{args.path}: no gate {original} for its copy")


def token(name):
    return name + " " if name.startswith("\\") else name


# Timing repair after the clock step can rebuild the logic in front of a
# copy apart from its gate's, and the checker then pairs the copy with no
# gate. With --share the copies stay and take their gate's nets on these
# pins, and a proof of this netlist against the real one compares the pins.
if args.share:
    for name, original, span, pins in sorted(copies, key=lambda copy: copy[3], reverse=True):
        body = text[pins[0]:pins[1]]
        for pin in args.share:
            if pin not in gates[original] or pin not in gates[name]:
                sys.exit(f"{args.path}: no pin {pin} on {original} or its copy")
            net = token(gates[original][pin])
            body = re.sub(r"\." + pin + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", lambda match: f".{pin}({net})", body)
        text = text[:pins[0]] + body + text[pins[1]:]
    summary = f"{len(copies)} clock gate copies given their gates' {' '.join(args.share)}"
else:
    renames = {gates[name][args.gate_output]: gates[original][args.gate_output] for name, original, span, pins in copies}
    for name, original, span, pins in sorted(copies, key=lambda copy: copy[2], reverse=True):
        text = text[:span[0]] + text[span[1]:]
    if renames:
        nets = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
        text = nets.sub(lambda match: "(" + token(renames[match.group(1)]) + ")", text)
    summary = f"{len(copies)} clock gate copies merged"
sys.stdout.write(text)
print(summary, file=sys.stderr)
