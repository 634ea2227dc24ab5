#!/usr/bin/env python3
# Move one cell of a top by one site

import sys

import klayout.db as db

SITE_UM = 0.054

if len(sys.argv) != 4:
    sys.exit("usage: move_gds_instance.py GDS TOP PARTITION")
path, top, partition = sys.argv[1:]

layout = db.Layout()
layout.read(path)
cell = layout.cell(top)
if cell is None:
    sys.exit("move_gds_instance: no cell %s in %s" % (top, path))

# move the first standard cell of the top itself, leaving the partitions
for instance in cell.each_inst():
    name = instance.cell.name
    if name != partition and name.endswith("_ASAP7_75t_R"):
        print("move_gds_instance: moving %s at %s by %g um" % (name, instance.dcplx_trans, SITE_UM))
        instance.transform(db.DTrans(SITE_UM, 0.0))
        break
else:
    sys.exit("move_gds_instance: no standard cell in %s" % top)

layout.write(path)
print("move_gds_instance: wrote %s" % path)
