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

# Column names accepted for each field of a current table
COLUMNS = {
    "layer": ("layer",),
    "current": ("current_a", "current"),
    "width": ("width_um", "width"),
    "cuts": ("cuts", "cut_count"),
    "x0": ("x0_um", "x0", "x_um", "x"),
    "y0": ("y0_um", "y0", "y_um", "y"),
    "x1": ("x1_um", "x1"),
    "y1": ("y1_um", "y1"),
}


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """DC current limits by layer: (kind, value) with mA per um of width or mA per cut."""
    if not lef_path.is_file():
        raise CheckError(f"technology LEF {lef_path} is missing")
    limits = {}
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
        elif layer and words[0] == "DCCURRENTDENSITY":
            match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not match:
                raise CheckError(f"{lef_path}:{number}: unsupported current limit: {line}")
            if kind not in ("ROUTING", "CUT"):
                raise CheckError(f"{lef_path}:{number}: current limit on {layer} of type {kind}")
            limits[layer] = (kind, float(match.group(1)))
    if not limits:
        raise CheckError(f"{lef_path} states no DC current limit")
    return limits


def column_index(header, field, path, required=True):
    for name in COLUMNS[field]:
        if name in header:
            return header.index(name)
    if required:
        raise CheckError(f"{path}: no {field} column in header {','.join(header)}")
    return None


def read_currents(path):
    if not path.is_file():
        raise CheckError(f"current table {path} is missing")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        header = [name.strip().lower() for name in next(reader, [])]
        if not header:
            raise CheckError(f"{path} is empty")
        index = {field: column_index(header, field, path, field in ("layer", "current"))
                 for field in COLUMNS}
        if index["width"] is None and index["cuts"] is None:
            raise CheckError(f"{path}: neither a width nor a cut column in header {','.join(header)}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise CheckError(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            row = {"line": number, "layer": fields[index["layer"]].strip()}
            for field in ("current", "width", "cuts", "x0", "y0", "x1", "y1"):
                if index[field] is None:
                    row[field] = None
                    continue
                text = fields[index[field]].strip()
                if text == "":
                    row[field] = None
                    continue
                try:
                    value = float(text)
                except ValueError:
                    raise CheckError(f"{path}:{number}: {field} '{text}' is not a number") from None
                if not math.isfinite(value):
                    raise CheckError(f"{path}:{number}: {field} is {text}")
                row[field] = value
            if row["current"] is None:
                raise CheckError(f"{path}:{number}: no current")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} has a header and no rows")
    return rows


def judge(rows, limits, path):
    """Each row's use of its limit; returns (row, used fraction, density, unit)."""
    results = []
    for row in rows:
        if row["layer"] not in limits:
            raise CheckError(f"{path}:{row['line']}: layer {row['layer']} has no current limit in the LEF")
        kind, limit = limits[row["layer"]]
        current_ma = abs(row["current"]) * 1000.0
        if kind == "ROUTING":
            if not row["width"] or row["width"] <= 0:
                raise CheckError(f"{path}:{row['line']}: {row['layer']} segment without a width")
            density = current_ma / row["width"]
            unit = "mA/um"
        else:
            if not row["cuts"] or row["cuts"] < 1:
                raise CheckError(f"{path}:{row['line']}: {row['layer']} via without a cut count")
            density = current_ma / row["cuts"]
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


def pad_current(rows, layer, x, y):
    """Largest current of the segments that carry a source point, in mA."""
    best = None
    for row in rows:
        if row["layer"] != layer or None in (row["x0"], row["y0"], row["x1"], row["y1"]):
            continue
        half = (row["width"] or 0.0) / 2
        x_low, x_high = sorted((row["x0"], row["x1"]))
        y_low, y_high = sorted((row["y0"], row["y1"]))
        if x_low - half <= x <= x_high + half and y_low - half <= y <= y_high + half:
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
        limits = read_limits(args.lef)
        sources = read_sources(args.config)
        failed = 0
        for net in NETS:
            path = args.ir / f"{net}.current.csv"
            rows = read_currents(path)
            results = judge(rows, limits, path)

            print(f"{net}: {len(rows)} segments and vias")
            worst = {}
            for row, used, density, unit in results:
                if row["layer"] not in worst or used > worst[row["layer"]][1]:
                    worst[row["layer"]] = (row, used, density, unit)
            for layer in sorted(worst, key=lambda name: list(limits).index(name)):
                row, used, density, unit = worst[layer]
                print(f"  {layer:10s} worst {density:9.4f} {unit:6s} {100 * used:6.1f}% of the limit (line {row['line']})")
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
