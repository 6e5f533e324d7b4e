"""Faults that check_gds.py must catch, each planted in a small layout that passes."""

import json
import os
import subprocess
import sys

import klayout.db as db

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_gds.py")

TOP = "olivinex_pe"
DIE = [0.0, 0.0, 2000.0, 2000.0]
KEEPOUT = [362.88, 362.88, 712.88, 712.88]
outline_file = os.path.join(work, "outline.json")
json.dump({"top": TOP, "die": DIE, "keepout": KEEPOUT}, open(outline_file, "w"))


def build(name, plant=None, activ_from=0.0, top_name=TOP):
    # 6.5 um squares on a 10 um pitch give 42% on Activ and Metal1 to Metal5
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    tile = layout.create_cell("tile")
    activ = layout.create_cell("tile_activ")
    for number in (8, 10, 30, 50, 67):
        tile.shapes(layout.layer(number, 0)).insert(db.DBox(0, 0, 6.5, 6.5))
    activ.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 6.5, 6.5))
    die = db.Region(db.DBox(*DIE).to_itype(layout.dbu))
    free = die - db.Region(db.DBox(*KEEPOUT).to_itype(layout.dbu))
    footprint = db.DBox(0, 0, 10, 10).to_itype(layout.dbu)
    top.fill_region(free, tile.cell_index(), footprint, db.Point(0, 0))
    activ_area = free & db.Region(db.DBox(activ_from, activ_from, DIE[2], DIE[3]).to_itype(layout.dbu))
    top.fill_region(activ_area, activ.cell_index(), footprint, db.Point(0, 0))
    top.shapes(layout.layer(134, 0)).insert(db.DBox(*KEEPOUT))
    top.shapes(layout.layer(39, 4)).insert(db.DBox(*DIE))
    if plant:
        number, datatype, shape = plant
        top.shapes(layout.layer(number, datatype)).insert(db.DBox(*shape))
    path = os.path.join(work, name + ".gds")
    layout.write(path)
    return path


cases = [
    ("clean", build("clean"), None),
    ("via_in_keepout", build("via_in_keepout", plant=(29, 0, [500, 500, 500.2, 500.2])), "keepout 29/0"),
    ("fill_in_keepout", build("fill_in_keepout", plant=(8, 22, [700, 400, 703, 403])), "keepout 8/22"),
    ("well_over_edge", build("well_over_edge", plant=(31, 0, [712.0, 600, 720, 610])), "keepout 31/0"),
    ("metal3_plate", build("metal3_plate", plant=(30, 0, [850, 850, 1550, 1550])), "density Metal3"),
    ("activ_missing", build("activ_missing", activ_from=1200.0), "density Activ"),
    ("no_top_cell", build("no_top_cell", top_name="other"), "no cell olivinex_pe"),
]

missed = 0
for name, path, expected in cases:
    result = subprocess.run([sys.executable, check, path, outline_file], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if expected is None:
        caught = result.returncode == 0
    else:
        caught = result.returncode != 0 and expected in output
    print(f"{name}: {'as expected' if caught else 'MISSED'}")
    if not caught:
        print(output)
        missed += 1
sys.exit(1 if missed else 0)
