# Prints the [power] sources of the supply nets: one point per supply pad

import sys
import tomllib

import odb

PADS = {"sg13g2_IOPadVdd": ("VDD", "vdd"), "sg13g2_IOPadVss": ("VSS", "vss"),
        "sg13g2_IOPadIOVdd": ("IOVDD", "iovdd"), "sg13g2_IOPadIOVss": ("IOVSS", "iovss")}


def overlap(first, second):
    x0 = max(first[0], second[0])
    y0 = max(first[1], second[1])
    x1 = min(first[2], second[2])
    y1 = min(first[3], second[3])
    if x0 >= x1 or y0 >= y1:
        return None
    return (x0, y0, x1, y1)


def pad_point(block, inst, net_name, pin_name):
    net = block.findNet(net_name)
    pins = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
            for layer, rect in inst.findITerm(pin_name).getGeometries()]
    points = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            strap = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin_layer, pin in pins:
                if pin_layer != layer:
                    continue
                common = overlap(strap, pin)
                if common:
                    points.append((layer, (common[0] + common[2]) / 2, (common[1] + common[3]) / 2))
    # VSS straps on the east and west sides reach the rail through a via, so they share no layer with the pin.
    if not points:
        via_points = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    continue
                cut = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                if any(overlap(cut, pin) for _, pin in pins):
                    via = box.getBlockVia()
                    top = via.getTopLayer().getName()
                    via_points.append((top, (cut[0] + cut[2]) / 2, (cut[1] + cut[3]) / 2))
        points = via_points
    if len(points) != 1:
        sys.exit(f"{inst.getName()}: {len(points)} strap ends on pin {pin_name}, expected one")
    return points[0]


# The pad ring's own nets have no wires, so they are fed on the pin where the bond pad joins the pad.
def bond_point(block, inst, pin_name):
    die = block.getDieArea()
    centre = ((die.xMin() + die.xMax()) / 2, (die.yMin() + die.yMax()) / 2)
    shapes = [rect for layer, rect in inst.findITerm(pin_name).getGeometries() if layer.getName() == "TopMetal2"]
    if not shapes:
        sys.exit(f"{inst.getName()}: no TopMetal2 shape on pin {pin_name}")
    rect = max(shapes, key=lambda r: max(abs((r.xMin() + r.xMax()) / 2 - centre[0]),
                                         abs((r.yMin() + r.yMax()) / 2 - centre[1])))
    return ("TopMetal2", (rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2)


def main():
    if len(sys.argv) not in (2, 4) or (len(sys.argv) == 4 and sys.argv[2] != "--check"):
        sys.exit("usage: supply_sources.py DATABASE [--check CONFIG]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    sources = {"VDD": [], "VSS": [], "IOVDD": [], "IOVSS": []}
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        master = inst.getMaster().getName()
        if master not in PADS:
            continue
        net_name, pin_name = PADS[master]
        if net_name in ("VDD", "VSS"):
            layer, x, y = pad_point(block, inst, net_name, pin_name)
        else:
            layer, x, y = bond_point(block, inst, pin_name)
        sources[net_name].append((inst.getName(), layer, round(x / scale, 3), round(y / scale, 3)))
    for net_name, points in sources.items():
        if not points:
            sys.exit(f"no supply pad of {net_name}")

    # Compare with the configuration's sources, so that a change of the grid cannot leave them behind.
    if len(sys.argv) == 4:
        with open(sys.argv[3], "rb") as handle:
            configured = tomllib.load(handle).get("power", {}).get("sources", {})
        stale = 0
        for net_name, points in sources.items():
            wanted = [[layer, x, y] for _, layer, x, y in points]
            have = [[point[0], round(float(point[1]), 3), round(float(point[2]), 3)] for point in configured.get(net_name, [])]
            if sorted(wanted) != sorted(have):
                stale += 1
                print(f"sources of {net_name} differ from the grid: {sorted(have)} against {sorted(wanted)}")
        if set(configured) - set(sources):
            stale += 1
            print(f"sources for nets without supply pads: {sorted(set(configured) - set(sources))}")
        if stale:
            sys.exit(f"SUPPLY SOURCES STALE in {sys.argv[3]}; write them again with supply_sources.py")
        print("SUPPLY SOURCES MATCH THE GRID")
        return

    for net_name, points in sources.items():
        print(f"sources.{net_name} = [")
        for name, layer, x, y in points:
            print(f'  ["{layer}", {x:.3f}, {y:.3f}],  # {name}')
        print("]")


main()
