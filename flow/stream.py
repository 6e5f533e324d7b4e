"""Stream the routed DEF to GDS with the kit's cell layouts and the seal ring."""

import argparse
import json
import re
import sys
import time

import klayout.db as db

# The memories' edge and corner bit cells are drawn empty in the kit's own layouts
EMPTY_IN_KIT = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--seal", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
start = time.time()
top_name = json.load(open(args.outline))["top"]

# DEF with every LEF by absolute path
# The LEF paths of a .lyt count from the DEF's folder, and a LEF that is not found
# costs its vias with only a warning, so the list is given here in full.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.map_file = args.map
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"stream: no cell {top_name} in {args.def_file}")

# Cell layouts
# Every cell except the top and the DEF's vias is emptied and then read again from
# the kit's GDS, so LEF abstracts never reach the stream.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# Top cell and the cells under it
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not EMPTY_IN_KIT.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.cell_index() != stream_top.cell_index() and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is placed nowhere")
        errors += 1

# Seal ring
# The ring's shapes go flat into the top cell, since sign-off accepts extra shapes
# there but no cell beyond the database's.
seal = db.Layout()
seal.read(args.seal)
seal_top = seal.top_cell()
if seal.dbu != stream.dbu:
    sys.exit("stream: seal ring database unit differs")
for index in seal.layer_indexes():
    shapes = db.Region(seal_top.begin_shapes_rec(index))
    if not shapes.is_empty():
        stream_top.shapes(stream.layer(seal.get_info(index))).insert(shapes)

# Vias
# A via whose definition is not found is dropped with only a warning, so every via
# placed in the DEF's wiring must come out as a via cell in the top. In the wiring a
# via is the name that follows a point, and the router writes a stack as several names
# after one point.
NOT_VIA = {"(", ";", "+", "NEW", "MASK", "RECT", "VIRTUAL", "DO"}
text = open(args.def_file).read()
def_vias = 0
for name in ("SPECIALNETS", "NETS"):
    section = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    tokens = section.group(1).split() if section else []
    after_via = False
    for position in range(1, len(tokens) - 1):
        token = tokens[position]
        after_point = tokens[position - 1] == ")" or after_via
        after_via = False
        if not after_point or token in NOT_VIA or re.fullmatch(r"[-\d.*]+", token):
            continue
        after_via = tokens[position + 1] != "DO"
        if tokens[position + 1] == "DO":
            def_vias += int(tokens[position + 2]) * int(tokens[position + 4])
        else:
            def_vias += 1
gds_vias = sum(instance.size() for instance in stream_top.each_inst() if instance.cell.name.startswith("VIA_"))
print(f"stream: {def_vias} vias in the DEF, {gds_vias} in the GDS")
if def_vias != gds_vias:
    print("stream: vias lost in streaming")
    errors += 1

if errors:
    sys.exit(f"stream: {errors} errors")
stream.write(args.out)
print(f"stream: {stream.cells()} cells written to {args.out} in {time.time() - start:.1f} s")
