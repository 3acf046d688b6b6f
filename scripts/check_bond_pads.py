#!/usr/bin/env python3
# usage: scripts/check_bond_pads.py LAYOUT.gds PAD_LIST.csv
import csv
import os
import re
import sys

import klayout.db as db


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: scripts/check_bond_pads.py LAYOUT.gds PAD_LIST.csv")
gds_file, list_file = sys.argv[1], sys.argv[2]
for path in (gds_file, list_file):
    if not os.path.isfile(path):
        fail("missing " + path)
rule_file = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "bond_pads.tcl")
rule = dict(re.findall(r"(?m)^set bond_pad_(\w+) (\S+)$", open(rule_file).read()))
if "cell" not in rule or "size" not in rule:
    fail("flow/bond_pads.tcl gives no bond pad cell and size")

# listed pads
columns = ["pad instance", "pad x", "pad y", "bond pad x", "bond pad y"]
with open(list_file) as file:
    rows = list(csv.DictReader(line for line in file if not line.startswith("#")))
pads = []
for number, row in enumerate(rows, 1):
    try:
        pads.append((row["pad instance"], db.DPoint(float(row["pad x"]), float(row["pad y"])),
                     db.DPoint(float(row["bond pad x"]), float(row["bond pad y"]))))
    except (KeyError, TypeError, ValueError):
        fail("row %d of %s does not give %s" % (number, list_file, ", ".join(columns)))
if not pads:
    fail("no pads in " + list_file)

layout = db.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1:
    fail("%s has %d top cells, not one" % (gds_file, len(layout.top_cells())))
top = layout.top_cell()
bond_pad = layout.cell(rule["cell"])
if bond_pad is None:
    fail("no cell %s in %s" % (rule["cell"], gds_file))
metal = layout.find_layer(134, 0)
opening = layout.find_layer(9, 0)
size = float(rule["size"])
outline = bond_pad.dbbox_per_layer(metal) if metal is not None else db.DBox()
if abs(outline.width() - size) > layout.dbu or abs(outline.height() - size) > layout.dbu:
    fail("%s is %s on TopMetal2, not %g um square" % (rule["cell"], outline, size))
if opening is None or bond_pad.bbox_per_layer(opening).empty():
    fail("%s has no passivation opening" % rule["cell"])

bond_pads = [inst for inst in top.each_inst() if inst.cell_index == bond_pad.cell_index()]
pad_cells = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name.startswith("sg13g2_IOPad")]
errors = []

# each listed centre holds one bond pad and no other is placed
placed = {}
for inst in bond_pads:
    placed.setdefault((round(inst.dbbox().center().x / layout.dbu), round(inst.dbbox().center().y / layout.dbu)), []).append(inst)
matched = {}
for name, centre, bond_centre in pads:
    key = (round(bond_centre.x / layout.dbu), round(bond_centre.y / layout.dbu))
    found = placed.get(key, [])
    if len(found) != 1:
        errors.append("%s: %d bond pads at its listed centre %s" % (name, len(found), bond_centre))
    else:
        matched[name] = found[0]
for key, found in placed.items():
    if all((round(bond_centre.x / layout.dbu), round(bond_centre.y / layout.dbu)) != key for name, centre, bond_centre in pads):
        errors.append("bond pad at %s is not on the list" % found[0].dbbox().center())

# the TopMetal2 of each bond pad reaches its own pad cell, and joins no bond pad of another signal
signals = {row["pad instance"]: row["signal"] for row in rows}
listed_at = {}
for name, centre, bond_centre in pads:
    if name in matched:
        listed_at[matched[name].bbox().center()] = name
joined = db.Region(top.begin_shapes_rec(metal)).merged()
for name, centre, bond_centre in pads:
    if name not in matched:
        continue
    shape = joined.interacting(db.Region(matched[name].bbox()))
    own = [inst for inst in pad_cells if inst.dbbox().contains(centre)]
    if len(own) != 1:
        errors.append("%s: %d pad cells at its listed centre %s" % (name, len(own), centre))
    elif db.Region(own[0].bbox()).interacting(shape).is_empty():
        errors.append("%s: its bond pad is not joined to its pad cell" % name)
    others = {listed_at.get(inst.bbox().center()) for inst in bond_pads if not shape.interacting(db.Region(inst.bbox())).is_empty()}
    foreign = sorted(other or "an unlisted bond pad" for other in others if other is None or signals[other] != signals[name])
    if foreign:
        errors.append("%s (%s): its bond pad is joined to %s" % (name, signals[name], ", ".join(foreign)))

for error in errors:
    print("FAIL: " + error)
if errors:
    sys.exit(1)
print("PASS: %d bond pads of %s at their listed centres, each joined to its own pad cell and to no other signal's bond pad" % (len(pads), rule["cell"]))
