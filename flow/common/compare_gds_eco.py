#!/usr/bin/env python3
# Merged GDS of an ECO against the release

import sys

import klayout.db as db

SHOWN = 10

if len(sys.argv) != 7:
    sys.exit("usage: compare_gds_eco.py TOP PARTITION RELEASE_GDS ECO_GDS PARTITION_GDS REPORT")
top, partition, release_path, eco_path, partition_path, report_path = sys.argv[1:]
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


# Return the names of every cell below a cell.
def below(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return set()
    return {layout.cell(index).name for index in cell.called_cells()}


def finish():
    verdict = "compare_gds: %s %s" % (top, "FAIL, %d rules" % failures if failures else "PASS")
    note(verdict)
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


note("compare_gds: reading %s and %s" % (release_path, eco_path))
release = db.Layout()
release.read(release_path)
eco = db.Layout()
eco.read(eco_path)

# one top cell, the same in both
tops = ([cell.name for cell in release.top_cells()], [cell.name for cell in eco.top_cells()])
report("top cell", tops == ([top], [top]), "release %s, ECO %s" % tops)
report("database unit", release.dbu == eco.dbu, "%g um" % eco.dbu)
if failures:
    finish()

# Record in which cells the two differ, cell by cell under matching names.
# Duplicate shapes are ignored, because the merge reads a library cell twice
# where both levels use it, and the ECO may use cells that the release's
# partition did not.
differing = {}
current = [None]


def count(kind):
    name = current[0]
    differing.setdefault(name, {})
    differing[name][kind] = differing[name].get(kind, 0) + 1


diff = db.LayoutDiff()
diff.on_begin_cell = lambda cell_a, cell_b: current.__setitem__(0, cell_a.name if cell_a else cell_b.name)
for kind in ("polygon", "path", "box", "text", "edge"):
    for side in ("a", "b"):
        setattr(diff, "on_%s_in_%s_only" % (kind, side),
                lambda shape, properties, kind=kind, side=side: count("%s only in %s" % (kind, "release" if side == "a" else "ECO")))
for side in ("a", "b"):
    setattr(diff, "on_instance_in_%s_only" % side,
            lambda instance, properties, side=side: count("instance only in %s" % ("release" if side == "a" else "ECO")))
diff.on_bbox_differs = lambda box_a, box_b: count("bounding box")
diff.on_layer_in_a_only = lambda layer: count("layer only in release")
diff.on_layer_in_b_only = lambda layer: count("layer only in ECO")
only_release = []
only_eco = []
diff.on_cell_in_a_only = lambda cell: only_release.append(cell.name)
diff.on_cell_in_b_only = lambda cell: only_eco.append(cell.name)
diff.compare(release, eco, db.LayoutDiff.Verbose | db.LayoutDiff.IgnoreDuplicates)

# what differs, cell by cell
for name in sorted(differing):
    note("     differs  %-24s %s" % (name, ", ".join("%s %d" % item for item in sorted(differing[name].items()))))

# The top's own shapes and instances must be the release's.
report("top contents", top not in differing, "shapes and instances of %s %s" % (
    top, "differ" if top in differing else "are the release's"))

# Only the partition's cell may change.
others = sorted(set(differing) - {top, partition})
report("other cells", not others, "%d cells changed besides %s: %s" % (len(others), partition, others[:SHOWN]))

# Cells in one layout only may hang only below the partition.
release_partition = below(release, partition)
eco_partition = below(eco, partition)
release_top_own = {release.cell(index).name for index in release.cell(top).each_child_cell()} - {partition}
eco_top_own = {eco.cell(index).name for index in eco.cell(top).each_child_cell()} - {partition}
stray = sorted(name for name in only_release if name not in release_partition or name in release_top_own)
stray += sorted(name for name in only_eco if name not in eco_partition or name in eco_top_own)
report("cells of one side", not stray, "%d only in release %s, %d only in ECO %s%s" % (
    len(only_release), sorted(only_release)[:SHOWN], len(only_eco), sorted(only_eco)[:SHOWN],
    ", outside %s: %s" % (partition, stray) if stray else ""))

# placements of the partition in the top
placements = [sorted(str(instance.dcplx_trans) for instance in layout.cell(top).each_inst()
                     if instance.cell.name == partition) for layout in (release, eco)]
report("partition instances", bool(placements[1]) and placements[0] == placements[1],
       "%d, at %s" % (len(placements[1]), "; ".join(placements[1])))

# The merged partition must be the partition's own GDS. Shapes are taken as
# sets, because the merge reads the library cells twice.
def contents(layout, cell):
    shapes = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes.update((info.layer, info.datatype, str(shape)) for shape in cell.shapes(index).each())
    instances = sorted((instance.cell.name, str(instance.cplx_trans), str(instance.a), str(instance.b),
                        instance.na, instance.nb) for instance in cell.each_inst())
    return shapes, instances


block = db.Layout()
block.read(partition_path)
mismatched = []
for name in sorted(below(block, partition) | {partition}):
    merged = eco.cell(name)
    if merged is None or contents(block, block.cell(name)) != contents(eco, merged):
        mismatched.append(name)
report("partition GDS", not mismatched, "%s and its cells in %s %s %s%s" % (
    partition, eco_path, "differ from" if mismatched else "equal those of", partition_path,
    ": %s" % mismatched[:SHOWN] if mismatched else ""))

finish()
