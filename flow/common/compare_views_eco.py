#!/usr/bin/env python3
# Partition views of an ECO against the release

import re
import sys

CORNERS = ("slow", "fast", "typical")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")
SHOWN = 10

if len(sys.argv) != 5:
    sys.exit("usage: compare_views_eco.py TOP RELEASE_DIR ECO_DIR REPORT")
top, release_dir, eco_dir, report_path = sys.argv[1:]
lines = []
failures = 0


def report(rule, passed, detail):
    global failures
    line = "%-4s %-22s %s" % ("ok" if passed else "FAIL", rule, detail)
    print(line)
    lines.append(line)
    if not passed:
        failures += 1


def note(text):
    print(text)
    lines.append(text)


# LEF: the first line names the writer, which may differ
def lef_sections(path):
    text = open(path).read().split("\n", 1)[1]
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        sys.exit("compare_views: no MACRO in %s" % path)
    body = macro.group(2)
    pins = {name: block for block, name in re.findall(r"^(  PIN (\S+)\n.*?^  END \2\n)", body, re.S | re.M)}
    obstruction = re.search(r"^  OBS\n.*?^  END\n", body, re.S | re.M)
    header = re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", body, flags=re.S | re.M)
    header = re.sub(r"^  OBS\n.*?^  END\n", "", header, flags=re.S | re.M)
    outside = text[:macro.start()] + text[macro.end():]
    return {"header": header, "pins": pins, "obstruction": obstruction.group(0) if obstruction else "",
            "outside": outside}


def obstruction_summary(block):
    counts = {}
    layer = None
    for line in block.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif line.strip().startswith(("RECT", "POLYGON")):
            counts[layer] = counts.get(layer, 0) + 1
    return ", ".join("%s %d" % (name, counts[name]) for name in sorted(counts))


def compare_lef(release_path, eco_path):
    release = lef_sections(release_path)
    eco = lef_sections(eco_path)
    note("LEF %s against %s" % (eco_path, release_path))

    # outline, class and site
    size = re.search(r"SIZE .*;", eco["header"])
    release_only = [line.strip() for line in release["header"].splitlines() if line not in eco["header"].splitlines()]
    eco_only = [line.strip() for line in eco["header"].splitlines() if line not in release["header"].splitlines()]
    detail = size.group(0) if size else "no SIZE"
    if release["header"] != eco["header"]:
        detail = "release %s, ECO %s" % (release_only, eco_only)
    report("lef outline", release["header"] == eco["header"], detail)

    # pins: names, layers and shapes
    missing = sorted(set(release["pins"]) - set(eco["pins"]))
    added = sorted(set(eco["pins"]) - set(release["pins"]))
    changed = sorted(name for name in set(release["pins"]) & set(eco["pins"])
                     if release["pins"][name] != eco["pins"][name])
    detail = "%d pins, none changed" % len(eco["pins"])
    if missing or added or changed:
        detail = "missing %s, added %s, changed %s" % (missing[:SHOWN], added[:SHOWN], changed[:SHOWN])
    report("lef pins", bool(eco["pins"]) and not (missing or added or changed), detail)

    # obstructions may follow the inside of the block
    if release["obstruction"] == eco["obstruction"]:
        note("     lef obstructions       unchanged (%s)" % obstruction_summary(eco["obstruction"]))
    else:
        note("     lef obstructions       changed: release %s, ECO %s" % (
            obstruction_summary(release["obstruction"]), obstruction_summary(eco["obstruction"])))
    report("lef rest", release["outside"] == eco["outside"], "units, version and sites")


# Liberty: groups as (kind, arguments, attributes, children)
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


def parse_liberty(path):
    words = list(tokens(open(path).read()))
    position = 0

    def group():
        nonlocal position
        kind = words[position]
        arguments = []
        position += 2
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(words[position].strip('"'))
            position += 1
        position += 1
        attributes = {}
        children = []
        if words[position] == ";":
            position += 1
            return kind, arguments, attributes, children, True
        position += 1
        while words[position] != "}":
            name = words[position]
            if words[position + 1] == ":":
                value = words[position + 2].strip('"')
                attributes[name] = value
                position += 3
                if words[position] == ";":
                    position += 1
            elif words[position + 1] == "(":
                child = group()
                if child[4]:
                    attributes[name] = child[1]
                else:
                    children.append(child[:4])
            else:
                sys.exit("compare_views: unparsed Liberty at %r in %s" % (words[position:position + 5], path))
        position += 1
        return kind, arguments, attributes, children, False

    return group()[:4]


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip()) if value]


def liberty_tables(path, cell_name):
    library = parse_liberty(path)
    templates = {}
    for kind, arguments, attributes, children in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if len(cells) != 1:
        sys.exit("compare_views: %d cells %s in %s" % (len(cells), cell_name, path))

    pins = {}
    tables = {}

    def read_pin(name, attributes, children):
        pins[name] = (attributes.get("direction"), float(attributes.get("capacitance", "nan")))
        for kind, arguments, timing, tables_of_arc in children:
            if kind != "timing":
                continue
            arc = (name, timing.get("related_pin"), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", ""), "early" if "sdf_cond" in timing else "late")
            for table, template, values, _ in tables_of_arc:
                if table not in TABLES:
                    continue
                indices = []
                for axis in ("index_1", "index_2"):
                    source = values if axis in values else templates.get(template[0], {})
                    if axis in source:
                        indices.append(numbers(source[axis][0] if isinstance(source[axis], list) else source[axis]))
                rows = [numbers(row) for row in values["values"]]
                tables[arc + (table,)] = (indices, rows)

    for kind, arguments, attributes, children in cells[0][3]:
        if kind == "pin":
            read_pin(arguments[0], attributes, children)
        elif kind == "bus":
            for member in children:
                if member[0] == "pin":
                    read_pin(member[1][0], member[2], member[3])
    return pins, tables


def lookup(indices, rows, point):
    # linear inter- and extrapolation, as the timer looks tables up
    def bracket(axis, value):
        if len(axis) == 1:
            return 0, 0, 0.0
        upper = 1
        while upper < len(axis) - 1 and axis[upper] < value:
            upper += 1
        lower = upper - 1
        return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

    if len(indices) == 0:
        return rows[0][0]
    if len(indices) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        low, high, share = bracket(indices[0], point[0])
        return values[low] + share * (values[high] - values[low])
    row_low, row_high, row_share = bracket(indices[0], point[0])
    column_low, column_high, column_share = bracket(indices[1], point[1])

    def along(row):
        return rows[row][column_low] + column_share * (rows[row][column_high] - rows[row][column_low])

    return along(row_low) + row_share * (along(row_high) - along(row_low))


def compare_liberty(corner, release_path, eco_path):
    release_pins, release_tables = liberty_tables(release_path, top)
    eco_pins, eco_tables = liberty_tables(eco_path, top)
    note("Liberty %s against %s" % (eco_path, release_path))

    # pins, directions and capacitances
    same_pins = set(release_pins) == set(eco_pins) and all(
        release_pins[name][0] == eco_pins[name][0] for name in release_pins)
    report("lib %s pins" % corner, same_pins, "%d pins" % len(eco_pins) if same_pins else "pin names or directions differ")
    capacitance = sorted(((abs(eco_pins[name][1] - release_pins[name][1]), name)
                          for name in set(release_pins) & set(eco_pins)), reverse=True)
    if capacitance:
        largest, name = capacitance[0]
        note("     lib %-7s capacitance  largest change %.4f fF (%s: %.4f to %.4f)" % (
            corner, largest, name, release_pins[name][1], eco_pins[name][1]))

    # arcs present in both
    release_arcs = {key[:5] for key in release_tables}
    eco_arcs = {key[:5] for key in eco_tables}
    gone = sorted(release_arcs - eco_arcs, key=str)
    new = sorted(eco_arcs - release_arcs, key=str)
    detail = "%d arcs" % len(eco_arcs)
    if gone or new:
        detail = "%d arcs only in the release, %d only in the ECO: %s %s" % (len(gone), len(new), gone[:3], new[:3])
    report("lib %s arcs" % corner, bool(eco_arcs) and not (gone or new), detail)

    # values at the release's table points
    differences = []
    for key in set(release_tables) & set(eco_tables):
        indices, rows = release_tables[key]
        eco_indices, eco_rows = eco_tables[key]
        largest = None
        for row_number, row in enumerate(rows):
            for column_number, value in enumerate(row):
                point = [indices[0][row_number if len(rows) > 1 else column_number]] if indices else []
                if len(indices) == 2:
                    point = [indices[0][row_number], indices[1][column_number]]
                eco_value = lookup(eco_indices, eco_rows, point)
                if largest is None or abs(eco_value - value) > abs(largest[1] - largest[0]):
                    largest = (value, eco_value, point)
        differences.append((abs(largest[1] - largest[0]), key, largest))
    differences.sort(key=lambda entry: (-entry[0], str(entry[1])))
    changed = sum(1 for entry in differences if entry[0] > 0.005)
    note("     lib %-7s tables       %d compared, %d differ by more than 0.005 ps" % (corner, len(differences), changed))
    for size, key, (value, eco_value, point) in differences[:min(changed, SHOWN)]:
        pin, related, kind, sense, edge, table = key
        at = ", ".join("%g" % index for index in point)
        note("     %+9.2f ps  %-28s from %-6s %-14s %-5s %-16s at (%s): %.2f to %.2f" % (
            eco_value - value, pin, related, kind, edge, table, at, value, eco_value))


compare_lef("%s/%s.lef" % (release_dir, top), "%s/%s.lef" % (eco_dir, top))
for corner in CORNERS:
    compare_liberty(corner, "%s/%s_%s.lib" % (release_dir, top, corner), "%s/%s_%s.lib" % (eco_dir, top, corner))

verdict = "compare_views: %s %s" % (top, "FAIL, %d rules" % failures if failures else "PASS")
note(verdict)
with open(report_path, "w") as out:
    out.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
