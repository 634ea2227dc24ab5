#!/usr/bin/env python3
# Deliberate test bug: a sign-off report whose IR drop is raised on every rail
import json
import re
import sys

source, target, points = sys.argv[1], sys.argv[2], float(sys.argv[3])
report = json.load(open(source))

# raise each rail's item and the worst-rail figures
worst = 0.0
for item in report["checks"]["ir"]["items"]:
    match = re.match(r"\s*([0-9.]+) %(.*)$", item["text"], re.S)
    if item["name"].startswith("drop/") and match:
        value = float(match.group(1)) + points
        item["text"] = f"{value:.4f} %{match.group(2)}"
        worst = max(worst, value)
        print(f"raise_drop: {item['name']} {match.group(1)} to {value:.4f} %")
if worst == 0.0:
    sys.exit(f"raise_drop: no drop/NET item in {source}")
report["figures"]["ir_drop_pct"] = worst
report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = worst

json.dump(report, open(target, "w"), indent=1)
print(f"raise_drop: wrote {target}")
