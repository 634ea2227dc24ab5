# Hand-off GDS read back
import re
import sys

import pya

failures = 0
report_lines = []


def note(passed, text):
    global failures
    line = "%-4s %s" % ("ok" if passed else "FAIL", text)
    print("check_gds: " + line)
    report_lines.append(line)
    if not passed:
        failures += 1


def lef_size(path, macro):
    with open(path) as lef:
        text = lef.read()
    found = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+) ;" % re.escape(macro), text, re.S)
    return (float(found.group(1)), float(found.group(2))) if found else None


def instance_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def fill_count(counts):
    return sum(count for name, count in counts.items() if name.startswith(("FILLER", "DECAP")))


def read_top(path, expected):
    layout = pya.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    note(tops == [expected], "%s: top cells %s" % (path, " ".join(tops)))
    return layout, layout.cell(expected)


def check_outline(layout, cell, lef_path):
    size = lef_size(lef_path, cell.name)
    box = cell.dbbox()
    grid = layout.dbu
    passed = size is not None and box.left == 0 and box.bottom == 0 \
        and abs(box.width() - size[0]) < grid and abs(box.height() - size[1]) < grid
    note(passed, "%s: outline %.2f by %.2f um, LEF %s" % (cell.name, box.width(), box.height(),
                                                          "%.2f by %.2f um" % size if size else "has no SIZE"))


# read the partition, then the block that holds it
partition_layout, partition = read_top(partition_gds, partition_name)
block_layout, block = read_top(block_gds, block_name)
if block is None or partition is None:
    note(False, "top cells missing, nothing more checked")
else:
    check_outline(partition_layout, partition, partition_lef)
    check_outline(block_layout, block, block_lef)

    # partition merged into the block, as the partition's own GDS holds it
    block_counts = instance_counts(block)
    placed = block_counts.get(partition_name, 0)
    note(placed == int(partition_instances), "%s: %d instances of %s" % (block_name, placed, partition_name))
    merged = block_layout.cell(partition_name)
    merged_counts = instance_counts(merged) if merged else {}
    own_counts = instance_counts(partition)
    note(merged_counts == own_counts,
         "%s in %s: %d cell instances, %d in the partition's own GDS" % (
             partition_name, block_name, sum(merged_counts.values()), sum(own_counts.values())))

    # filler and decap cells at both levels
    note(fill_count(block_counts) > 0 and fill_count(own_counts) > 0,
         "fill: %d filler and decap cells in %s, %d in each %s" % (
             fill_count(block_counts), block_name, fill_count(own_counts), partition_name))

    # Every cell has layout but the macros, whose kit views are abstracts only
    allowed = empty_allowed.split()
    empty = sorted(cell.name for cell in block_layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if name not in allowed]
    note(not unexpected, "empty cells: %s without layout in the kit, unexpected %s" % (
        " ".join(name for name in empty if name in allowed) or "none", " ".join(unexpected) or "none"))

with open(report, "w") as output:
    output.write("\n".join(report_lines) + "\n")
print("check_gds: %s" % ("FAIL, %d rules" % failures if failures else "PASS"))
sys.exit(1 if failures else 0)
