#!/usr/bin/env python3
# Static IR drop of a top and its partition, added rail by rail

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="the top's sign-off report.json")
parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
parser.add_argument("--top-max", type=float, required=True, help="the top's share in percent of the supply")
parser.add_argument("--sum-max", type=float, required=True, help="the limit of both levels in percent")
arguments = parser.parse_args()


class Missing(Exception):
    pass


# The report gives the worst rail as the figure ir_drop_pct and each rail in
# an item drop/NET of the ir check, whose text begins with its drop in percent.
def rails(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path} ({error})")
    try:
        worst = float(report["figures"]["ir_drop_pct"])
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError, ValueError) as error:
        raise Missing(f"no ir_drop_pct figure or ir items in {path} ({error})")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if not match:
            raise Missing(f"no drop in percent in the item {name} of {path}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Missing(f"no drop/NET item in {path}")
    if abs(max(drops.values()) - worst) > 0.001:
        raise Missing(f"the rails of {path} give {max(drops.values()):.4f} %, its figure ir_drop_pct {worst:.4f} %")
    return drops


try:
    top = rails(arguments.top)
    partition = rails(arguments.partition)
    if sorted(top) != sorted(partition):
        raise Missing(f"rails {' '.join(sorted(top))} at the top, {' '.join(sorted(partition))} in the partition")
except Missing as error:
    print(f"FAIL drop_sum: {error}")
    sys.exit(1)

print(f"drop_sum: top {arguments.top}, partition {arguments.partition}")
failed = False
for rail in sorted(top):
    total = top[rail] + partition[rail]
    passed = top[rail] <= arguments.top_max and total <= arguments.sum_max
    failed = failed or not passed
    print("%s drop_sum: %s top %.3f %% (at most %.1f), partition %.3f %%, sum %.3f %% (at most %.1f)"
          % ("ok  " if passed else "FAIL", rail, top[rail], arguments.top_max, partition[rail], total, arguments.sum_max))
sys.exit(1 if failed else 0)
