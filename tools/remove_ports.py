import re
import sys

path, top, *names = sys.argv[1:]
text = open(path).read()

header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
match = header.search(text)
if not match:
    sys.exit(f"{path}: no module {top}")
ports = [port.strip() for port in match.group(2).split(",")]
kept = [port for port in ports if port not in names]
if len(ports) - len(kept) != len(names):
    sys.exit(f"{path}: {top} lacks one of the ports {' '.join(names)}")
text = text[:match.start(2)] + ",\n    ".join(kept) + text[match.end(2):]

# the port's net stays, as a wire that nothing reads
for name in names:
    output = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    wire = re.compile(r"^\s*wire\s+(\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", re.M)
    replacement = "" if wire.search(text) else r"\1wire \2" + name + ";"
    text, count = output.subn(replacement, text, count=1)
    if count != 1:
        sys.exit(f"{path}: {name} is not an output of {top}")
sys.stdout.write(text)
