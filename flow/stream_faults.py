"""Stream of a small DEF whose via definitions are left out must fail."""

import json
import os
import subprocess
import sys

import klayout.db as db

work, tech, layer_map, tech_lef = sys.argv[1:5]
os.makedirs(work, exist_ok=True)
stream = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stream.py")

def_file = os.path.join(work, "wire.def")
open(def_file, "w").write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN olivinex_pe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
- wire
  + ROUTED Metal1 160 ( 1000 1000 ) ( 5000 * ) Via1_XX
    NEW Metal2 200 ( 5000 1000 ) ( * 5000 ) ;
END NETS
END DESIGN
""")
outline = os.path.join(work, "outline.json")
json.dump({"top": "olivinex_pe", "die": [0, 0, 20, 20], "keepout": [0, 0, 1, 1]}, open(outline, "w"))

seal = db.Layout()
seal.create_cell("seal").shapes(seal.layer(39, 0)).insert(db.DBox(0, 0, 1, 20))
seal_file = os.path.join(work, "seal.gds")
seal.write(seal_file)
cell_file = os.path.join(work, "cells.gds")
db.Layout().write(cell_file)


def run(lefs):
    command = [sys.executable, stream, "--def", def_file, "--outline", outline, "--tech", tech,
               "--map", layer_map, "--lef", *lefs, "--gds", cell_file, "--seal", seal_file,
               "--out", os.path.join(work, "wire.gds")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


missed = 0
code, output = run([tech_lef])
print(f"with the technology LEF: {'as expected' if code == 0 else 'MISSED'}")
missed += code != 0
code, output = run([os.devnull])
caught = code != 0 and "vias lost" in output
print(f"without it: {'as expected' if caught else 'MISSED'}")
missed += not caught
if missed:
    print(output)
sys.exit(1 if missed else 0)
