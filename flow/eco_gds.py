import os
import re
import sys
import time

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
build = os.environ.get("FLOW_BUILD", "build/eco1/flow")
base = os.environ.get("BASE_BUILD", "build/flow")
step = os.environ.get("ECO_STEP", "")
threads = int(os.environ.get("THREADS", "4"))
report_path = os.path.join(build, "eco_gds.rpt")

# a metal revision may change these layers, in every datatype
routing = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4", 67: "Metal5"}
metals = [8, 10, 30, 50, 67]
drawing, pin, filler, label = 0, 2, 22, 25
fill_reach = 10.0
started = time.time()


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail("no " + path)
    layout = pya.Layout()
    layout.read(path)
    print("read %s in %.0f s" % (path, time.time() - started))
    return layout


def keys(*layouts):
    found = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return sorted(found)


def layer_index(layout, key):
    index = layout.find_layer(*key)
    return layout.layer(*key) if index is None else index


# the kit's layer names, for the report
names = {}
properties = open(os.path.join(pdk, "libs.tech/klayout/tech/sg13g2.lyp")).read()
for name, number, datatype in re.findall(r"<name>(\S+?)</name>\s*<source>(\d+)/(\d+)</source>", properties):
    names.setdefault((int(number), int(datatype)), name)


def named(key):
    return "%-24s %3d/%-3d" % (names.get(key, "?"), key[0], key[1])


def kind(key):
    return {drawing: "drawn", pin: "pin", filler: "fill", label: "label"}.get(key[1], "other")


# flat XOR of the two top cells, layer by layer, in tiles over the threads
def xor(first, second, layers):
    processor = pya.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    processor.tile_size(250.0, 250.0)
    differences = {}
    for number, key in enumerate(layers):
        processor.input("a%d" % number, first.top_cell().begin_shapes_rec(layer_index(first, key)))
        processor.input("b%d" % number, second.top_cell().begin_shapes_rec(layer_index(second, key)))
        differences[key] = pya.Region()
        processor.output("x%d" % number, differences[key])
        processor.queue("_output(x%d, a%d ^ b%d)" % (number, number, number))
    processor.execute("layer XOR")
    for region in differences.values():
        region.merge()
    return differences


def carries_text(layout, key):
    index = layer_index(layout, key)
    return any(next(iter(cell.shapes(index).each(pya.Shapes.STexts)), None) is not None for cell in layout.each_cell())


def texts(layout, key):
    found = set()
    for text in pya.Texts(layout.top_cell().begin_shapes_rec(layer_index(layout, key))).each():
        found.add((text.string, text.x, text.y))
    return found


def microns(layout, value):
    return int(round(value / layout.dbu))


def box(layout, value):
    return "(%.3f,%.3f;%.3f,%.3f)" % (value.left * layout.dbu, value.bottom * layout.dbu,
                                      value.right * layout.dbu, value.top * layout.dbu)


def fill_step():
    eco = read(os.path.join(build, "sealed.gds"))
    base_sealed = read(os.path.join(base, "sealed.gds"))
    base_filled = read(os.path.join(base, "filled.gds"))
    if eco.top_cell().name != base_filled.top_cell().name:
        fail("top cells differ: %s and %s" % (eco.top_cell().name, base_filled.top_cell().name))

    # the kit's filler reads none of the routing layers, so equal other layers give the base's fill
    frozen = [key for key in keys(eco, base_sealed) if key[0] not in routing]
    differences = xor(eco, base_sealed, frozen)
    changed = [key for key in frozen if not differences[key].is_empty()]
    print("%d layers outside the routing layers compared in %.0f s" % (len(frozen), time.time() - started))
    for key in changed:
        print("%s differs from the base: %.3f um2 within %s" % (
            named(key), differences[key].area() * eco.dbu ** 2, box(eco, differences[key].bbox())))
    if changed:
        fail("the revision changes layers that the kit's fill depends on")

    # the fill cells are those that filled.gds has and sealed.gds has not
    cells = [cell for cell in base_filled.each_cell() if base_sealed.cell(cell.name) is None]
    if not cells:
        fail("no fill cells in %s/filled.gds" % base)
    top = eco.top_cell()
    copies = {}
    for cell in cells:
        shapes = [(base_filled.get_info(index), cell.shapes(index)) for index in base_filled.layer_indexes()
                  if not cell.shapes(index).is_empty()]
        parents = [base_filled.cell(index).name for index in cell.each_parent_cell()]
        if cell.child_instances() or parents != [base_filled.top_cell().name]:
            fail("fill cell %s is not a leaf under the top cell" % cell.name)
        if any(info.datatype != filler for info, _ in shapes):
            fail("fill cell %s has shapes outside the fill datatype" % cell.name)
        if eco.cell(cell.name) is not None:
            fail("the revision already has a cell %s" % cell.name)
        copy = eco.create_cell(cell.name)
        for info, source in shapes:
            copy.shapes(eco.layer(info)).insert(source)
        copies[cell.cell_index()] = copy.cell_index()
    placed = {}
    for instance in base_filled.top_cell().each_inst():
        if instance.cell_index in copies:
            array = instance.cell_inst.dup()
            array.cell_index = copies[instance.cell_index]
            top.insert(array)
            placed[instance.cell_index] = placed.get(instance.cell_index, 0) + array.size()
    for cell in cells:
        print("%s: %d placements taken from the base" % (cell.name, placed.get(cell.cell_index(), 0)))
    eco.write(os.path.join(build, "filled.gds"))
    print("wrote %s/filled.gds after %.0f s" % (build, time.time() - started))


def report_step():
    first = read(os.path.join(base, "final.gds"))
    second = read(os.path.join(build, "final.gds"))
    layers = keys(first, second)
    differences = xor(first, second, layers)
    print("%d layers compared in %.0f s" % (len(layers), time.time() - started))

    # labels carry no area, so they are compared as text and position
    moved_labels = {}
    for key in layers:
        if any(carries_text(layout, key) for layout in (first, second)):
            moved_labels[key] = texts(first, key) ^ texts(second, key)

    lines = [
        "base:     %s" % os.path.join(base, "final.gds"),
        "revision: %s" % os.path.join(build, "final.gds"),
        "top cell %s, flat XOR of every layer over the whole hierarchy" % first.top_cell().name,
        "",
        "%-32s %-6s %14s %8s  %s" % ("layer", "class", "XOR um2", "pieces", "bounding box of the differences (um)"),
    ]
    changed = []
    for key in layers:
        region = differences[key]
        pieces = region.count() + len(moved_labels.get(key, ()))
        if pieces:
            changed.append(key)
            extent = region.bbox()
            for text in moved_labels.get(key, ()):
                extent += pya.Point(text[1], text[2])
            lines.append("%-32s %-6s %14.3f %8d  %s" % (
                named(key), kind(key), region.area() * first.dbu ** 2, pieces, box(first, extent)))
        else:
            lines.append("%-32s %-6s %14.3f %8d" % (named(key), kind(key), 0, 0))

    # groups of differences within 2 um of each other
    for key in changed:
        lines += ["", "%s %s differences:" % (named(key).split()[0], kind(key))]
        margin = microns(first, 2.0)
        groups = sorted(differences[key].sized(margin).merged().each(), key=lambda polygon: polygon.bbox().p1)
        for polygon in groups[:20]:
            lines.append("  %s" % box(first, polygon.bbox().enlarged(-margin, -margin)))
        if len(groups) > 20:
            lines.append("  and %d more groups" % (len(groups) - 20))
        for text in sorted(moved_labels.get(key, ()))[:20]:
            lines.append("  label %s at (%.3f,%.3f)" % (text[0], text[1] * first.dbu, text[2] * first.dbu))

    # metal fill is cut locally, so its changes must stay near the drawn changes of its own layer
    errors = []
    reach_lines = []
    for number in metals:
        key = (number, filler)
        if key not in changed:
            continue
        wires = pya.Region()
        for datatype in (drawing, pin):
            wires += differences.get((number, datatype), pya.Region())
        reach = None
        for distance in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
            if differences[key].not_interacting(wires.sized(microns(first, distance))).is_empty():
                reach = distance
                break
        if reach is None or reach > fill_reach:
            errors.append("%s fill changes more than %g um from any drawn change" % (routing[number], fill_reach))
        if reach is None:
            reach_lines.append("some %s fill changes lie over 50 um from every drawn or pin change on its layer" % routing[number])
        else:
            reach_lines.append("every %s fill change comes within %g um of a drawn or pin change on its layer" % (
                routing[number], reach))

    outside = [key for key in changed if key[0] not in routing]
    for key in outside:
        errors.append("%s changed, outside the routing layers" % named(key).split()[0])

    lines += ["", "unchanged: " + " ".join("%d/%d" % key for key in layers if key not in changed)]
    lines += ["changed: " + (" ".join("%d/%d" % key for key in changed) or "none")]
    lines += [""] + reach_lines + ["%s: %s" % ("FAIL" if errors else "PASS", "; ".join(errors) or
                                   "every change lies on Metal1 to Metal5 and Via1 to Via4")]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("wrote %s after %.0f s" % (report_path, time.time() - started))
    if errors:
        fail("; ".join(errors))


if step == "fill":
    fill_step()
elif step == "report":
    report_step()
else:
    fail("ECO_STEP must be fill or report, not '%s'" % step)
