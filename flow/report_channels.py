# Cell fill of each macro channel and of the open core; run as: openroad -python report_channels.py DB
import re
import sys

import odb

FACING_PAIRS = [("u_fb0", "u_fb1"), ("u_offset", "u_gain"), ("u_coef", "u_decay")]


def find_macro(block, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        raise RuntimeError(f"{len(found)} macros match {name}")
    return found[0].getBBox()


def main():
    db = odb.read_db(odb.dbDatabase.create(), sys.argv[1])
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    cells = []
    for inst in block.getInsts():
        if inst.getMaster().isCore() and inst.isPlaced():
            box = inst.getBBox()
            cells.append(((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, box.getDX() * box.getDY()))

    # Row area is the free area, so macros, halos and the keep-out count as taken.
    rows = [row.getBBox() for row in block.getRows()]

    def fill(x0, y0, x1, y1):
        area = sum(size for x, y, size in cells if x0 <= x < x1 and y0 <= y < y1)
        free = 0
        for box in rows:
            dx = min(box.xMax(), x1) - max(box.xMin(), x0)
            dy = min(box.yMax(), y1) - max(box.yMin(), y0)
            if dx > 0 and dy > 0:
                free += dx * dy
        return area, free

    print("region | cell area um2 | free area um2 | fill")
    for lower, upper in FACING_PAIRS:
        low, high = find_macro(block, lower), find_macro(block, upper)
        x0, x1 = max(low.xMin(), high.xMin()), min(low.xMax(), high.xMax())
        area, free = fill(x0, low.yMax(), x1, high.yMin())
        print(f"channel {lower}-{upper} | {area / micron**2:.0f} | {free / micron**2:.0f} | {area / free:.2f}")
    core = block.getCoreArea()
    area, free = fill(core.xMin(), core.yMin(), core.xMax(), core.yMax())
    print(f"core | {area / micron**2:.0f} | {free / micron**2:.0f} | {area / free:.2f}")


main()
