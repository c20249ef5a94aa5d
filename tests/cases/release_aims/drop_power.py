#!/usr/bin/env python3
"""Copy a sign-off report without its power figure"""

import json
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    report = json.load(handle)
if "power_mw" not in report.get("figures", {}):
    sys.exit(f"drop_power: {source} has no power figure to drop")
del report["figures"]["power_mw"]
print("drop_power: power_mw removed")
with open(target, "w") as handle:
    json.dump(report, handle)
