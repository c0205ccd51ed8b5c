import json
import sys
from pathlib import Path

# the bench's runs of a design description, one line of plusargs each, with
# the first clock's period last as sign-off adds it
description = json.loads(Path(sys.argv[1]).read_text())
period = description["clocks"][0]["period_ns"]
runs = description["bench"]["plusargs"]
if not runs:
    sys.exit("the design description lists no bench runs")
for plusargs in runs:
    print(f"{plusargs} +period_ns={period}")
