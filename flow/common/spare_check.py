#!/usr/bin/env python3
# Spare cells of a final DEF

import fnmatch
import os
import re
import statistics
import sys

KINDS = [
    ("nand2", r"NAND2x"),
    ("nor2", r"NOR2x"),
    ("inverter", r"INVx"),
    ("and2", r"AND2x"),
    ("or2", r"OR2x"),
    ("aoi_oai", r"(AOI|OAI)[0-9]+x"),
    ("buffer", r"BUFx"),
    ("flop", r"DFF"),
    ("tie_high", r"TIEHI"),
    ("tie_low", r"TIELO"),
]


class Unreadable(Exception):
    pass


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:+?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name, path):
    if name not in settings or not settings[name].strip():
        raise Unreadable(f"no {name} in {path}")
    return settings[name].split()


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"no LEF {path}")
        macro = None
        pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "size": None, "outputs": set(), "inputs": set()}
                masters[words[1]] = macro
                name = words[1]
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                direction = ""
                use = "SIGNAL"
            elif pin is not None and words[0] == "DIRECTION":
                direction = words[1]
            elif pin is not None and words[0] == "USE":
                use = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use not in ("POWER", "GROUND"):
                    macro["outputs" if direction == "OUTPUT" else "inputs"].add(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                if macro["size"] is None:
                    raise Unreadable(f"macro {name} without SIZE in {path}")
                macro = None
    if not masters:
        raise Unreadable("no macros in the LEFs")
    return masters


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no {name} section")
    statements = [part.strip() for part in match.group(2).split(";") if part.strip()]
    if len(statements) != int(match.group(1)):
        raise Unreadable(f"{name} declares {match.group(1)} entries and holds {len(statements)}")
    return statements


def read_def(path, masters):
    if not os.path.isfile(path):
        raise Unreadable(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unreadable("no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))
    components = {}
    for statement in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed component {statement[:60]}")
        name, master = match.groups()
        if master not in masters:
            raise Unreadable(f"no LEF macro {master} for {name}")
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        width, height = masters[master]["size"]
        if place:
            if place.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            center = (int(place.group(2)) / scale + width / 2, int(place.group(3)) / scale + height / 2)
        else:
            center = None
        components[name] = {"master": master, "center": center, "area": width * height}
    nets = {}
    pins = {}
    for statement in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"unparsed net {statement[:60]}")
        name = match.group(1)
        head = statement[match.end():].split("+", 1)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0])
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        nets[name] = {"connections": connections, "use": use.group(1) if use else "SIGNAL"}
        for instance, pin in connections:
            if instance != "PIN":
                pins[(instance, pin)] = name
    return components, nets, pins


def main():
    failures = []

    def report(rule, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {detail}")
        if not passed:
            failures.append(rule)

    try:
        for name in ("SPARE_CHECK_DEF", "SPARE_CHECK_LEFS", "SPARE_CHECK_CONFIG"):
            if not os.environ.get(name, "").strip():
                raise Unreadable(f"{name} is not set")
        config = os.environ["SPARE_CHECK_CONFIG"]
        if not os.path.isfile(config):
            raise Unreadable(f"no settings file {config}")
        settings = read_settings(config)
        limit = float(setting(settings, "SPARE_MAX_DISTANCE", config)[0])
        least = int(setting(settings, "SPARE_MIN_CLUSTERS", config)[0])
        low, high = (float(value) for value in setting(settings, "SPARE_AREA_SHARE", config)[:2])
        ignored = settings.get("SPARE_IGNORED_NAMES", "").split()
        print(f"spare_check: at most {limit:g} um, at least {least} clusters, {low:g} to {high:g}% of the "
              f"standard-cell area, from {config}")

        print(f"spare_check: reading {os.environ['SPARE_CHECK_DEF']}")
        masters = read_lefs(os.environ["SPARE_CHECK_LEFS"].split())
        components, nets, pins = read_def(os.environ["SPARE_CHECK_DEF"], masters)
        print(f"spare_check: {len(components)} components, {len(nets)} nets")
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"spare_check: FAIL, cannot check: {error}")
        return 1

    # spares by cluster and kind
    clusters = {}
    strays = []
    spare_area = 0.0
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        spare_area += component["area"]
        match = re.match(r"spare_(\d+)_", name)
        kind = next((label for label, pattern in KINDS if re.match(pattern, component["master"])), None)
        if not match or kind is None:
            strays.append(f"{name} ({component['master']})")
            continue
        clusters.setdefault(int(match.group(1)), {}).setdefault(kind, []).append(name)
    spares = [name for members in clusters.values() for names in members.values() for name in names]

    # mix: every cluster holds every kind
    incomplete = []
    for index, members in sorted(clusters.items()):
        missing = [label for label, _ in KINDS if label not in members]
        if missing:
            incomplete.append(f"spare_{index:03d} lacks {', '.join(missing)}")
    report("mix", bool(clusters) and not incomplete and not strays,
           f"{len(clusters)} clusters of {', '.join(label for label, _ in KINDS)}; "
           f"incomplete: {incomplete[:3] or 'none'}; unknown spares: {strays[:3] or 'none'}")

    # count of complete clusters
    complete = len(clusters) - len(incomplete)
    report("count", complete >= least, f"{complete} complete clusters, at least {least}")

    # threshold voltage and placement
    wrong = [name for name in spares if not components[name]["master"].endswith("_ASAP7_75t_R")]
    unplaced = [name for name in spares if components[name]["center"] is None]
    report("rvt", not wrong, f"{len(spares)} spares, not RVT: {wrong[:3] or 'none'}")
    report("placed", not unplaced, f"unplaced: {unplaced[:3] or 'none'}")

    # Inputs on the cluster's tie nets, the flop's clock on a clock net, and
    # gate outputs open
    faults = []
    for index, members in clusters.items():
        prefix = f"spare_{index:03d}_"
        ties = {f"{prefix}high", f"{prefix}low"}
        for kind, names in members.items():
            for name in names:
                master = masters[components[name]["master"]]
                for pin in master["inputs"]:
                    net = pins.get((name, pin))
                    if kind == "flop" and pin == "CLK":
                        if net is None or nets[net]["use"] != "CLOCK":
                            faults.append(f"{name}/{pin} on {net or 'no net'}, not a clock net")
                    elif net not in ties:
                        faults.append(f"{name}/{pin} on {net or 'no net'}, not a tie of its cluster")
                for pin in master["outputs"]:
                    net = pins.get((name, pin))
                    if kind.startswith("tie_"):
                        loads = [item for item in nets.get(net, {"connections": []})["connections"]
                                 if not item[0].startswith(prefix)]
                        if net not in ties or loads:
                            faults.append(f"{name}/{pin} drives {net or 'no net'} beyond its cluster")
                    elif net is not None:
                        faults.append(f"{name}/{pin} drives {net}")
    report("connections", not faults, f"inputs tied, clock on the tree, outputs open; faults: {faults[:3] or 'none'}")

    # Logic cells: core cells of the netlist, less the spares, the buffers of
    # the ports, scan ports and repair, and the clock tree's cells
    clock_drivers = set()
    for net in nets.values():
        if net["use"] == "CLOCK":
            for instance, pin in net["connections"]:
                if instance in components and pin in masters[components[instance]["master"]]["outputs"]:
                    clock_drivers.add(instance)
    logic = []
    cell_area = 0.0
    for name, component in components.items():
        cell_class = masters[component["master"]]["class"]
        if cell_class.startswith("CORE") and cell_class not in ("CORE WELLTAP", "CORE SPACER") \
                and not name.startswith("spare_"):
            cell_area += component["area"]
        if cell_class != "CORE" or name.startswith("spare_") or name in clock_drivers \
                or any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored):
            continue
        if component["center"] is None:
            print(f"spare_check: FAIL, cannot check: logic cell {name} is not placed")
            return 1
        logic.append((name, component["center"]))

    # share of the level's other standard cells, taps and fill aside
    share = 100 * spare_area / cell_area if cell_area else 0.0
    report("area", low <= share <= high,
           f"{spare_area:.1f} um2 of spares, {share:.2f}% of {cell_area:.1f} um2, {low:g} to {high:g}%")

    # largest distance from a logic cell to the nearest spare of each kind
    worst = []
    for label, _ in KINDS:
        places = [components[name]["center"] for members in clusters.values() for name in members.get(label, [])
                  if components[name]["center"] is not None]
        if not places or not logic:
            worst.append((float("inf"), label, "none"))
            continue
        nearest = [min(abs(x - a) + abs(y - b) for a, b in places) for _, (x, y) in logic]
        far = max(range(len(nearest)), key=nearest.__getitem__)
        worst.append((nearest[far], label, logic[far][0]))
        print(f"spare_check: {label:9s} largest {nearest[far]:6.2f} um (at {logic[far][0]}), "
              f"median {statistics.median(nearest):5.2f} um")
    distance, label, name = max(worst)
    report("distance", distance <= limit,
           f"{len(logic)} logic cells, largest distance to a spare of each kind {distance:.2f} um "
           f"({label}, at {name}), at most {limit:g} um")

    if failures:
        print(f"spare_check: FAIL, {len(failures)} rules: {', '.join(failures)}")
        return 1
    print("spare_check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
