import fnmatch
import re
import sys

path, gate_pattern, gate_output = sys.argv[1:]
text = open(path).read()

instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\w+)\s*\((.*?)\);\s*$", re.S | re.M)
connection = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")

# The clock step names a copy of a gate NAME_copy_N. Its clock and enable
# can come from other buffers or cloned logic, so only the name tells. The
# proof of the merged netlist against this one rejects a wrong guess.
outputs = {}
copies = []
for match in instance.finditer(text):
    if not fnmatch.fnmatch(match.group(1), gate_pattern):
        continue
    name = match.group(2).strip()
    pins = {pin: net.strip() for pin, net in connection.findall(match.group(3))}
    outputs[name] = pins[gate_output]
    original = re.sub(r"_copy_\d+$", "", name)
    if original != name:
        copies.append((original, pins[gate_output], match.span()))

renames = {}
for original, net, span in copies:
    if original not in outputs:
        sys.exit(f"{path}: no gate {original} for its copy")
    renames[net] = outputs[original]
for original, net, span in sorted(copies, key=lambda copy: copy[2], reverse=True):
    text = text[:span[0]] + text[span[1]:]


def token(name):
    return name + " " if name.startswith("\\") else name


if renames:
    nets = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)")
    text = nets.sub(lambda match: "(" + token(renames[match.group(1)]) + ")", text)
sys.stdout.write(text)
print(f"{len(copies)} clock gate copies merged", file=sys.stderr)
