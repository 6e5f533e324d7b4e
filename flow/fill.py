"""Metal, Activ and GatPoly fill in the top cell of the streamed layout."""

import argparse
import json
import re
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--outline", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
outline = json.load(open(args.outline))

layout = db.Layout()
layout.read(args.gds)
top = layout.cell(outline["top"])
dbu = layout.dbu


def to_dbu(value):
    return int(round(value / dbu))


def box(left, bottom, right, top_edge):
    return db.Box(to_dbu(left), to_dbu(bottom), to_dbu(right), to_dbu(top_edge))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Fill patterns: blocking layers, spacing to them, footprint and shapes of one tile, in um
# Squares of 3 um on a 4.2 um pitch keep the metals near 50% where they are free,
# below the 5 um width limit of metal fill. The top metals follow the kit's filler
# spacing of 3 um. Activ and GatPoly share one tile, so their 1.1 um spacing holds
# inside it and across its edges. Activ is 4 um tall, 1 um apart, since the global
# Activ minimum is the tightest of the kit's density rules here.
METAL = [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]
TOP_METAL = [(126, "TopMetal1"), (134, "TopMetal2")]
patterns = []
for number, name in METAL:
    patterns.append((name, [number], 1.0, (4.2, 4.2), [(number, (0.6, 0.6, 3.6, 3.6))]))
for number, name in TOP_METAL:
    patterns.append((name, [number], 3.0, (8.0, 8.0), [(number, (1.5, 1.5, 6.5, 6.5))]))
DEVICE_LAYERS = [1, 5, 6, 7, 14, 28, 31, 46]
patterns.append(("Activ_GatPoly", DEVICE_LAYERS, 1.5, (10.6, 5.0), [
    (1, (0.55, 0.5, 3.95, 4.5)),
    (5, (5.05, 0.55, 10.05, 1.95)),
    (5, (5.05, 3.05, 10.05, 4.45))]))

# Second pass on the metals
# Squares of 1.2 um at the kit's least spacing of 0.42 um fit between the supply
# rails of a cell row, where the first pass finds no room. Placed with no common
# origin, each free strip takes as many as fit.
FINE_SPACE = 0.42
FINE_PITCH = (2.0, 2.0)
FINE_SQUARE = (0.4, 0.4, 1.6, 1.6)

# Filler cells draw only their supply rails on Metal1, so metal fill may cover them
FILLER = re.compile(r"sg13g2_fill_\d+$")

# Area inside the seal ring
seal = db.Region(top.shapes(layer(39)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise SystemExit("fill: no seal ring on EdgeSeal in the top cell")

# South-west keep-out, closed to every layer below TopMetal2
keepout = db.Region(box(*outline["keepout"]))

# Placed cells and the layers that each one draws
library_cells = [cell for cell in layout.each_cell()
                 if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
fillers = [cell.cell_index() for cell in library_cells if FILLER.match(cell.name)]
drawn = {}
for cell in library_cells:
    drawn[cell.cell_index()] = {layout.get_info(index).layer for index in layout.layer_indexes()
                                if not cell.bbox(index).empty()}
all_cells = db.Region()
cell_boxes = {}
for instance in top.each_inst():
    index = instance.cell_index
    if index not in drawn:
        continue
    all_cells.insert(instance.bbox())
    if index in fillers:
        continue
    for number in drawn[index]:
        cell_boxes.setdefault(number, db.Region()).insert(instance.bbox())
all_cells.merge()


def filler_shapes(number):
    shapes = db.Region()
    index = layout.find_layer(number, 0)
    if index is not None and fillers:
        iterator = top.begin_shapes_rec(index)
        iterator.unselect_all_cells()
        iterator.select_cells(fillers)
        shapes.insert(iterator)
    return shapes


def wiring(number):
    # Top-level shapes only: the cells' own shapes lie inside their boxes.
    shapes = db.Region()
    for datatype in (0, 2, 22, 23):
        if layout.find_layer(number, datatype) is None:
            continue
        iterator = top.begin_shapes_rec(layer(number, datatype))
        iterator.unselect_cells([cell.cell_index() for cell in library_cells])
        shapes.insert(iterator)
    return shapes


for name, blockers, space, pitch, shapes in patterns:
    start = time.time()
    fill_cell = layout.create_cell(f"fill_{name}")
    for number, (left, bottom, right, upper) in shapes:
        fill_cell.shapes(layer(number, 22)).insert(box(left, bottom, right, upper))

    # Free area of this pattern
    blocked = db.Region()
    for number in blockers:
        blocked += wiring(number)
    if name == "Activ_GatPoly":
        blocked += all_cells
    else:
        for number in blockers:
            blocked += cell_boxes.get(number, db.Region()) + filler_shapes(number)
    closed = db.Region() if name == "TopMetal2" else keepout
    free = inside - blocked.sized(to_dbu(space)) - closed

    footprint = db.Box(0, 0, to_dbu(pitch[0]), to_dbu(pitch[1]))
    left_over = db.Region()
    top.fill_region(free, fill_cell.cell_index(), footprint, db.Point(0, 0), left_over)
    placed = sum(parent.inst().size() for parent in fill_cell.each_parent_inst())
    message = f"fill: {name} {placed} tiles"

    if name in dict((name, number) for number, name in METAL):
        fine_cell = layout.create_cell(f"fill_{name}_fine")
        fine_cell.shapes(layer(blockers[0], 22)).insert(box(*FINE_SQUARE))
        covered = free - left_over
        fine_free = inside - blocked.sized(to_dbu(FINE_SPACE)) - closed - covered
        fine_footprint = db.Box(0, 0, to_dbu(FINE_PITCH[0]), to_dbu(FINE_PITCH[1]))
        top.fill_region(fine_free, fine_cell.cell_index(), fine_footprint, None)
        fine = sum(parent.inst().size() for parent in fine_cell.each_parent_inst())
        message += f" and {fine} fine squares"
    print(f"{message} in {time.time() - start:.1f} s", flush=True)

layout.write(args.out)
