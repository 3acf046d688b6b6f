#!/usr/bin/env python3
# usage: tests/cases/bad_revision_gds.py LAYOUT.gds OUT_DIR
import os
import sys

import klayout.db as db

layout_path, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
layout = db.Layout()
layout.read(layout_path)
top = layout.top_cell()

# one 1 um square in the middle of the die on a layer that a metal revision must leave alone
centre = top.dbbox().center()
square = db.DBox(centre.x, centre.y, centre.x + 1.0, centre.y + 1.0)
for name, layer, datatype in (("activ", 1, 0), ("gatpoly", 5, 0), ("nsd", 7, 0), ("cont", 6, 0), ("topmetal1", 126, 0)):
    shape = top.shapes(layout.layer(layer, datatype)).insert(square)
    layout.write(os.path.join(out_dir, name + "_added.gds"))
    shape.delete()
    print("wrote %s_added" % name)
