# Floorplan and scan rules on a placed database; run as: openroad -python check_floorplan.py DB [--settings FILE]
import argparse
import functools
import re
import sys
import tomllib
from pathlib import Path

import odb

FLOW_DIR = Path(__file__).resolve().parent
PROJECT_ROOT = FLOW_DIR.parent

# The outline is sized for the target on the synthesized cells. Placement then adds
# buffers, clock and scan enable trees and tie cells, some 6 points in all (plan, "Outline").
UTILIZATION_BAND = (-0.02, 0.06)
TOLERANCE = 0.5

# Macros by core edge, each with its pin edge facing the core
MACROS = [
    ("u_fb0", "west", "R90"), ("u_fb1", "west", "R90"),
    ("u_offset", "north", "R0"), ("u_gain", "north", "R0"), ("u_trim", "north", "R0"),
    ("u_coef", "south", "MX"), ("u_decay", "south", "MX"),
]
FACING = {"west": "east", "east": "west", "north": "south", "south": "north"}
PARALLEL = {"west": ("west", "east"), "east": ("west", "east"), "north": ("north", "south"), "south": ("north", "south")}
PIN_BAND = 100.0
SENSOR_GAP_PADS = ["u_pad_w_sensor_clk", "u_pad_w_sensor_strobe"]
CLOCK_GAP_PADS = ["u_pad_n_clk"]

PORT_SIDES = [
    (r"^(sensor_|reserved_)", "west"),
    (r"^pose_", "east"),
    (r"^(clk_i|rst_n_i|spi_)", "north"),
    (r"^(test_mode_i|scan_)", "south"),
]
RESERVED_PAD = "sg13g2_IOPadAnalog"

# Pad ring rails and the core supply pads
SUPPLY_PINS = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
CORE_SUPPLY_PADS = {"sg13g2_IOPadVdd": ("vdd", "VDD"), "sg13g2_IOPadVss": ("vss", "VSS")}
CORE_SUPPLY_PAIRS = 9
RESERVED_SIDE = "west"

# Scan chains: one from each scan_in_i pad to the scan_out_o pad of the same number
SCAN_CHAINS = 4
SCAN_BALANCE = 1.10
CLOCK_TREES = {"clk_i": "core", "sensor_clk_i": "sensor", "spi_sck_i": "spi"}
LOCKUP_LATCH = "sg13g2_dllrq_1"
FIRST_STAGE = re.compile(r"(^|[./])first_stage([^A-Za-z0-9]|$)")


class Check:
    def __init__(self):
        self.failures = []

    def fail(self, message):
        self.failures.append(message)
        print(f"FAIL {message}")


def read_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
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


def covers(box, x0, y0, x1, y1):
    return box.xMin() <= x0 and box.yMin() <= y0 and box.xMax() >= x1 and box.yMax() >= y1


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


# Each damaged copy runs the whole check, so what depends only on a master or on the
# block is worked out once.
@functools.cache
def pin_names(master):
    return frozenset(mterm.getName() for mterm in master.getMTerms())


@functools.cache
def has_rail_pins(master):
    return any(mterm.getName() in SUPPLY_PINS and mterm.getSigType() in ("POWER", "GROUND")
               for mterm in master.getMTerms())


@functools.cache
def block_macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def is_flop(master):
    pins = pin_names(master)
    return "SCD" in pins or {"CLK", "D"} <= pins


def is_scan_flop(master):
    return {"SCD", "SCE", "CLK", "D"} <= pin_names(master)


def keepout_layers(tech, supply_layer):
    names = []
    for layer in tech.getLayers():
        if layer.getName() == supply_layer:
            break
        if layer.getType() in ("ROUTING", "CUT", "MASTERSLICE") and not layer.getName().startswith("LOCKED"):
            names.append(layer.getName())
    return names


def keepout_box(block, settings):
    core = block.getCoreArea()
    size = round(settings["keepout_size"] * block.getDbUnitsPerMicron())
    return (core.xMin(), core.yMin(), core.xMin() + size, core.yMin() + size)


# Fill and decap cells (class CORE SPACER) take no part, so the figure stays the same
# after filling.
def areas(block, keepout):
    core = block.getCoreArea()
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif master.isCore() and master.getType() != "CORE_SPACER":
            cell_area += area
    free_area = core.dx() * core.dy() - (keepout[2] - keepout[0]) * (keepout[3] - keepout[1])
    return cell_area, macro_area, free_area


def check_utilization(check, block, settings, keepout):
    cell_area, macro_area, free_area = areas(block, keepout)
    utilization = (cell_area + macro_area) / free_area
    low, high = (settings["utilization"] + margin for margin in UTILIZATION_BAND)
    print(f"utilization {utilization:.3f}, band {low:.2f} to {high:.2f}")
    if not low <= utilization <= high:
        check.fail(f"utilization {utilization:.3f} is outside {low:.2f} to {high:.2f}")


def check_keepout(check, block, tech, settings, keepout):
    supply_layer = settings["top_supply_layer"]
    layers = keepout_layers(tech, supply_layer)
    if not any(covers(blockage.getBBox(), *keepout) and not blockage.isSoft() for blockage in block.getBlockages()):
        check.fail("keep-out has no hard placement blockage")
    obstructed = {
        obstruction.getBBox().getTechLayer().getName()
        for obstruction in block.getObstructions()
        if covers(obstruction.getBBox(), *keepout)
    }
    for name in layers:
        if name not in obstructed:
            check.fail(f"keep-out has no obstruction on {name}")

    # Global placement can leave a movable cell across the edge before legalization, so
    # it counts by its centre, and anything fixed by its outline.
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
            check.fail(f"instance {inst.getName()} lies in the keep-out")
    for row in block.getRows():
        if overlaps(row.getBBox(), *keepout):
            check.fail(f"row {row.getName()} crosses the keep-out")

    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not overlaps(shape, *keepout):
                    continue
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    names = [via.getBottomLayer().getName(), via.getTopLayer().getName()] if via else ["unknown"]
                else:
                    names = [shape.getTechLayer().getName()]
                for name in names:
                    if name != supply_layer:
                        check.fail(f"{net.getName()} has a {name} shape in the keep-out")


def check_pads(check, block):
    die = block.getDieArea()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        port = bterm.getName()
        expected = next((side for pattern, side in PORT_SIDES if re.search(pattern, port)), None)
        if expected is None:
            check.fail(f"port {port} belongs to no pad group")
            continue
        pads = [iterm.getInst() for iterm in bterm.getNet().getITerms() if iterm.getInst().getMaster().isPad()]
        if len(pads) != 1:
            check.fail(f"port {port} has {len(pads)} pads")
            continue
        side = side_of(pads[0].getBBox(), die)
        if side != expected:
            check.fail(f"port {port} is on the {side} side, not {expected}")

    # The reserved pads are the first four of the west side, counted from the south-west corner.
    reserved = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName() == RESERVED_PAD}
    row = sorted(
        (inst for inst in block.getInsts()
         if inst.getMaster().isPad() and side_of(inst.getBBox(), die) == RESERVED_SIDE
         and not inst.getMaster().getName().startswith(("sg13g2_Filler", "sg13g2_Corner"))
         and inst.getMaster().getName() != "bondpad_70x70"),
        key=lambda inst: inst.getBBox().yMin())
    first = {inst.getName() for inst in row[:4]}
    if len(reserved) != 4 or first != reserved:
        check.fail(f"the {RESERVED_SIDE} side starts with {sorted(first)}, not the four reserved pads")


def check_supplies(check, block):
    # Every rail pin of the pad ring is on the chip's net of its name, not on a net of abutment.
    stray = {}
    for inst in block.getInsts():
        if not has_rail_pins(inst.getMaster()):
            continue
        for iterm in inst.getITerms():
            expected = SUPPLY_PINS.get(iterm.getMTerm().getName())
            if expected is None or iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            actual = net.getName() if net else "no net"
            if actual != expected:
                stray.setdefault((expected, actual), []).append(inst.getName())
    for (expected, actual), names in sorted(stray.items()):
        check.fail(f"{len(names)} pad ring pins that belong on {expected} are on {actual} (first {names[0]})")

    # Each core supply pad carries a strap of its net on its pin, so the core grid is fed there.
    core = block.getCoreArea()
    outer = {}
    for net_name in ("VDD", "VSS"):
        outer[net_name] = []
        for swire in block.findNet(net_name).getSWires():
            for shape in swire.getWires():
                if (shape.xMin() >= core.xMin() and shape.yMin() >= core.yMin()
                        and shape.xMax() <= core.xMax() and shape.yMax() <= core.yMax()):
                    continue
                if shape.isVia():
                    via = shape.getTechVia() or shape.getBlockVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else set()
                else:
                    layers = {shape.getTechLayer().getName()}
                outer[net_name].append((layers, shape))
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() not in CORE_SUPPLY_PADS:
            continue
        pin, net_name = CORE_SUPPLY_PADS[inst.getMaster().getName()]
        counts[net_name] = counts.get(net_name, 0) + 1
        pins = [(layer.getName(), rect) for layer, rect in inst.findITerm(pin).getGeometries()]
        landed = any(layer in layers and overlaps(shape, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                     for layers, shape in outer[net_name] for layer, rect in pins)
        if not landed:
            check.fail(f"supply pad {inst.getName()} has no {net_name} strap on its pin")
    for net_name in ("VDD", "VSS"):
        if counts.get(net_name, 0) != CORE_SUPPLY_PAIRS:
            check.fail(f"{counts.get(net_name, 0)} {net_name} pads, the plan has {CORE_SUPPLY_PAIRS}")


def find_macro(block, name):
    pattern = re.compile(rf"(^|[./]){name}([./]|$)")
    return [inst for inst in block_macros(block) if pattern.search(inst.getName())]


# The macro edge that its signal pins hug
def pin_edge(inst):
    boxes = [rect for iterm in inst.getITerms() if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")
             for _, rect in iterm.getGeometries()]
    if not boxes:
        return None, None
    box = inst.getBBox()
    x0, y0 = min(b.xMin() for b in boxes), min(b.yMin() for b in boxes)
    x1, y1 = max(b.xMax() for b in boxes), max(b.yMax() for b in boxes)
    distance = {"west": x0 - box.xMin(), "east": box.xMax() - x1, "south": y0 - box.yMin(), "north": box.yMax() - y1}
    return min(distance, key=distance.get), (x0, y0, x1, y1)


def band_box(box, edge, pins, depth):
    x0, y0, x1, y1 = pins
    if edge == "east":
        return (box.xMax(), y0, box.xMax() + depth, y1)
    if edge == "west":
        return (box.xMin() - depth, y0, box.xMin(), y1)
    if edge == "north":
        return (x0, box.yMax(), x1, box.yMax() + depth)
    return (x0, box.yMin() - depth, x1, box.yMin())


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_macros(check, block, tech, settings, keepout):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    gap = settings["macro_gap"] * micron
    tolerance = TOLERANCE * micron
    depth = PIN_BAND * micron

    macros, bands, edges = {}, {}, {}
    for name, side, orientation in MACROS:
        found = find_macro(block, name)
        if len(found) != 1:
            check.fail(f"macro {name}: {len(found)} instances match")
            continue
        inst = found[0]
        box = inst.getBBox()
        macros[name] = inst
        if inst.getOrient() != orientation:
            check.fail(f"macro {name} is {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            check.fail(f"macro {name} is {inst.getPlacementStatus()}, not fixed")
        if box.xMin() % grid or box.yMin() % grid:
            check.fail(f"macro {name} is off the manufacturing grid")
        if not covers(core, box.xMin(), box.yMin(), box.xMax(), box.yMax()):
            check.fail(f"macro {name} is outside the core")
        if overlaps(box, *keepout):
            check.fail(f"macro {name} overlaps the keep-out")
        margin = {"west": box.xMin() - core.xMin(), "east": core.xMax() - box.xMax(),
                  "south": box.yMin() - core.yMin(), "north": core.yMax() - box.yMax()}
        if abs(margin[side] - gap) > tolerance:
            check.fail(f"macro {name} stands {margin[side] / micron:.1f} um from the {side} core edge, "
                       f"not {settings['macro_gap']:.0f}")
        for edge, value in margin.items():
            if value < gap - tolerance:
                check.fail(f"macro {name} is {value / micron:.1f} um from the {edge} core edge")

        # The pin edge faces the core, and its band is open standard-cell area.
        edge, pins = pin_edge(inst)
        if edge != FACING[side]:
            check.fail(f"macro {name} has its pins on the {edge} edge, not facing the core ({FACING[side]})")
            continue
        band = band_box(box, edge, pins, depth)
        bands[name] = band
        edges[name] = edge
        if not covers(core, *band):
            check.fail(f"pin band of macro {name} leaves the core")
        if boxes_overlap(tuple(keepout), band):
            check.fail(f"pin band of macro {name} enters the keep-out")

    names = list(macros)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = macros[first].getBBox(), macros[second].getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            if max(gap_x, gap_y) < gap - tolerance:
                check.fail(f"macros {first} and {second} are closer than {settings['macro_gap']:.0f} um")
    for name, band in bands.items():
        for other, inst in macros.items():
            box = inst.getBBox()
            if other != name and boxes_overlap(band, (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
                check.fail(f"pin band of macro {name} runs into macro {other}")
        # Bands at right angles may cross at a corner, since their nets leave on crossing
        # layers. Parallel bands that meet form a shared channel.
        for other, other_band in bands.items():
            if other > name and edges[name] in PARALLEL[edges[other]] and boxes_overlap(band, other_band):
                check.fail(f"pin bands of macros {name} and {other} share a channel")

    # Sensor clock and strobe face the gap between the frame buffers, the core clock the
    # gap in the north row.
    for pads, first, second, axis, setting in ((SENSOR_GAP_PADS, "u_fb0", "u_fb1", "y", "sensor_gap"),
                                               (CLOCK_GAP_PADS, "u_offset", "u_gain", "x", "clock_gap")):
        if first not in macros or second not in macros:
            continue
        a, b = macros[first].getBBox(), macros[second].getBBox()
        low, high = (a.yMax(), b.yMin()) if axis == "y" else (a.xMax(), b.xMin())
        if high - low < settings[setting] * micron - tolerance:
            check.fail(f"gap between {first} and {second} is {(high - low) / micron:.1f} um, "
                       f"under {settings[setting]:.0f}")
        for pad_name in pads:
            pad = block.findInst(pad_name)
            if pad is None:
                check.fail(f"no pad {pad_name}")
                continue
            box = pad.getBBox()
            centre = (box.yMin() + box.yMax()) // 2 if axis == "y" else (box.xMin() + box.xMax()) // 2
            if not low <= centre <= high:
                check.fail(f"pad {pad_name} does not face the gap between {first} and {second}")

    check_macro_supplies(check, block, macros)


# Every Metal4 supply bar of a macro has a via of its own net on it.
def check_macro_supplies(check, block, macros):
    vias = {}
    for net_name in ("VDD", "VSS"):
        vias[net_name] = []
        for swire in block.findNet(net_name).getSWires():
            for shape in swire.getWires():
                via = (shape.getTechVia() or shape.getBlockVia()) if shape.isVia() else None
                if via is not None and via.getBottomLayer().getName() == "Metal4":
                    vias[net_name].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for name, inst in macros.items():
        floating = 0
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or net.getName() not in vias:
                check.fail(f"macro {name} pin {iterm.getMTerm().getName()} is not on VDD or VSS")
                continue
            for layer, rect in iterm.getGeometries():
                if layer.getName() != "Metal4":
                    continue
                bar = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                if not any(boxes_overlap(bar, via) for via in vias[net.getName()]):
                    floating += 1
        if floating:
            check.fail(f"macro {name} has {floating} Metal4 supply bars without a via")


def is_register(master):
    return re.match(r"^sg13g2_(s?df|dll)", master.getName()) is not None


# Registers on a macro's read data, directly or through one gate
def read_registers(net):
    found = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or inst.getMaster().isBlock():
            continue
        if is_register(inst.getMaster()):
            if iterm.getMTerm().getName() == "D":
                found.append(inst)
            continue
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                found += [load.getInst() for load in output.getNet().getITerms()
                          if load.isInputSignal() and is_register(load.getInst().getMaster())
                          and load.getMTerm().getName() == "D"]
    return found


# Each read register's centre lies in the band in front of the pin edges that it reads.
def check_read_registers(check, block, settings):
    micron = block.getDbUnitsPerMicron()
    depth = (settings["read_region_depth"] + settings["macro_halo"]) * micron
    tolerance = TOLERANCE * micron
    bands = {}
    readers = {}
    for name, _, _ in MACROS:
        found = find_macro(block, name)
        if len(found) != 1:
            continue
        inst = found[0]
        edge, pins = pin_edge(inst)
        box = inst.getBBox()
        bands[name] = band_box(box, edge, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), depth)
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                for register in read_registers(iterm.getNet()):
                    readers.setdefault(register.getName(), (register, set()))[1].add(name)
    outside = []
    for name, (register, macros) in sorted(readers.items()):
        boxes = [bands[macro] for macro in macros]
        x0, y0 = min(b[0] for b in boxes) - tolerance, min(b[1] for b in boxes) - tolerance
        x1, y1 = max(b[2] for b in boxes) + tolerance, max(b[3] for b in boxes) + tolerance
        box = register.getBBox()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        if not (x0 <= x <= x1 and y0 <= y <= y1):
            outside.append((name, "+".join(sorted(macros))))
    print(f"read registers {len(readers)}, outside their band {len(outside)}")
    for name, macros in outside[:10]:
        check.fail(f"read register {name} of {macros} lies outside its band")
    if len(outside) > 10:
        check.fail(f"{len(outside) - 10} more read registers lie outside their bands")
    if not readers:
        check.fail("no macro read registers found")


def check_layers(check, block, tech, settings, limits):
    low, high = settings["signal_layers"].split("-")
    if high != limits["routing"]["top_layer"]:
        check.fail(f"signals end on {high}, the limit is {limits['routing']['top_layer']}")
    if tech.findLayer(low) is None or tech.findLayer(low).getRoutingLevel() < tech.findLayer("Metal1").getRoutingLevel():
        check.fail(f"signals start on {low}, below Metal1")
    if settings["top_supply_layer"] != limits["routing"]["top_supply_layer"]:
        check.fail(f"the grid ends on {settings['top_supply_layer']}, the limit is {limits['routing']['top_supply_layer']}")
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
                check.fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst for inst in flops if not is_scan_flop(inst.getMaster())]
    print(f"flops {len(flops)}, of them scan flops {len(flops) - len(plain)}")
    if not flops:
        check.fail("the design has no flops")
    for inst in plain:
        check.fail(f"flop {inst.getName()} ({inst.getMaster().getName()}) is not a scan flop")


def driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return drivers[0] if len(drivers) == 1 else None


def pad_pin(block, port, pin):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        found = iterm.getInst().findITerm(pin)
        if iterm.getInst().getMaster().isPad() and found is not None:
            return found
    return None


def is_buffer(master):
    return re.match(r"^sg13g2_(buf|dlygate)", master.getName()) is not None


# The clock port behind a clock net, and whether the clock arrives inverted
def clock_source(net):
    inverted = False
    while net is not None:
        source = driver(net)
        if source is None:
            return None, inverted
        inst = source.getInst()
        name = inst.getMaster().getName()
        if inst.getMaster().isPad():
            pad = inst.findITerm("pad")
            bterms = pad.getNet().getBTerms() if pad and pad.getNet() else []
            return (bterms[0].getName() if bterms else None), inverted
        if re.match(r"^sg13g2_(buf|clkbuf|dlygate)", name):
            net = inst.findITerm("A").getNet()
        elif re.match(r"^sg13g2_(inv|clkinv)", name):
            net = inst.findITerm("A").getNet()
            inverted = not inverted
        elif re.match(r"^sg13g2_s?lgcp", name):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith("sg13g2_mux2"):
            net = inst.findITerm("A0").getNet()
        else:
            return None, inverted
    return None, inverted


# Scan loads of a net, through buffers: flops' SCD, lockup latches' D and the pins of tail gates
def scan_loads(net, tails, depth=0):
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster()
        if pin == "SCD" and is_scan_flop(master):
            loads.append(iterm)
        elif pin == "D" and master.getName() == LOCKUP_LATCH:
            loads.append(iterm)
        elif inst.getName() in tails:
            loads.append(iterm)
        elif is_buffer(master) and depth < 8:
            output = next(item for item in inst.getITerms() if item.isOutputSignal())
            if output.getNet() is not None:
                loads += scan_loads(output.getNet(), tails, depth + 1)
    return loads


def check_chains(check, block):
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst.getMaster())]
    enable = pad_pin(block, "scan_en_i", "p2c")
    if enable is None or enable.getNet() is None:
        check.fail("the scan enable pad drives no net")
        return

    # Repair buffers the scan enable and the pad nets, so both are followed through buffers.
    enable_nets = set()
    pending = [enable.getNet()]
    while pending:
        net = pending.pop()
        enable_nets.add(net.getName())
        for iterm in net.getITerms():
            output = iterm.getInst().findITerm("X")
            if not iterm.isOutputSignal() and is_buffer(iterm.getInst().getMaster()) and output.getNet() is not None:
                pending.append(output.getNet())

    # Each scan_out_o pad is driven through a gate with the scan enable on one input.
    tails = {}
    for number in range(SCAN_CHAINS):
        pin = pad_pin(block, f"scan_out_o[{number}]", "c2p")
        gate = driver(pin.getNet()) if pin and pin.getNet() else None
        while gate is not None and is_buffer(gate.getInst().getMaster()):
            gate = driver(gate.getInst().findITerm("A").getNet())
        inputs = [item for item in gate.getInst().getITerms() if item.isInputSignal()] if gate else []
        if gate is None or len(inputs) != 2 or not any(item.getNet() and item.getNet().getName() in enable_nets
                                                       for item in inputs):
            check.fail(f"scan_out_o[{number}] is not driven by a gate with the scan enable")
            continue
        tails[gate.getInst().getName()] = number

    sources = {}
    clocks = {}
    for inst in flops:
        net = inst.findITerm("CLK").getNet()
        if net is not None and net.getName() not in sources:
            sources[net.getName()] = clock_source(net)
        port, inverted = sources[net.getName()] if net is not None else (None, False)
        if port not in CLOCK_TREES:
            check.fail(f"flop {inst.getName()} is clocked from {port or 'no port'}")
            continue
        clocks[inst.getName()] = (CLOCK_TREES[port], "fall" if inverted else "rise")
        if inst.findITerm("SCE").getNet() is None or inst.findITerm("SCE").getNet().getName() not in enable_nets:
            check.fail(f"flop {inst.getName()} has its SCE off the scan enable")

    on_chain = set()
    lengths = []
    lockups = 0
    for number in range(SCAN_CHAINS):
        head = pad_pin(block, f"scan_in_i[{number}]", "p2c")
        net = head.getNet() if head else None
        if net is None:
            check.fail(f"scan_in_i[{number}] starts no chain")
            lengths.append(0)
            continue
        chain = []
        pending_latch = None
        tail = None
        while True:
            loads = scan_loads(net, tails)
            if len(loads) != 1:
                check.fail(f"chain {number}: net {net.getName()} has {len(loads)} scan loads after "
                           f"{len(chain)} flops")
                break
            inst = loads[0].getInst()
            if inst.getName() in tails:
                tail = inst
                break
            if inst.getMaster().getName() == LOCKUP_LATCH:
                if pending_latch is not None or not chain:
                    check.fail(f"chain {number}: lockup latch {inst.getName()} follows no flop")
                pending_latch = inst
                reset = driver(inst.findITerm("RESET_B").getNet())
                if reset is None or reset.getInst().getMaster().getName() != "sg13g2_tiehi":
                    check.fail(f"lockup latch {inst.getName()} has RESET_B off a high tie")
                if chain and inst.findITerm("GATE_N").getNet() != chain[-1].findITerm("CLK").getNet():
                    check.fail(f"lockup latch {inst.getName()} is not on the clock of {chain[-1].getName()}")
                net = inst.findITerm("Q").getNet()
                lockups += 1
            else:
                if inst.getName() in on_chain:
                    check.fail(f"chain {number}: flop {inst.getName()} comes twice")
                    break
                if chain:
                    check_handover(check, number, chain[-1], inst, pending_latch, clocks)
                on_chain.add(inst.getName())
                chain.append(inst)
                pending_latch = None
                net = inst.findITerm("Q").getNet()
            if net is None:
                check.fail(f"chain {number}: {inst.getName()} drives no net")
                break
        lengths.append(len(chain))
        if tail is None:
            continue
        if tails[tail.getName()] != number:
            check.fail(f"chain {number} ends at scan_out_o[{tails[tail.getName()]}]")
        if chain and FIRST_STAGE.search(chain[-1].getName()):
            check.fail(f"chain {number} ends on synchronizer first stage {chain[-1].getName()}")

    by_clock = {}
    for tree_edge in clocks.values():
        by_clock[tree_edge] = by_clock.get(tree_edge, 0) + 1
    print(f"scan chains {lengths} flops, {lockups} lockup latches, flops by clock "
          + ", ".join(f"{tree} {edge} {count}" for (tree, edge), count in sorted(by_clock.items())))
    if len(lengths) != SCAN_CHAINS or min(lengths) == 0:
        check.fail(f"expected {SCAN_CHAINS} chains, found lengths {lengths}")
    elif max(lengths) > SCAN_BALANCE * min(lengths):
        check.fail(f"scan chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    for name in missing[:20]:
        check.fail(f"flop {name} is on no scan chain")
    if len(missing) > 20:
        check.fail(f"{len(missing) - 20} more flops are on no scan chain")


# From one flop to the next: a lockup latch where the clock tree changes, except where a
# falling edge hands over to a rising one, and never from a rising edge to a falling one.
def check_handover(check, number, launch, capture, latch, clocks):
    if launch.getName() not in clocks or capture.getName() not in clocks:
        return
    (launch_tree, launch_edge), (capture_tree, capture_edge) = clocks[launch.getName()], clocks[capture.getName()]
    if launch_edge == "rise" and capture_edge == "fall":
        check.fail(f"chain {number}: rising-edge {launch.getName()} feeds falling-edge {capture.getName()}")
    if launch_tree != capture_tree and latch is None and not (launch_edge == "fall" and capture_edge == "rise"):
        check.fail(f"chain {number}: no lockup latch from {launch_tree} {launch.getName()} "
                   f"to {capture_tree} {capture.getName()}")
    if latch is not None and FIRST_STAGE.search(launch.getName()):
        check.fail(f"chain {number}: synchronizer first stage {launch.getName()} feeds a lockup latch")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", type=Path, default=FLOW_DIR / "settings.tcl")
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    db = odb.read_db(db, arguments.database)
    if db is None or db.getChip() is None:
        print(f"FLOORPLAN CHECK FAILED: cannot read {arguments.database}")
        sys.exit(1)
    block = db.getChip().getBlock()
    tech = db.getTech()
    settings = read_settings(arguments.settings)
    limits = tomllib.loads((PROJECT_ROOT / "signoff/olivinex_pe.limits.toml").read_text())

    keepout = keepout_box(block, settings)

    check = Check()
    check_utilization(check, block, settings, keepout)
    check_keepout(check, block, tech, settings, keepout)
    check_pads(check, block)
    check_supplies(check, block)
    check_macros(check, block, tech, settings, keepout)
    check_read_registers(check, block, settings)
    check_layers(check, block, tech, settings, limits)
    check_scan(check, block)
    check_chains(check, block)

    if check.failures:
        print(f"FLOORPLAN CHECK FAILED: {len(check.failures)} problems")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


if __name__ == "__main__":
    main()
