import json
import sys
from pathlib import Path

# design description, with its bench after --bench, then any further files,
# as a simulator file list
description = json.loads(Path(sys.argv[1]).read_text())
further = sys.argv[2:]
folders = description.get("inc", [])
files = description["files"]
if further[:1] == ["--bench"]:
    further = further[1:]
    folders += description["bench"].get("inc", [])
    files += description["bench"]["files"]
lines = [f"-I{folder}" for folder in folders] + files + further
missing = [name for name in lines if not name.startswith("-I") and not Path(name).is_file()]
if missing:
    sys.exit(f"missing input {missing[0]}")
print("\n".join(lines))
