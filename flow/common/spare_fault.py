#!/usr/bin/env python3
# Remove one spare cluster from a DEF

import re
import sys


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: spare_fault.py IN.def OUT.def [CLUSTER]")
        return 1
    source, target = sys.argv[1:3]
    text = open(source).read()

    # Take the cluster given, or the middle one of those in the DEF
    indexes = sorted({int(index) for index in re.findall(r"^\s*- spare_(\d+)_\S+ ", text, re.M)})
    if not indexes:
        print(f"spare_fault: no spare clusters in {source}")
        return 1
    cluster = int(sys.argv[3]) if len(sys.argv) == 4 else indexes[len(indexes) // 2]
    if cluster not in indexes:
        print(f"spare_fault: no cluster {cluster} in {source}")
        return 1
    prefix = f"spare_{cluster:03d}_"

    # Drop the cluster's components and nets, and its pins from other nets
    removed = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
        if not match:
            print(f"spare_fault: no {name} section in {source}")
            return 1
        statements = re.findall(r"[^;]*;", match.group(2))
        kept = []
        for statement in statements:
            if re.match(rf"\s*- {prefix}\S+\s", statement):
                removed[name] = removed.get(name, 0) + 1
                continue
            head, plus, tail = statement.partition("+")
            head = re.sub(rf"\(\s*{prefix}\S+\s+\S+\s*\)\s*", "", head)
            kept.append(head + plus + tail)
        body = "".join(kept) + "\n"
        text = text[:match.start()] + f"{name} {len(kept)} ;\n" + body + f"END {name}" + text[match.end():]
    open(target, "w").write(text)
    print(f"spare_fault: removed cluster {cluster} ({removed.get('COMPONENTS', 0)} cells, "
          f"{removed.get('NETS', 0)} nets) of {len(indexes)}, wrote {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
