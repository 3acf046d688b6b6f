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
# kit's exit length (Pad.fR, 7 um) and puts its opening too near the cell's Activ (Pad.d1R, 11.2 um). Activ
# fill is kept the same gap from the pad, up to the cell's edge. Poly fill is not kept out, because the kit
# limits a poly fill exclusion to 400 um (GFil.i) and the pads' exclusions join along each side.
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
keep_out = layout.layer(1, 23)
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
    top.shapes(keep_out).insert(trans * pya.DBox(middle - size / 2 - gap, -size - 2 * gap, middle + size / 2 + gap, 0))
print("%d bond pads of %s" % (len(pads), bond_pad.name))

print("top %s, %d instances, bounding box %s" % (top.name, top.child_instances(), top.dbbox()))
layout.write(os.path.join(build, "merged.gds"))
