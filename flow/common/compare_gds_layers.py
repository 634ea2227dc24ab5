#!/usr/bin/env python3
# Layers of a metal-only change against its base

import sys

import klayout.db as db

# GDS layer numbers of the kit's masks, from its layer properties
NAMES = {
    1: "well", 2: "fin", 3: "psub", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect",
    13: "pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3",
    35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
    85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "boundary",
    101: "text", 110: "SRAMVT", 235: "die",
}
NUMBERS = {name: number for number, name in NAMES.items()}

if len(sys.argv) != 6:
    sys.exit("usage: compare_gds_layers.py CELL BASE_GDS CHANGED_GDS ALLOWED_LAYERS REPORT")
cell_name, base_path, changed_path, allowed_text, report_path = sys.argv[1:]
allowed = set()
for name in allowed_text.replace(",", " ").split():
    if name not in NUMBERS:
        sys.exit("compare_gds_layers: FAIL, unknown layer %s" % name)
    allowed.add(NUMBERS[name])

lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def finish(passed):
    say("compare_gds_layers: %s %s" % (cell_name, "PASS" if passed else "FAIL"))
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    sys.exit(0 if passed else 1)


# Read both files, each into a layout of its own.
layouts = []
for path in (base_path, changed_path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        say("FAIL cannot read %s: %s" % (path, error))
        finish(False)
    top = layout.cell(cell_name)
    if top is None:
        say("FAIL no cell %s in %s" % (cell_name, path))
        finish(False)
    layouts.append((layout, top))
say("compare_gds_layers: %s, %s against %s, allowed to differ: %s"
    % (cell_name, changed_path, base_path, ", ".join(sorted(NAMES.get(n, str(n)) for n in allowed))))

# every layer and datatype of either file
keys = set()
for layout, _ in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    say("FAIL no layers in either file")
    finish(False)

# Compare each layer flat, the cell's whole hierarchy merged.
store = db.DeepShapeStore()
changed_masks = []
failures = 0
for layer, datatype in sorted(keys):
    regions = []
    for layout, top in layouts:
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * layouts[0][0].dbu ** 2
    name = "%s %d/%d" % (NAMES.get(layer, "layer"), layer, datatype)
    if difference.is_empty():
        say("same %-18s" % name)
        continue
    if layer in allowed:
        say("diff %-18s %.4f um2 of change, allowed" % (name, area))
        changed_masks.append(NAMES.get(layer, str(layer)))
    else:
        say("FAIL %-18s %.4f um2 of change, outside the allowed layers" % (name, area))
        failures += 1

say("changed masks: %s" % (", ".join(sorted(set(changed_masks), key=lambda n: NUMBERS.get(n, 0))) or "none"))
finish(failures == 0)
