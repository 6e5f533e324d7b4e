# Static drop of the top-metal supply mesh under a uniform load, from a grid database
# Run as: openroad -python supply_grid_estimate.py DATABASE CONFIG [CURRENT_MA]

import math
import sys
import tomllib

import odb

SHEET = {"TopMetal1": 0.021, "TopMetal2": 0.0145}
TOPVIA2_OHM = 2.2
LIMIT_MA_PER_UM = {"TopMetal1": 15.0, "TopMetal2": 16.0}
TOPVIA2_LIMIT_MA = 10.0
KEEPOUT_UM = 350.0


def straps(block, net_name, layer_name, width):
    """Centres of the net's core straps on a layer, and its ring's centre line."""
    core = block.getCoreArea()
    vertical = layer_name == "TopMetal1"
    centres = set()
    ring = []
    for swire in block.findNet(net_name).getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            across = box.getDX() if vertical else box.getDY()
            along = box.getDY() if vertical else box.getDX()
            middle = (box.xMin() + box.xMax()) / 2 if vertical else (box.yMin() + box.yMax()) / 2
            if across == width and along > core.dx() / 2:
                centres.add(middle)
            elif across == 10000 and along > core.dx():
                ring.append(middle)
    return sorted(centres), sorted(ring)


def solve(block, net_name, sources, total_ma, strap_width=2200):
    scale = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    columns, ring_columns = straps(block, net_name, "TopMetal1", strap_width)
    rows, ring_rows = straps(block, net_name, "TopMetal2", strap_width)
    if len(ring_columns) != 2 or len(ring_rows) != 2:
        sys.exit(f"{net_name}: ring not found ({ring_columns}, {ring_rows})")
    xs = [ring_columns[0]] + columns + [ring_columns[1]]
    ys = [ring_rows[0]] + rows + [ring_rows[1]]

    # TopMetal1 nodes on every column and TopMetal2 nodes on every row; the outer lines are the ring.
    conductance = {}

    def connect(first, second, ohms):
        conductance.setdefault(first, {})
        conductance.setdefault(second, {})
        conductance[first][second] = conductance[first].get(second, 0.0) + 1.0 / ohms
        conductance[second][first] = conductance[second].get(first, 0.0) + 1.0 / ohms

    last_x, last_y = len(xs) - 1, len(ys) - 1
    edges = []
    for i in range(len(xs)):
        width = 10.0 if i in (0, last_x) else strap_width / scale
        for j in range(last_y):
            ohms = SHEET["TopMetal1"] * (ys[j + 1] - ys[j]) / scale / width
            connect(("TopMetal1", i, j), ("TopMetal1", i, j + 1), ohms)
            edges.append(("TopMetal1", ("TopMetal1", i, j), ("TopMetal1", i, j + 1), ohms, width))
    for j in range(len(ys)):
        width = 10.0 if j in (0, last_y) else strap_width / scale
        for i in range(last_x):
            ohms = SHEET["TopMetal2"] * (xs[i + 1] - xs[i]) / scale / width
            connect(("TopMetal2", i, j), ("TopMetal2", i + 1, j), ohms)
            edges.append(("TopMetal2", ("TopMetal2", i, j), ("TopMetal2", i + 1, j), ohms, width))

    # TopVia2: one cut where straps cross, five where a strap meets the ring, 25 at the corners
    crossings = []
    for i in range(len(xs)):
        for j in range(len(ys)):
            ring_count = (i in (0, last_x)) + (j in (0, last_y))
            cuts = (1, 5, 25)[ring_count]
            connect(("TopMetal1", i, j), ("TopMetal2", i, j), TOPVIA2_OHM / cuts)
            if ring_count == 0:
                crossings.append((i, j))

    # Pads join the ring where their strap lands, through the strap and a 25-cut via.
    pads = []
    ring_nodes = []
    for i in range(len(xs)):
        for j in range(len(ys)):
            if i in (0, last_x) and 0 < j < last_y:
                ring_nodes.append(("TopMetal1", i, j))
            elif j in (0, last_y):
                ring_nodes.append(("TopMetal2", i, j))
    for index, (layer, x, y) in enumerate(sources):
        x_dbu, y_dbu = x * scale, y * scale
        node = min(ring_nodes, key=lambda n: math.hypot(xs[n[1]] - x_dbu, ys[n[2]] - y_dbu))
        length = math.hypot(xs[node[1]] - x_dbu, ys[node[2]] - y_dbu) / scale
        ohms = SHEET[layer] * length / 10.0 + TOPVIA2_OHM / 25
        pad = ("pad", index)
        connect(pad, node, ohms)
        edges.append((layer, pad, node, ohms, 10.0))
        pads.append(pad)

    # Uniform load on the TopMetal1 straps outside the south-west keep-out, as the rails reach them
    keepout_x = core.xMin() + KEEPOUT_UM * scale
    keepout_y = core.yMin() + KEEPOUT_UM * scale
    loads = [("TopMetal1", i, j) for i in range(1, last_x) for j in range(1, last_y)
             if not (xs[i] < keepout_x and ys[j] < keepout_y)]
    load_ma = total_ma / len(loads)
    injected = {node: load_ma for node in loads}

    # Drop in mV by successive over-relaxation, pads held at zero
    drop = {node: 0.0 for node in conductance}
    order = [node for node in conductance if node not in pads]
    for sweep in range(50000):
        change = 0.0
        for node in order:
            neighbours = conductance[node]
            total = sum(neighbours.values())
            value = (injected.get(node, 0.0) + sum(g * drop[other] for other, g in neighbours.items())) / total
            step = 1.9 * (value - drop[node])
            drop[node] += step
            change = max(change, abs(step))
        if change < 1e-7:
            break
    else:
        sys.exit(f"{net_name}: no convergence")

    via_ma = max(abs(drop[("TopMetal1", i, j)] - drop[("TopMetal2", i, j)]) / TOPVIA2_OHM for i, j in crossings)
    pad_ma = []
    for pad in pads:
        pad_ma.append(sum(g * drop[other] for other, g in conductance[pad].items()))
    worst = {}
    for layer, first, second, ohms, width in edges:
        current = abs(drop[first] - drop[second]) / ohms
        density = current / width
        if layer not in worst or density > worst[layer]:
            worst[layer] = density
    return max(drop.values()), pad_ma, worst, len(loads), via_ma


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: supply_grid_estimate.py DATABASE CONFIG [CURRENT_MA]")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    with open(sys.argv[2], "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    total_ma = float(sys.argv[3]) if len(sys.argv) == 4 else 100.0

    for net_name in ("VDD", "VSS"):
        points = sources[net_name]
        for label, chosen in (("every pad", points), ("every second pad", points[::2]), ("every third pad", points[::3])):
            worst_drop, pad_ma, worst, nodes, via_ma = solve(block, net_name, chosen, total_ma)
            print(f"{net_name}, {len(chosen)} pads ({label}), {total_ma:.1f} mA over {nodes} nodes:")
            print(f"  worst drop {worst_drop:.2f} mV")
            print("  pad currents (mA): " + " ".join(f"{current:.1f}" for current in pad_ma))
            for layer, density in sorted(worst.items()):
                print(f"  {layer} worst {density:.3f} mA/um, limit {LIMIT_MA_PER_UM[layer]}")
            print(f"  TopVia2 at strap crossings worst {via_ma:.3f} mA a cut, limit {TOPVIA2_LIMIT_MA}")


main()
