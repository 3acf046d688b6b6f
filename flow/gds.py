import os
import re
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
refs = os.path.join(pdk, "libs.ref")
build = os.environ.get("FLOW_BUILD", "build/flow")
srams = ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

lef_files = [
    os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_tech.lef"),
    os.path.join(refs, "sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
    os.path.join(refs, "sg13g2_io/lef/sg13g2_io.lef"),
] + [os.path.join(refs, "sg13g2_sram/lef", name + ".lef") for name in srams]
gds_files = [
    os.path.join(refs, "sg13g2_stdcell/gds/sg13g2_stdcell.gds"),
    os.path.join(refs, "sg13g2_io/gds/sg13g2_io.gds"),
] + [os.path.join(refs, "sg13g2_sram/gds", name + ".gds") for name in srams]

# the DEF's wires and vias on the kit's layers, each cell taken from the kit's own layout
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef_files]
config.map_file = os.path.join(pdk, "libs.tech/klayout/tech/sg13g2.map")
config.macro_layout_files = [os.path.abspath(path) for path in gds_files]
config.macro_resolution_mode = 2
config.read_lef_with_def = False
config.produce_cell_outlines = False

layout = pya.Layout()
layout.read(os.path.join(build, "final.def"), options)
top = layout.top_cell()

# every placed master must have come with a layout
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).bbox().empty()})
if empty:
    print("cells without a layout: " + " ".join(empty))
    sys.exit(1)

# the pad cell has no bond area of its own, only a 70 um strip of TopMetal2 along its outer edge, so the bond
# pad goes in the band outside the ring. The kit's 80 um bondpad cell would short its neighbours at the 80 um
# pitch, so the kit's PCell is made 70 um wide instead.
# the bond pad stands off by the gap with a TopMetal2 bridge to the strip, because an abutted pad breaks the
# kit's exit length (Pad.fR, 7 um) and puts its opening too near the cell's Activ (Pad.d1R, 11.2 um).
rule = dict(re.findall(r"(?m)^set bond_pad_(\w+) (\S+)$", open("flow/bond_pads.tcl").read()))
if sorted(rule) != ["cell", "gap", "size"]:
    print("flow/bond_pads.tcl does not give the bond pad's cell, size and gap")
    sys.exit(1)
size = float(rule["size"])
gap = float(rule["gap"])
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    print("the kit's SG13_dev library is not loaded")
    sys.exit(1)
declaration = library.layout().pcell_declaration("bondpad")
variant = layout.add_pcell_variant(library, declaration.id(), {"diameter": "%gu" % size, "shape": "square", "stack": "nil"})
bond_pad = layout.cell(layout.convert_cell_to_static(variant))
layout.delete_cell(variant)
bond_pad.name = rule["cell"]

metal = layout.find_layer(134, 0)
opening = pya.Region(bond_pad.begin_shapes_rec(layout.find_layer(9, 0))) & \
    pya.Region(bond_pad.begin_shapes_rec(layout.find_layer(41, 0)))
if opening.is_empty():
    print("%s has no passivation opening on its pad" % bond_pad.name)
    sys.exit(1)


def microns(value):
    return round(value / layout.dbu)


opening_to_activ = microns(11.2)
activ_keep_out = pya.Region()
pads = [(layout.cell(inst.cell_index), inst.dcplx_trans) for inst in top.each_inst()
        if layout.cell(inst.cell_index).name.startswith("sg13g2_IOPad")]
if not pads:
    print("no pad cells in the DEF")
    sys.exit(1)
pins = {}
for cell, trans in pads:
    if cell.name not in pins:
        edges = [edge.to_dtype(layout.dbu) for edge in pya.Region(cell.begin_shapes_rec(metal)).merged().edges().each()
                 if edge.y1 == 0 and edge.y2 == 0]
        if len(edges) != 1:
            print("%s has %d TopMetal2 edges on its outer edge, not one" % (cell.name, len(edges)))
            sys.exit(1)
        pins[cell.name] = sorted((edges[0].x1, edges[0].x2))
    left, right = pins[cell.name]
    middle = (left + right) / 2

    # the square cell is the same in every orientation, so it is placed unrotated on every side
    centre = trans * pya.DPoint(middle, -gap - size / 2)
    top.insert(pya.DCellInstArray(bond_pad.cell_index(), pya.DTrans(centre - pya.DPoint())))
    top.shapes(metal).insert(trans * pya.DBox(left, -gap, right, 0))
    activ_keep_out += opening.moved((centre - pya.DPoint()).to_itype(layout.dbu)).sized(opening_to_activ)
print("%d bond pads of %s" % (len(pads), bond_pad.name))

# Activ fill within Pad.d1R of each opening is kept out: the kit's deck checks that rule on drawn Activ only,
# but fill Activ is made on the same mask. Neighbouring keep-outs join where the pitch is 80 um.
activ_keep_out.merge()
top.shapes(layout.layer(1, 23)).insert(activ_keep_out)

# the kit's filler puts poly fill only where its Activ fill can go too, so the keep-out would take the poly as
# well. No pad rule keeps GatPoly from a pad, so the filler's poly pattern is drawn here instead, clear of the
# drawn layers by GFil.d, GFil.e and GFil.f. A GatPoly nofill is not used, because GFil.i limits it to 400 um.
clearance = microns(1.1)
width, height, pitch_x, pitch_y = microns(5.0), microns(1.4), microns(10.0), microns(2.5)
poly_fill = pya.Region()
for piece in activ_keep_out.each():
    search = piece.bbox().enlarged(clearance, clearance)
    blocked = pya.Region()
    for number, datatype in ((1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0), (26, 0)):
        index = layout.find_layer(number, datatype)
        if index is not None:
            blocked.insert(top.begin_shapes_rec_touching(index, search))
    free = pya.Region(piece) - blocked.sized(clearance)
    grid = pya.Region()
    box = piece.bbox()
    for y in range(box.bottom - box.bottom % pitch_y, box.top, pitch_y):
        shift = (y // pitch_y) % 2 * pitch_x // 2
        for x in range(box.left - box.left % pitch_x - pitch_x + shift, box.right, pitch_x):
            grid.insert(pya.Box(x, y, x + width, y + height))
    poly_fill += grid.inside(free)
top.shapes(layout.layer(5, 22)).insert(poly_fill)
print("Activ fill keep-out %.0f um2, poly fill %d pieces, %.0f um2" % (
    activ_keep_out.area() * layout.dbu ** 2, poly_fill.count(), poly_fill.area() * layout.dbu ** 2))

print("top %s, %d instances, bounding box %s" % (top.name, top.child_instances(), top.dbbox()))
layout.write(os.path.join(build, "merged.gds"))
