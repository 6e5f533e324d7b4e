# Floorplan and scan rules on a placed database; run as: openroad -python check_floorplan.py DB
import math
import re
import sys
import tomllib
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_ROOT = FLOW_DIR.parent

MACROS = [
    ("u_fb0", "MX"),
    ("u_fb1", "R0"),
    ("u_offset", "MX"),
    ("u_gain", "R0"),
    ("u_trim", "MX"),
    ("u_coef", "MX"),
    ("u_decay", "R0"),
]
WEST_COLUMN = ["u_fb0", "u_fb1", "u_offset", "u_gain", "u_trim"]
SOUTH_PAIR = ["u_coef", "u_decay"]
FACING_PAIRS = [("u_fb0", "u_fb1"), ("u_offset", "u_gain"), ("u_coef", "u_decay")]

PORT_SIDES = [
    (r"^sensor_", "west"),
    (r"^pose_", "east"),
    (r"^(clk_i|rst_n_i|spi_)", "north"),
    (r"^(test_mode_i|scan_)", "south"),
]
SCAN_CHAINS = 4
CHAIN_BALANCE = 0.10
TOLERANCE = 0.5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_settings():
    settings = {}
    for line in (FLOW_DIR / "settings.tcl").read_text().splitlines():
        match = re.match(r"^set (\w+) (\S+)$", line.strip())
        if match:
            value = match.group(2)
            try:
                settings[match.group(1)] = float(value)
            except ValueError:
                settings[match.group(1)] = value
    return settings


def overlaps(box, x0, y0, x1, y1):
    return box.xMax() > x0 and box.xMin() < x1 and box.yMax() > y0 and box.yMin() < y1


def find_macro(block, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and pattern.search(inst.getName())]
    if len(found) != 1:
        fail(f"macro {name}: {len(found)} instances match")
        return None
    return found[0]


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def main():
    db = odb.dbDatabase.create()
    db = odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    tech = db.getTech()
    micron = block.getDbUnitsPerMicron()
    settings = read_settings()
    limits = tomllib.loads((PROJECT_ROOT / "signoff/olivinex_pe.limits.toml").read_text())

    core = block.getCoreArea()
    die = block.getDieArea()
    keepout_size = settings["keepout_size"] * micron
    keepout = (core.xMin(), core.yMin(), core.xMin() + keepout_size, core.yMin() + keepout_size)

    # Utilization
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.isCore():
            cell_area += area
    free_area = core.dx() * core.dy() - keepout_size * keepout_size
    utilization = (cell_area + macro_area) / free_area
    target = settings["utilization"]
    print(f"utilization {utilization:.3f} (target {target})")
    if abs(utilization - target) > 0.03:
        fail(f"utilization {utilization:.3f} is more than 3 points from {target}")

    # South-west keep-out
    supply_layer = tech.findLayer(settings["top_supply_layer"])
    below = []
    for layer in tech.getLayers():
        if layer.getName() == supply_layer.getName():
            break
        if layer.getType() in ("ROUTING", "CUT") or layer.getName() in ("Activ", "GatPoly", "Cont"):
            below.append(layer.getName())
    blocked = any(
        blockage.getBBox().xMin() <= keepout[0] and blockage.getBBox().yMin() <= keepout[1]
        and blockage.getBBox().xMax() >= keepout[2] and blockage.getBBox().yMax() >= keepout[3]
        and not blockage.isSoft()
        for blockage in block.getBlockages()
    )
    if not blocked:
        fail("keep-out has no hard placement blockage")
    obstructed = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.xMin() <= keepout[0] and box.yMin() <= keepout[1] and box.xMax() >= keepout[2] and box.yMax() >= keepout[3]:
            obstructed.add(box.getTechLayer().getName())
    for name in below:
        if tech.findLayer(name) is not None and name not in obstructed:
            fail(f"keep-out has no obstruction on {name}")
    # Global placement leaves cells overlapping edges before legalization, so a movable
    # cell counts by its centre and anything fixed by its outline.
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        box = inst.getBBox()
        if inst.isFixed() or inst.getMaster().isBlock():
            inside = overlaps(box, *keepout)
        else:
            x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
            inside = keepout[0] <= x < keepout[2] and keepout[1] <= y < keepout[3]
        if inside:
            fail(f"instance {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        if overlaps(row.getBBox(), *keepout):
            fail(f"row {row.getName()} crosses the keep-out")
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not overlaps(shape, *keepout):
                    continue
                layers = [shape.getTechLayer()] if not shape.isVia() else []
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = [via.getBottomLayer(), via.getTopLayer()] if via else []
                for layer in layers:
                    if layer.getName() != supply_layer.getName() and layer.getRoutingLevel() < supply_layer.getRoutingLevel():
                        fail(f"{net.getName()} has a {layer.getName()} shape in the keep-out")

    # Pin sides
    for bterm in block.getBTerms():
        port = bterm.getName()
        expected = next((side for pattern, side in PORT_SIDES if re.search(pattern, port)), None)
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
        if not pads:
            fail(f"port {port} has no pad")
            continue
        side = side_of(pads[0].getBBox(), die)
        if expected and side != expected:
            fail(f"port {port} is on the {side} side, not {expected}")
    reserved = [inst for inst in block.getInsts() if inst.getMaster().getName() == "sg13g2_IOPadAnalog"]
    reserved_sides = {side_of(inst.getBBox(), die) for inst in reserved}
    if len(reserved) != 4 or not reserved_sides <= {"west", "south"} or len(reserved_sides) != 1:
        fail("the four reserved pads are not on one side next to the south-west corner")
    else:
        side = reserved_sides.pop()
        along = (lambda box: box.yMin()) if side == "west" else (lambda box: box.xMin())
        row = sorted(
            (inst for inst in block.getInsts()
             if inst.getMaster().getType() in ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")
             and side_of(inst.getBBox(), die) == side),
            key=lambda inst: along(inst.getBBox()))
        if {inst.getName() for inst in row[:4]} != {inst.getName() for inst in reserved}:
            fail(f"the reserved pads are not the first four on the {side} side from the south-west corner")

    # Macros
    grid = tech.getManufacturingGrid()
    macros = {}
    for name, orientation in MACROS:
        inst = find_macro(block, name)
        if inst is None:
            continue
        macros[name] = inst.getBBox()
        if inst.getOrient() != orientation:
            fail(f"macro {name} is {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        box = macros[name]
        if box.xMin() % grid or box.yMin() % grid:
            fail(f"macro {name} is off the manufacturing grid")
        margin = settings["macro_gap"] * micron - TOLERANCE * micron
        if (box.xMin() - core.xMin() < margin or box.yMin() - core.yMin() < margin
                or core.xMax() - box.xMax() < margin or core.yMax() - box.yMax() < margin):
            fail(f"macro {name} is closer than {settings['macro_gap']} um to the core edge")
        if overlaps(box, *keepout):
            fail(f"macro {name} overlaps the keep-out")
    names = list(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first], macros[second]
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(gap_x, gap_y) < settings["macro_gap"] * micron - TOLERANCE * micron:
                fail(f"macros {first} and {second} are closer than {settings['macro_gap']} um")
    for lower, upper in FACING_PAIRS:
        if lower in macros and upper in macros:
            channel = (macros[upper].yMin() - macros[lower].yMax()) / micron
            if abs(channel - settings["macro_channel"]) > 5:
                fail(f"channel between {lower} and {upper} is {channel:.1f} um")
    column = [macros[name] for name in WEST_COLUMN if name in macros]
    if any(box.xMin() != column[0].xMin() for box in column):
        fail("the west column is not aligned")
    if any(box.yMin() < keepout[3] for box in column):
        fail("the west column reaches into the keep-out rows")
    if any(box.yMin() >= b.yMin() for box, b in zip(column, column[1:])):
        fail("the west column is out of order")
    for name in SOUTH_PAIR:
        if name in macros and macros[name].xMin() < keepout[2]:
            fail(f"macro {name} is not east of the keep-out")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    if high != limits["routing"]["top_layer"]:
        fail(f"signals end on {high}, the limit is {limits['routing']['top_layer']}")
    if tech.findLayer(low).getRoutingLevel() < tech.findLayer("Metal1").getRoutingLevel():
        fail(f"signals start below Metal1 ({low})")
    if settings["top_supply_layer"] != limits["routing"]["top_supply_layer"]:
        fail(f"the grid ends on {settings['top_supply_layer']}, the limit is {limits['routing']['top_supply_layer']}")
    top_level = tech.findLayer(high).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_level:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break

    # Scan chains
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    if not flops:
        print("scan: no scan flops yet, chains not judged")
    else:
        lengths = []
        for chain in range(SCAN_CHAINS):
            bterm = block.findBTerm(f"scan_in_i[{chain}]")
            length = 0
            net = None
            if bterm is not None:
                pad = next((iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()), None)
                net = pad.findITerm("p2c").getNet() if pad else None
            seen = set()
            while net is not None:
                loads = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SCD"]
                if len(loads) != 1 or loads[0].getInst().getName() in seen:
                    break
                flop = loads[0].getInst()
                seen.add(flop.getName())
                length += 1
                net = flop.findITerm("Q").getNet()
            lengths.append(length)
        print(f"scan chains {lengths} for {len(flops)} scan flops")
        if sum(lengths) != len(flops):
            fail(f"chains hold {sum(lengths)} of {len(flops)} scan flops")
        if min(lengths) == 0 or (max(lengths) - min(lengths)) > CHAIN_BALANCE * max(lengths):
            fail(f"chains {lengths} are not balanced within {CHAIN_BALANCE:.0%}")

    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} problems")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
