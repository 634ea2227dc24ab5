#!/usr/bin/env python3
# Copy the floorplan's supply points into the sign-off configuration

import re
import sys

config_path, sources_path = sys.argv[1], sys.argv[2]
config = open(config_path).read()
sources = open(sources_path).read()

# replace each rail's list, which must appear once in each file
for net in ("VDD", "VSS"):
    found = re.search(r"power\.sources\.%s = \[.*?\n\]" % net, sources, re.S)
    if not found:
        sys.exit("power_sources: no %s list in %s" % (net, sources_path))
    block = found.group(0).replace("power.sources.", "sources.")
    config, count = re.subn(r"^sources\.%s = \[.*?\n\]" % net, lambda match: block, config, flags=re.S | re.M)
    if count != 1:
        sys.exit("power_sources: %d %s lists in %s" % (count, net, config_path))

open(config_path, "w").write(config)
print("power_sources: %s now holds the points of %s" % (config_path, sources_path))
