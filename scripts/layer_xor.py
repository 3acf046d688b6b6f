#!/usr/bin/env python3
# usage: scripts/layer_xor.py RELEASE.gds EDITED.gds REPORT
import collections
import os
import sys
import xml.etree.ElementTree

import klayout.db as db

METAL_LAYERS = {8, 10, 30, 50, 67, 19, 29, 49, 66}
METAL_DATATYPES = {0, 2, 22}


def fail(message):
    print("LAYER XOR FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: scripts/layer_xor.py RELEASE.gds EDITED.gds REPORT")
release_path, edited_path, report_path = sys.argv[1:]

properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(properties):
    fail("no layer properties " + properties)
names = {}
for entry in xml.etree.ElementTree.parse(properties).getroot().iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name


def load(path):
    if not os.path.isfile(path):
        fail("no GDS " + path)
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s has %d top cells" % (path, len(tops)))
    return layout, tops[0]


release, release_top = load(release_path)
edited, edited_top = load(edited_path)
if release_top.name != edited_top.name or release.dbu != edited.dbu:
    fail("top cells %s and %s, database units %g and %g" % (release_top.name, edited_top.name, release.dbu, edited.dbu))
dbu = release.dbu

layers = sorted({(info.layer, info.datatype) for layout in (release, edited) for info in layout.layer_infos()})


def own_region(layout, cell, key):
    index = layout.find_layer(*key)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def own_texts(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter(str(shape.text) for shape in cell.shapes(index).each(db.Shapes.STexts))


def instance_key(layout, instance):
    return (layout.cell(instance.cell_index).name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da),
            str(instance.db))


# Cells below the top are compared by name, shapes and placements, from the leaves up. A cell that differs,
# or holds one that does, makes every placement of it in the top a place to compare flat.
changed_cells = set()
cells_compared = 0
for index in release.each_cell_bottom_up():
    cell = release.cell(index)
    if cell.cell_index() == release_top.cell_index():
        continue
    cells_compared += 1
    other = edited.cell(cell.name)
    if other is None:
        changed_cells.add(cell.name)
        continue
    if any(release.cell(child).name in changed_cells for child in cell.each_child_cell()):
        changed_cells.add(cell.name)
        continue
    placements = collections.Counter(instance_key(release, instance) for instance in cell.each_inst())
    if placements != collections.Counter(instance_key(edited, instance) for instance in other.each_inst()):
        changed_cells.add(cell.name)
        continue
    for key in layers:
        if not (own_region(release, cell, key) ^ own_region(edited, other, key)).is_empty() or \
                own_texts(release, cell, key) != own_texts(edited, other, key):
            changed_cells.add(cell.name)
            break

# placements in the top that are not in both, or of a changed cell
places = db.Region()
placements = {}
for layout, top, sign in ((release, release_top, 1), (edited, edited_top, -1)):
    for instance in top.each_inst():
        key = instance_key(layout, instance)
        placements[key] = placements.get(key, 0) + sign
        if key[0] in changed_cells:
            places.insert(instance.bbox())
for layout, top in ((release, release_top), (edited, edited_top)):
    for instance in top.each_inst():
        if placements[instance_key(layout, instance)] != 0:
            places.insert(instance.bbox())
moved_placements = sum(abs(count) for count in placements.values())


def flat_region(layout, top, key, area):
    index = layout.find_layer(*key)
    region = db.Region()
    if index is not None:
        for piece in area.each():
            region.insert(db.Region(top.begin_shapes_rec_touching(index, piece.bbox())) & db.Region(piece))
    return region


# Outside the changed placements only the top's own shapes can differ, so the flat XOR is taken where
# either of those is.
rows = []
for key in layers:
    area = (own_region(release, release_top, key) ^ own_region(edited, edited_top, key))
    area = db.Region([polygon.bbox() for polygon in area.each()]) + places
    xor_area = 0
    if not area.is_empty():
        area = area.sized(1).merged()
        xor = flat_region(release, release_top, key, area) ^ flat_region(edited, edited_top, key, area)
        xor_area = xor.area()
    texts = sum(((own_texts(release, release_top, key) - own_texts(edited, edited_top, key)) +
                 (own_texts(edited, edited_top, key) - own_texts(release, release_top, key))).values())
    if xor_area or texts:
        allowed = key[0] in METAL_LAYERS and key[1] in METAL_DATATYPES
        rows.append((key, names.get(key, "(unnamed)"), xor_area * dbu * dbu, texts, allowed))

with open(report_path, "w") as report:
    lines = ["release %s" % release_path, "edited %s" % edited_path,
             "cells compared %d, changed %d, top placements not in both %d" % (cells_compared, len(changed_cells),
                                                                                 moved_placements),
             "%-10s %-18s %14s %6s %s" % ("layer", "name", "xor_um2", "texts", "verdict")]
    for key, name, area, texts, allowed in rows:
        lines.append("%-10s %-18s %14.4f %6d %s" % ("%d/%d" % key, name, area, texts, "allowed" if allowed else "FAIL"))
    refused = [row for row in rows if not row[4]]
    if not rows:
        lines.append("LAYER XOR FAIL: the two layouts are equal, so the edit is missing")
    elif refused:
        lines.append("LAYER XOR FAIL: %d layers beyond metal and vias differ" % len(refused))
    else:
        lines.append("LAYER XOR PASS: %d layers differ, all metal or via" % len(rows))
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(0 if rows and not refused else 1)
