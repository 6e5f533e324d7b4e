#!/usr/bin/env python3
# Current density of the supply grid against the technology LEF's DC limits

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")

# The sign-off writes each segment and via of the supply network as two nodes and
# the current between them, without widths or cut counts. Without the drawn geometry
# we judge each segment at the narrowest supply wire that the grid draws on its layer
# (flow/settings.tcl), or at the layer's minimum width where the grid draws none, and
# each via as one cut, so the densities are upper bounds.
HEADER = ["node0 layer", "node0 x location", "node0 y location",
          "node1 layer", "node1 x location", "node1 y location", "current"]
GRID_WIDTHS = {"Metal1": 0.44, "Metal5": 2.0, "TopMetal1": 2.2, "TopMetal2": 2.2}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# Nodes are written to 0.1 nm and shapes lie on the 1 nm grid.
TOLERANCE = 0.0005
TILE = 10.0


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """DC current limits by layer: (kind, value) with mA per um of width or mA per cut."""
    if not lef_path.is_file():
        raise CheckError(f"technology LEF {lef_path} is missing")
    limits = {}
    widths = {}
    layer = None
    kind = None
    for number, raw in enumerate(lef_path.read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, kind = words[1], None
        elif layer and words[:2] == ["END", layer]:
            layer = None
        elif layer and words[0] == "TYPE":
            kind = words[1].rstrip(";")
        elif layer and kind == "ROUTING" and re.fullmatch(r"WIDTH\s+([0-9.]+)\s*;", line):
            widths[layer] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                raise CheckError(f"{lef_path}:{number}: unsupported current limit: {line}")
            if kind not in ("ROUTING", "CUT"):
                raise CheckError(f"{lef_path}:{number}: current limit on {layer} of type {kind}")
            limits[layer] = (kind, float(match.group(1)))
    if not limits:
        raise CheckError(f"{lef_path} states no DC current limit")
    return limits, widths


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"current table {path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        if not header:
            raise CheckError(f"{path} is empty")
        if header != HEADER:
            raise CheckError(f"{path}: unknown header {','.join(header)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(HEADER):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, header has {len(HEADER)}")
            values = []
            for text in fields[1:3] + fields[4:7]:
                try:
                    value = float(text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: '{text}' is not a number") from None
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{number}: {text} is not finite")
                values.append(value)
            x0, y0, x1, y1, current = values
            layers = (fields[0].strip(), fields[3].strip())
            for name in layers:
                if name not in STACK:
                    raise CheckError(f"{path}:{number}: layer {name} is not in the supply stack")
            if layers[0] == layers[1]:
                layer = layers[0]
            else:
                low, high = sorted(STACK.index(name) for name in layers)
                if high - low != 2:
                    raise CheckError(f"{path}:{number}: {layers[0]} and {layers[1]} are not adjacent")
                layer = STACK[low + 1]
            rows.append({"line": number, "layer": layer, "current": current,
                         "x0": x0, "y0": y0, "x1": x1, "y1": y1})
    if not rows:
        raise CheckError(f"{path} has a header and no rows")
    return rows


def bound_width(layer, widths, path, line):
    width = GRID_WIDTHS.get(layer, widths.get(layer))
    if not width:
        raise CheckError(f"{path}:{line}: no width for {layer}")
    return width


def judge(rows, limits, widths, path):
    """Each row's use of its limit at the bound; returns (row, used fraction, density, unit, basis, rows)."""
    results = []
    for row in rows:
        if row["layer"] not in limits:
            raise CheckError(f"{path}:{row['line']}: layer {row['layer']} has no current limit in the LEF")
        kind, limit = limits[row["layer"]]
        current_ma = abs(row["current"]) * 1000.0
        if kind == "ROUTING":
            density = current_ma / bound_width(row["layer"], widths, path, row["line"])
            unit = "mA/um"
        else:
            density = current_ma
            unit = "mA/cut"
        results.append((row, density / limit, density, unit, ("bound", ""), 1))
    return results


def tiles(box):
    x0, y0, x1, y1 = box[0] - TOLERANCE, box[1] - TOLERANCE, box[2] + TOLERANCE, box[3] + TOLERANCE
    for column in range(math.floor(x0 / TILE), math.floor(x1 / TILE) + 1):
        for row in range(math.floor(y0 / TILE), math.floor(y1 / TILE) + 1):
            yield column, row


def clip(box, row):
    """Part of the segment inside the box, as a range of 0 to 1 along it."""
    start, end = 0.0, 1.0
    for low, high, origin, step in ((box[0], box[2], row["x0"], row["x1"] - row["x0"]),
                                    (box[1], box[3], row["y0"], row["y1"] - row["y0"])):
        low -= TOLERANCE
        high += TOLERANCE
        if step == 0.0:
            if not low <= origin <= high:
                return None
            continue
        first, second = sorted(((low - origin) / step, (high - origin) / step))
        start, end = max(start, first), min(end, second)
    return (start, end) if start < end else None


def contains(box, x, y):
    return (box[0] - TOLERANCE <= x <= box[2] + TOLERANCE
            and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE)


class Geometry:
    """One net's drawn shapes by routing layer and its vias by cut layer, in tiles."""

    def __init__(self, data, net, path):
        try:
            masters = data["via_masters"]
            shapes = [(item[0], tuple(float(value) for value in item[1:5]))
                      for item in data["nets"][net]["wires"] + data["nets"][net]["pins"]]
            vias = []
            for name, x, y in data["nets"][net]["vias"]:
                master = masters[name]
                for layer, *box in master["enclosures"]:
                    shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                cuts = master["cuts"]
                extent = (min(cut[0] for cut in cuts) + x, min(cut[1] for cut in cuts) + y,
                          max(cut[2] for cut in cuts) + x, max(cut[3] for cut in cuts) + y)
                vias.append((master["cut_layer"], extent, len(cuts), name, x, y))
        except (KeyError, TypeError, ValueError, IndexError) as error:
            raise CheckError(f"{path}: no readable geometry of {net} ({type(error).__name__}: {error})") from None
        if not shapes or not vias:
            raise CheckError(f"{path}: {net} has {len(shapes)} shapes and {len(vias)} vias")
        for layer, box in shapes + [(via[0], via[1]) for via in vias]:
            if layer not in STACK or box[0] > box[2] or box[1] > box[3]:
                raise CheckError(f"{path}: {net} has a shape {layer} {box}")

        self.shapes = {}
        for layer, box in shapes:
            for tile in tiles(box):
                self.shapes.setdefault((layer,) + tile, []).append(box)
        self.vias = vias
        self.via_tiles = {}
        for index, via in enumerate(vias):
            for tile in tiles(via[1]):
                self.via_tiles.setdefault((via[0],) + tile, []).append(index)

    def width(self, row):
        """Drawn width across the current, or None where the drawn shapes leave a gap.

        A segment inside one shape takes the narrowest such shape. One that runs on across
        abutting shapes (a pad rail into the next pad's) takes the widest chain of them that
        covers it, at the narrowest shape of that chain.
        """
        along_x = abs(row["x1"] - row["x0"]) >= abs(row["y1"] - row["y0"])
        boxes = set()
        for tile in tiles((min(row["x0"], row["x1"]), min(row["y0"], row["y1"]),
                           max(row["x0"], row["x1"]), max(row["y0"], row["y1"]))):
            boxes.update(self.shapes.get((row["layer"],) + tile, ()))
        pieces = []
        best = None
        for box in boxes:
            width = box[3] - box[1] if along_x else box[2] - box[0]
            if contains(box, row["x0"], row["y0"]) and contains(box, row["x1"], row["y1"]):
                best = width if best is None else min(best, width)
            elif best is None:
                piece = clip(box, row)
                if piece:
                    pieces.append((width, piece))
        if best is not None or not pieces:
            return best

        # Widest shapes first, until they cover the segment
        covered = []
        for width, piece in sorted(pieces, reverse=True):
            covered.append(piece)
            reach = 0.0
            for start, end in sorted(covered):
                if start > reach:
                    break
                reach = max(reach, end)
            if reach >= 1.0:
                return width
        return None

    def vias_at(self, row):
        """Vias on the row's cut layer whose cut array holds either node."""
        found = set()
        for x, y in ((row["x0"], row["y0"]), (row["x1"], row["y1"])):
            tile = (row["layer"], math.floor(x / TILE), math.floor(y / TILE))
            for index in self.via_tiles.get(tile, ()):
                if contains(self.vias[index][1], x, y):
                    found.add(index)
        return found


def read_geometry(path):
    if not path.is_file():
        raise CheckError(f"geometry {path} is missing")
    try:
        with path.open() as handle:
            return json.load(handle)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise CheckError(f"{path} is not readable JSON: {error}") from None


def judge_drawn(rows, limits, widths, geometry, path):
    """Each row's use of its limit at what is drawn, or at the bound where nothing explains it.

    The solver splits a long via into one row per cut and merges nearby nodes, so one via can
    show as several rows and one row can stand for several cuts. The rows that fall in the
    same vias are judged together, their currents added over all of those vias' cuts.
    """
    results = []
    groups = {}
    for row in rows:
        if row["layer"] not in limits:
            raise CheckError(f"{path}:{row['line']}: layer {row['layer']} has no current limit in the LEF")
        kind, limit = limits[row["layer"]]
        current_ma = abs(row["current"]) * 1000.0
        if kind == "ROUTING":
            width = geometry.width(row)
            basis = "drawn"
            if width is None:
                width = bound_width(row["layer"], widths, path, row["line"])
                basis = "bound"
            density = current_ma / width
            results.append((row, density / limit, density, "mA/um", (basis, f"{width:g} um"), 1))
            continue
        found = geometry.vias_at(row)
        if not found:
            results.append((row, current_ma / limit, current_ma, "mA/cut", ("bound", "1 cut"), 1))
            continue
        groups[id(row)] = (row, found)

    # Rows that share a via form one group
    owner = {}
    parent = {}

    def root(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    for key, (row, found) in groups.items():
        parent.setdefault(key, key)
        for via in found:
            if via in owner:
                parent[root(key)] = root(owner[via])
            else:
                owner[via] = key
    members = {}
    for key in groups:
        members.setdefault(root(key), []).append(groups[key])
    for group in members.values():
        vias = set().union(*(found for _, found in group))
        cuts = sum(geometry.vias[via][2] for via in vias)
        current_ma = sum(abs(row["current"]) for row, _ in group) * 1000.0
        density = current_ma / cuts
        worst_row = max((row for row, _ in group), key=lambda row: abs(row["current"]))
        limit = limits[worst_row["layer"]][1]
        detail = f"{cuts} cut" + ("s" if cuts > 1 else "")
        if len(vias) > 1 or len(group) > 1:
            detail += f" of {len(vias)} vias, {len(group)} rows"
        results.append((worst_row, density / limit, density, "mA/cut", ("drawn", detail), len(group)))
    return results


def read_sources(config_path):
    if not config_path.is_file():
        raise CheckError(f"configuration {config_path} is missing")
    with config_path.open("rb") as handle:
        config = tomllib.load(handle)
    sources = config.get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            raise CheckError(f"{config_path}: no [power] sources for {net}")
    return sources


def pad_current(rows, layer, x, y, reach=10.0):
    """Largest current of the segments on the layer that end within reach of a source point, in mA."""
    best = None
    for row in rows:
        if row["layer"] != layer:
            continue
        if min(math.hypot(row["x0"] - x, row["y0"] - y), math.hypot(row["x1"] - x, row["y1"] - y)) > reach:
            continue
        current = abs(row["current"]) * 1000.0
        best = current if best is None else max(best, current)
    return best


def report_bound(results, order, limits):
    worst = {}
    for row, used, density, unit, basis, count in results:
        if row["layer"] not in worst or used > worst[row["layer"]][1]:
            worst[row["layer"]] = (row, used, density, unit)
    for layer in sorted(worst, key=order.index):
        row, used, density, unit = worst[layer]
        print(f"  {layer:10s} worst {density:9.4f} {unit:6s} {100 * used:6.1f}% of the limit "
              f"(line {row['line']}, bound)")


def report_drawn(results, order):
    """Worst item and row count of each layer, drawn and bound apart."""
    worst = {}
    counts = {}
    for item in results:
        row, used, density, unit, basis, count = item
        key = (row["layer"], basis[0])
        counts[key] = counts.get(key, 0) + count
        if key not in worst or used > worst[key][1]:
            worst[key] = item
    for key in sorted(worst, key=lambda key: (order.index(key[0]), key[1] == "bound")):
        row, used, density, unit, basis, count = worst[key]
        rows = "row" if counts[key] == 1 else "rows"
        print(f"  {key[0]:10s} {basis[0]} {counts[key]:7d} {rows}, worst {density:9.4f} {unit:6s} "
              f"{100 * used:6.1f}% of the limit (line {row['line']}, {basis[1]})")
    drawn = sum(count for (layer, kind), count in counts.items() if kind == "drawn")
    bound = sum(count for (layer, kind), count in counts.items() if kind == "bound")
    print(f"  {drawn} rows judged by what is drawn, {bound} at the bound")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="technology LEF")
    parser.add_argument("ir", type=Path, help="sign-off ir folder with NET.current.csv")
    parser.add_argument("config", type=Path, help="sign-off configuration with the [power] sources")
    parser.add_argument("--geometry", type=Path, help="drawn supply geometry from flow/supply_geometry.py")
    args = parser.parse_args()

    try:
        limits, widths = read_limits(args.lef)
        sources = read_sources(args.config)
        data = read_geometry(args.geometry) if args.geometry else None
        order = list(limits)
        failed = 0
        for net in NETS:
            path = args.ir / f"{net}.current.csv"
            rows = read_currents(path)
            if data is None:
                results = judge(rows, limits, widths, path)
                print(f"{net}: {len(rows)} segments and vias")
                report_bound(results, order, limits)
            else:
                results = judge_drawn(rows, limits, widths, Geometry(data, net, args.geometry), path)
                print(f"{net}: {len(rows)} segments and vias, judged by the drawn geometry in {args.geometry}")
                report_drawn(results, order)

            for row, used, density, unit, basis, count in results:
                if used > 1.0:
                    failed += 1
                    print(f"  OVER {row['layer']} line {row['line']}: {density:.4f} {unit}, "
                          f"limit {limits[row['layer']][1]} {unit}"
                          + (f", {basis[0]} {basis[1]} at ({row['x0']:.3f}, {row['y0']:.3f})"
                             f" to ({row['x1']:.3f}, {row['y1']:.3f})" if data else ""))

            for index, (layer, x, y) in enumerate(sources[net]):
                current = pad_current(rows, layer, x, y)
                if current is None:
                    raise CheckError(f"{path}: no {layer} segment carries source {index} of {net} at ({x}, {y})")
                print(f"  source ({x:.1f}, {y:.1f}) on {layer}: {current:.2f} mA")

        if failed:
            print(f"CURRENT DENSITY FAILED: {failed} items over the limit")
            return 1
        print("CURRENT DENSITY PASSED")
        return 0
    except CheckError as error:
        print(f"CURRENT DENSITY FAILED: {error}")
        return 1

sys.exit(main())
