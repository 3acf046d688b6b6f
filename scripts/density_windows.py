#!/usr/bin/env python3
# usage: scripts/density_windows.py LAYOUT.gds [LOWEST]
import json
import os
import sys

import klayout.db as db


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: scripts/density_windows.py LAYOUT.gds [LOWEST]")
gds_file = sys.argv[1]
lowest = sys.argv[2] if len(sys.argv) == 3 else "5"
if not lowest.isdigit():
    fail("LOWEST must be a count of windows, not " + lowest)
lowest = int(lowest)
if not os.path.isfile(gds_file):
    fail("missing " + gds_file)
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")

# rule values as the kit's density deck takes them, its defaults overridden by the process file
klayout_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
rule_files = [os.path.join(klayout_dir, "tech", "drc", "rule_decks", "sg13g2_tech_default.json"),
              os.path.join(klayout_dir, "python", "sg13g2_pycell_lib", "sg13g2_tech_mod.json")]
rules = {}
for path in rule_files:
    if not os.path.isfile(path):
        fail("missing " + path)
    rules.update(json.load(open(path)).get("drc_rules", {}))
names = ["AFil_g", "AFil_g1", "AFil_g2", "AFil_g3", "AFil_g_w", "GFil_g"]
missing = [name for name in names if name not in rules]
if missing:
    fail("the kit's rule files give no " + ", ".join(missing))

layout = db.Layout()
layout.read(gds_file)
if len(layout.top_cells()) != 1:
    fail("%s has %d top cells, not one" % (gds_file, len(layout.top_cells())))
top = layout.top_cell()
dbu = layout.dbu


def shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# chip area as the deck chooses it: prBoundary, else EdgeSeal.boundary, else the layout's extent
chip = None
for name, layer in (("prBoundary", (189, 0)), ("EdgeSeal.boundary", (39, 4))):
    boundary = shapes(*layer).merged()
    if not boundary.is_empty():
        chip, chip_source = boundary, "%s (%d/%d)" % ((name,) + layer)
        break
if chip is None:
    chip, chip_source = db.Region(top.bbox()), "the layout's extent"
chip_area = chip.area() * dbu * dbu
chip_box = chip.bbox()
if chip_area <= 0:
    fail("%s has no area" % chip_source)

# each layer as the deck joins it; a layer or its fill missing is a bad input
layers = {
    "Activ": [((1, 0), "drawing"), ((1, 22), "fill"), ((1, 20), "mask")],
    "GatPoly": [((5, 0), "drawing"), ((5, 22), "fill")],
}
# the global area is taken hierarchically, as the deck takes it, which counts twice what overlaps between
# instances of different cells; the windows are taken flat, as the deck's tiles are
store = db.DeepShapeStore()
material = {}
hierarchical = {}
for name, parts in layers.items():
    region = db.Region()
    deep = db.Region()
    for layer, purpose in parts:
        part = shapes(*layer)
        if part.is_empty() and purpose != "mask":
            fail("%s has no %s %s (%d/%d)" % (gds_file, name, purpose, layer[0], layer[1]))
        region += part
        if not part.is_empty():
            deep += db.Region(top.begin_shapes_rec(layout.find_layer(*layer)), store)
    material[name] = region.merged()
    hierarchical[name] = deep

# windows of the deck's size and half its size as step, from the chip's lower left; where the steps stop
# short of the top or right edge, one more row or column ends on that edge
size = int(round(rules["AFil_g_w"] / dbu))
step = size // 2


def starts(low, length):
    if length < size:
        return []
    count = 1 + (length - size) // step
    first = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        first.append(low + length - size)
    return first


windows = [db.Box(x, y, x + size, y + size)
           for x in starts(chip_box.left, chip_box.width()) for y in starts(chip_box.bottom, chip_box.height())]
if not windows:
    fail("no %g um window fits inside the chip %s" % (size * dbu, chip_box.to_dtype(dbu)))

limits = {
    "Activ": {"global": (rules["AFil_g"], rules["AFil_g1"], "AFil.g", "AFil.g1"),
              "window": (rules["AFil_g2"], rules["AFil_g3"], "AFil.g2", "AFil.g3")},
    "GatPoly": {"global": (rules["GFil_g"], None, "GFil.g", None), "window": None},
}


def where(box):
    box = box.to_dtype(dbu)
    return "(%g,%g)-(%g,%g)" % (box.left, box.bottom, box.right, box.top)


print("%s, top cell %s, chip area %.2f um2 from %s" % (gds_file, top.name, chip_area, chip_source))
print("%d windows of %g x %g um, step %g um" % (len(windows), size * dbu, size * dbu, step * dbu))
errors = []
for name, region in material.items():
    area = hierarchical[name].area() * dbu * dbu
    ratio = area / chip_area
    low, high, low_rule, high_rule = limits[name]["global"]
    bound = "%s min %.2f %%" % (low_rule, low * 100) + (", %s max %.2f %%" % (high_rule, high * 100) if high else "")
    print("%s global %.2f %%, %.2f um2 (%s)" % (name, ratio * 100, area, bound))
    if ratio < low:
        errors.append("%s global %.2f %% below %s" % (name, ratio * 100, low_rule))
    if high is not None and ratio > high:
        errors.append("%s global %.2f %% above %s" % (name, ratio * 100, high_rule))

    ratios = []
    for window in windows:
        inside = chip.area(window)
        ratios.append((region.area(window) / inside, window))
    ratios.sort(key=lambda item: (item[0], item[1].left, item[1].bottom))
    rule = limits[name]["window"]
    if rule:
        low, high, low_rule, high_rule = rule
        print("%s windows: lowest %.2f %%, highest %.2f %% (%s min %.2f %%, %s max %.2f %%)"
              % (name, ratios[0][0] * 100, ratios[-1][0] * 100, low_rule, low * 100, high_rule, high * 100))
        for ratio, window in ratios:
            if ratio < low:
                errors.append("%s window %s at %.2f %% below %s" % (name, where(window), ratio * 100, low_rule))
            if ratio > high:
                errors.append("%s window %s at %.2f %% above %s" % (name, where(window), ratio * 100, high_rule))
    else:
        print("%s windows: lowest %.2f %%, highest %.2f %% (no window rule in the deck)"
              % (name, ratios[0][0] * 100, ratios[-1][0] * 100))
    for ratio, window in ratios[:lowest]:
        print("  %-8s %6.2f %%  %s" % (name, ratio * 100, where(window)))

for error in errors:
    print("FAIL: " + error)
if errors:
    sys.exit(1)
print("PASS: global and window densities of Activ and GatPoly within the kit's limits")
