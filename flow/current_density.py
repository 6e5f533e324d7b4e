#!/usr/bin/env python3
# Current density of the supply grid against the technology LEF's DC limits

import argparse
import csv
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")

# The sign-off writes each segment and via of the supply network as two nodes and
# the current between them, without widths or cut counts. We judge each segment at
# the narrowest supply wire that the grid draws on its layer (flow/settings.tcl), or
# at the layer's minimum width where the grid draws none, and each via as one cut, so
# the densities are upper bounds.
HEADER = ["node0 layer", "node0 x location", "node0 y location",
          "node1 layer", "node1 x location", "node1 y location", "current"]
GRID_WIDTHS = {"Metal1": 0.44, "Metal5": 2.0, "TopMetal1": 2.2, "TopMetal2": 2.2}
STACK = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
         "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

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


def judge(rows, limits, widths, path):
    """Each row's use of its limit; returns (row, used fraction, density, unit)."""
    results = []
    for row in rows:
        if row["layer"] not in limits:
            raise CheckError(f"{path}:{row['line']}: layer {row['layer']} has no current limit in the LEF")
        kind, limit = limits[row["layer"]]
        current_ma = abs(row["current"]) * 1000.0
        if kind == "ROUTING":
            width = GRID_WIDTHS.get(row["layer"], widths.get(row["layer"]))
            if not width:
                raise CheckError(f"{path}:{row['line']}: no width for {row['layer']}")
            density = current_ma / width
            unit = "mA/um"
        else:
            density = current_ma
            unit = "mA/cut"
        results.append((row, density / limit, density, unit))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, help="technology LEF")
    parser.add_argument("ir", type=Path, help="sign-off ir folder with NET.current.csv")
    parser.add_argument("config", type=Path, help="sign-off configuration with the [power] sources")
    args = parser.parse_args()

    try:
        limits, widths = read_limits(args.lef)
        sources = read_sources(args.config)
        failed = 0
        for net in NETS:
            path = args.ir / f"{net}.current.csv"
            rows = read_currents(path)
            results = judge(rows, limits, widths, path)

            print(f"{net}: {len(rows)} segments and vias")
            worst = {}
            for row, used, density, unit in results:
                if row["layer"] not in worst or used > worst[row["layer"]][1]:
                    worst[row["layer"]] = (row, used, density, unit)
            for layer in sorted(worst, key=lambda name: list(limits).index(name)):
                row, used, density, unit = worst[layer]
                print(f"  {layer:10s} worst {density:9.4f} {unit:6s} {100 * used:6.1f}% of the limit "
                      f"(line {row['line']}, bound)")
            for row, used, density, unit in results:
                if used > 1.0:
                    failed += 1
                    print(f"  OVER {row['layer']} line {row['line']}: {density:.4f} {unit}, "
                          f"limit {limits[row['layer']][1]} {unit}")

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
