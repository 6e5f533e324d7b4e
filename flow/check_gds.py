"""Keep-out and south-west density check of the final GDS."""

import argparse
import json
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("outline")
args = parser.parse_args()

# Local density limits, as the kit's deck merges them
rules_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")
rules = json.load(open(os.path.join(rules_dir, "tech/drc/rule_decks/sg13g2_tech_default.json")))["drc_rules"]
rules.update(json.load(open(os.path.join(rules_dir, "python/sg13g2_pycell_lib/sg13g2_tech_mod.json")))["drc_rules"])

outline = json.load(open(args.outline))
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(outline["top"])
if top is None:
    sys.exit(f"check_gds: no cell {outline['top']} in {args.gds}")
dbu = layout.dbu


def to_box(values):
    return db.Box(*[int(round(value / dbu)) for value in values])


def region(layers, window):
    shapes = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            shapes.insert(top.begin_shapes_rec_touching(index, window))
    return shapes & db.Region(window)


failures = []

# Keep-out
# Every shape below TopMetal2 counts, fill and pins included. Exempt are TopMetal2
# itself and the marker layers that carry no mask: text (63), the seal ring's
# boundary, which spans the die (39/4), and cell outlines (189).
ALLOWED = {134, 63, 189}
keepout = to_box(outline["keepout"])
checked = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in ALLOWED or (info.layer, info.datatype) == (39, 4):
        continue
    checked += 1
    inside = db.Region(top.begin_shapes_rec_touching(index, keepout)) & db.Region(keepout)
    if not inside.is_empty():
        area = inside.area() * dbu * dbu
        where = inside.bbox().to_dtype(dbu)
        failures.append(f"keepout {info.layer}/{info.datatype}: {inside.count()} shapes, {area:.3f} um2 in {where}")
if checked == 0:
    failures.append("keepout: no layer to check")
print(f"keepout {outline['keepout']}: {checked} layers checked")

# South-west windows
# The kit's windows are 800 um squares on a 400 um step from the die's corner. We
# check the 3 x 3 windows whose corners lie on that grid around the keep-out, each
# as four step tiles.
size = rules["MFil_h_w"]
if rules["AFil_g_w"] != size:
    sys.exit("check_gds: Activ and metal density windows differ")
step = size / 2
die = outline["die"]
layers = {
    "Activ": ([(1, 0), (1, 20), (1, 22)], rules["AFil_g2"], rules["AFil_g3"]),
}
for number, name in [(8, "Metal1"), (10, "Metal2"), (30, "Metal3"), (50, "Metal4"), (67, "Metal5")]:
    layers[name] = ([(number, 0), (number, 22)], rules["MFil_h"], rules["MFil_k"])
slits = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

tiles = 4
tile_area = {}
for name, (parts, low, high) in layers.items():
    for column in range(tiles):
        for row in range(tiles):
            x = die[0] + column * step
            y = die[1] + row * step
            window = to_box([x, y, min(x + step, die[2]), min(y + step, die[3])])
            shapes = region(parts, window)
            if name in slits:
                shapes -= region([(slits[name], 24)], window)
            tile_area[name, column, row] = (shapes.area(), window.area())

print(f"{'window':>22} " + " ".join(f"{name:>7}" for name in layers))
for column in range(tiles - 1):
    for row in range(tiles - 1):
        x = die[0] + column * step
        y = die[1] + row * step
        densities = []
        for name, (parts, low, high) in layers.items():
            cells = [tile_area[name, column + dx, row + dy] for dx in (0, 1) for dy in (0, 1)]
            density = sum(cell[0] for cell in cells) / sum(cell[1] for cell in cells)
            densities.append(density)
            if not low <= density <= high:
                failures.append(f"density {name} {density:.1%} in window at ({x:.0f}, {y:.0f}), "
                                f"limits {low:.0%} to {high:.0%}")
        print(f"({x:7.1f}, {y:7.1f}) " + " ".join(f"{density:7.1%}" for density in densities))

for failure in failures:
    print("FAIL " + failure)
if failures:
    sys.exit(f"check_gds: {len(failures)} failures")
print("check_gds: pass")
