#!/usr/bin/env python3
# usage: tests/cases/bad_bond_pads.py FINAL.gds OUT_DIR
import os
import re
import sys

import klayout.db as db

final, out_dir = sys.argv[1], sys.argv[2]
os.makedirs(out_dir, exist_ok=True)
rule_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "bond_pads.tcl")
rule = dict(re.findall(r"(?m)^set bond_pad_(\w+) (\S+)$", open(rule_file).read()))
layout = db.Layout()
layout.read(final)
top = layout.top_cell()
bond_pad = layout.cell(rule["cell"])
if bond_pad is None:
    sys.exit("no cell %s in %s" % (rule["cell"], final))
metal = layout.layer(134, 0)
size = float(rule["size"])
gap = float(rule["gap"])

# the two westmost bond pads of the south side, two signal pads side by side
ordered = sorted((inst for inst in top.each_inst() if inst.cell_index == bond_pad.cell_index()),
               key=lambda inst: (round(inst.dbbox().center().y), inst.dbbox().center().x))
first, second = ordered[0], ordered[1]
if abs(second.dbbox().left - first.dbbox().right - (80.0 - size)) > 1e-6:
    sys.exit("the first two south bond pads are not neighbours at the 80 um pitch")
box = first.dbbox()


def write(name):
    layout.write(os.path.join(out_dir, name + ".gds"))
    print("wrote " + name)


# one bond pad moved 1 um along its row
first.transform(db.DTrans(1.0, 0.0))
write("bond_pad_moved")
first.transform(db.DTrans(-1.0, 0.0))

# TopMetal2 across the gap between two signal pads' bond pads
short = top.shapes(metal).insert(db.DBox(box.right, box.bottom, second.dbbox().left, box.top))
write("bond_pad_short")
short.delete()

# the bridge between a bond pad and its pad cell taken out
bridge = [shape for shape in top.shapes(metal).each_overlapping(db.DBox(box.left, box.top, box.right, box.top + gap))
          if shape.dbbox().bottom == box.top]
if len(bridge) != 1:
    sys.exit("found %d bridges above the bond pad at %s" % (len(bridge), box.center()))
kept = bridge[0].dpolygon
bridge[0].delete()
write("bond_pad_open")
top.shapes(metal).insert(kept)

# one bond pad left out
first.delete()
write("bond_pad_missing")
