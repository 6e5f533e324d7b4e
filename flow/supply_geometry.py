# Drawn supply geometry of VDD and VSS as JSON; run as: openroad -python supply_geometry.py DB OUT.json
import json
import sys

import odb

NETS = ("VDD", "VSS")


def microns(value, scale):
    return round(value / scale, 4)


def rect(box, scale):
    return [microns(box.xMin(), scale), microns(box.yMin(), scale),
            microns(box.xMax(), scale), microns(box.yMax(), scale)]


def via_master(via, scale):
    cuts = []
    enclosures = []
    cut_layer = None
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer.getType() == "CUT":
            if cut_layer not in (None, layer.getName()):
                sys.exit(f"via {via.getName()} has cuts on {cut_layer} and {layer.getName()}")
            cut_layer = layer.getName()
            cuts.append(rect(box, scale))
        else:
            enclosures.append([layer.getName()] + rect(box, scale))
    if not cuts:
        sys.exit(f"via {via.getName()} has no cut")
    master = {"cut_layer": cut_layer, "bottom": via.getBottomLayer().getName(),
              "top": via.getTopLayer().getName(), "cuts": cuts, "enclosures": enclosures}
    # A generated via keeps its array in its parameters; the cut shapes must agree with it.
    if via.hasParams():
        params = via.getViaParams()
        master["rows"] = params.getNumCutRows()
        master["columns"] = params.getNumCutCols()
        if master["rows"] * master["columns"] != len(cuts):
            sys.exit(f"via {via.getName()}: {master['rows']} x {master['columns']} cuts in its parameters, "
                     f"{len(cuts)} drawn")
    return master


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: supply_geometry.py DATABASE OUT_JSON")
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()

    masters = {}
    nets = {}
    for net_name in NETS:
        net = block.findNet(net_name)
        if net is None:
            sys.exit(f"no net {net_name} in {sys.argv[1]}")

        # Special wires and their vias
        wires = []
        vias = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    wires.append([box.getTechLayer().getName()] + rect(box, scale))
                    continue
                via = box.getTechVia() or box.getBlockVia()
                name = via.getName()
                if name not in masters:
                    masters[name] = via_master(via, scale)
                x, y = box.getViaXY()
                vias.append([name, microns(x, scale), microns(y, scale)])

        # Pin shapes of the macros, pads, bond pads and cells, in die coordinates
        # A cell's rail lies under a Metal1 strap and is left out; its fingers off the rail are kept.
        rails = {}
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "Metal1":
                    rails.setdefault((box.yMin(), box.yMax()), []).append((box.xMin(), box.xMax()))
        pins = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            for layer, box in iterm.getGeometries():
                if inst.getMaster().isCore() and layer.getName() == "Metal1" and any(
                        low <= box.xMin() and box.xMax() <= high for low, high in rails.get((box.yMin(), box.yMax()), ())):
                    continue
                pins.append([layer.getName()] + rect(box, scale)
                            + [inst.getName(), iterm.getMTerm().getName()])

        # The net's own pins, which the power estimate turns into wires of the net
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    pins.append([box.getTechLayer().getName()] + rect(box, scale) + ["PIN", port.getName()])

        if not wires or not vias:
            sys.exit(f"{net_name} has {len(wires)} special wires and {len(vias)} vias")
        nets[net_name] = {"wires": wires, "pins": pins, "vias": vias}
        print(f"{net_name}: {len(wires)} wires, {len(vias)} vias, {len(pins)} pin shapes")

    with open(sys.argv[2], "w") as handle:
        json.dump({"database": sys.argv[1], "units": "um", "via_masters": masters, "nets": nets}, handle)
    print(f"{len(masters)} via masters written to {sys.argv[2]}")


main()
