"""Die, core, macro and keep-out boxes of a database in um, as JSON for the pictures."""

import json
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
microns = block.getDbUnitsPerMicron()


def box(rect):
    return [rect.xMin() / microns, rect.yMin() / microns, rect.xMax() / microns, rect.yMax() / microns]


outline = {
    "die": box(block.getDieArea()),
    "core": box(block.getCoreArea()),
    "macros": [box(inst.getBBox()) for inst in block.getInsts() if inst.getMaster().isBlock()],
    "keepouts": [box(blockage.getBBox()) for blockage in block.getBlockages()],
}
with open(sys.argv[2], "w") as out:
    json.dump(outline, out, indent=1)
