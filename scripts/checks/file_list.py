import json
import sys
from pathlib import Path

# design description, then any further files, as a simulator file list
description = json.loads(Path(sys.argv[1]).read_text())
lines = [f"-I{folder}" for folder in description.get("inc", [])]
lines += description["files"] + sys.argv[2:]
missing = [name for name in lines if not name.startswith("-I") and not Path(name).is_file()]
if missing:
    sys.exit(f"missing input {missing[0]}")
print("\n".join(lines))
