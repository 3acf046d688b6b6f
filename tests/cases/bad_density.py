#!/usr/bin/env python3
# usage: tests/cases/bad_density.py FINAL.gds OUT_DIR
import os
import sys

import klayout.db as db

final, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)


def spoil(name, change):
    layout = db.Layout()
    layout.read(final)
    change(layout, layout.top_cell())
    layout.write(os.path.join(out_dir, name + ".gds"))
    print("wrote " + name)


def clear(layout, *layers):
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is None:
            sys.exit("no layer %d/%d in %s" % (layer + (final,)))
        layout.clear_layer(index)


# the kit's filler not run
spoil("density_no_fill", lambda layout, top: clear(layout, (1, 22), (5, 22)))

# GatPoly left out of the stream
spoil("density_no_gatpoly", lambda layout, top: clear(layout, (5, 0), (5, 22)))


# solid Activ fill over most of the corner window at (0,0)-(800,800), which leaves the global density within
# its limits
def dense_window(layout, top):
    top.shapes(layout.layer(1, 22)).insert(db.DBox(40, 40, 760, 760))


spoil("density_dense_window", dense_window)
