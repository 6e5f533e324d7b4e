#!/usr/bin/env python3
# Inputs of the power and IR drop estimate: the workload's window, the replay's check, the activity table
# and the supply sources

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

SCOPE = ("workload_replay", "dut")


class EstimateError(Exception):
    pass


def window(log_path):
    """The steady window that the workload run prints, in ns."""
    if not log_path.is_file():
        raise EstimateError(f"workload log {log_path} is missing")
    text = log_path.read_text(errors="replace")
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise EstimateError(f"the workload run does not pass, see {log_path}")
    figures = dict(re.findall(r"^FIGURE (steady_start_ns|steady_end_ns) (\d+)$", text, re.M))
    if len(figures) != 2:
        raise EstimateError(f"{log_path} prints no steady_start_ns and steady_end_ns")
    start, end = int(figures["steady_start_ns"]), int(figures["steady_end_ns"])
    if end <= start:
        raise EstimateError(f"{log_path}: the steady window {start} to {end} ns is empty")
    return start, end


OUTPUTS = ["scan_out_o[0]", "scan_out_o[1]", "scan_out_o[2]", "scan_out_o[3]", "pose_irq_o", "pose_valid_o",
           *(f"pose_data_o[{bit}]" for bit in range(8)), "pose_clk_o", "sensor_conv_o", "spi_miso_o"]


def output_events(path, start_ps, end_ps):
    if not path.is_file():
        raise EstimateError(f"pin record {path} is missing")
    events = []
    with path.open() as handle:
        for line in handle:
            if line.startswith("o "):
                _, time, value = line.split()
                if start_ps <= int(time) <= end_ps:
                    events.append((int(time), int(value, 16)))
    return events


def toggles(events):
    counts = [0] * len(OUTPUTS)
    for (_, before), (_, after) in zip(events, events[1:]):
        for bit in range(len(OUTPUTS)):
            counts[bit] += (before ^ after) >> bit & 1
    return counts


def compare(pins_path, outputs_path, start_ns, end_ns, tolerance_pct):
    """The replayed chip's output toggles against the bench run's, over the window."""
    start_ps, end_ps = start_ns * 1000, end_ns * 1000
    recorded = output_events(pins_path, start_ps, end_ps)
    replayed = output_events(outputs_path, start_ps, end_ps)
    if not recorded:
        raise EstimateError(f"{pins_path} has no output change in the window")
    moved = len(set(recorded) ^ set(replayed))
    print(f"replay: {len(recorded)} output changes in the window, {moved} of them at other times in the replay")
    for name, bench, replay in zip(OUTPUTS, toggles(recorded), toggles(replayed)):
        if abs(bench - replay) > max(2, bench * tolerance_pct / 100):
            raise EstimateError(f"{name} toggles {replay} times in the replay and {bench} times in the workload run")
    print(f"replay: every output toggles as often as in the workload run, within {tolerance_pct:g}% or two")


def saif_nets(path):
    """(scope, net, T1, TC) of every net of the SAIF, scope as a tuple of instance names."""
    tokens = re.compile(r"\(|\)|[^\s()]+")
    scope = []
    kinds = []
    net = None
    values = {}
    key = None
    with path.open() as handle:
        for line in handle:
            for token in tokens.findall(line):
                if token == "(":
                    kinds.append(None)
                elif token == ")":
                    kind = kinds.pop()
                    if kind == "INSTANCE":
                        scope.pop()
                    elif kind == "net":
                        yield tuple(scope), net, values.get("T1", 0), values.get("TC", 0)
                        net = None
                elif kinds and kinds[-1] is None:
                    if token == "INSTANCE":
                        kinds[-1] = "INSTANCE"
                        scope.append(None)
                    elif len(kinds) >= 2 and kinds[-2] == "NET":
                        kinds[-1] = "net"
                        net = token.replace("\\", "")
                        values = {}
                    elif len(kinds) >= 2 and kinds[-2] == "net":
                        kinds[-1] = "value"
                        key = token
                    else:
                        kinds[-1] = token
                elif kinds and kinds[-1] == "INSTANCE" and scope and scope[-1] is None:
                    scope[-1] = token.replace("\\", "")
                elif kinds and kinds[-1] == "value":
                    values[key] = int(token)
    if kinds:
        raise EstimateError(f"{path} ends inside an open group")


def flat_aliases(rows):
    """Names that synthesis gives the bits of unpacked arrays.

    The slang front end packs an array of vectors the way a bitstream cast does, with element
    [0][0] at the top, so bit b of element e of E, each W bits wide, becomes bit (E - 1 - e) * W + b
    (delta[0][0] of logic [23:0] delta [6] is delta[120]).
    """
    arrays = {}
    for name in rows:
        match = re.fullmatch(r"(.*?)((?:\[\d+\]){2,})", name)
        if match and "." not in match.group(2):
            indices = tuple(int(index) for index in re.findall(r"\[(\d+)\]", match.group(2)))
            arrays.setdefault(match.group(1), {})[indices] = rows[name]
    aliases = {}
    for base, elements in arrays.items():
        ranks = {len(indices) for indices in elements}
        if len(ranks) != 1:
            continue
        sizes = [max(indices[axis] for indices in elements) + 1 for axis in range(ranks.pop())]
        count = 1
        for size in sizes[:-1]:
            count *= size
        if len(elements) != count * sizes[-1]:
            continue
        for indices, values in elements.items():
            element = 0
            for index, size in zip(indices[:-1], sizes[:-1]):
                element = element * size + index
            name = f"{base}[{(count - 1 - element) * sizes[-1] + indices[-1]}]"
            if name not in rows:
                aliases[name] = values
    return aliases


def table(saif_path, start_ns, end_ns, out_path):
    """Toggle rate and duty of each bit of the chip, by its dotted RTL name."""
    if not saif_path.is_file():
        raise EstimateError(f"activity file {saif_path} is missing")
    text_head = saif_path.open().read(2000)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\s*\)", text_head)
    if not timescale:
        raise EstimateError(f"{saif_path}: expected a TIMESCALE of 1 ps")
    # Verilator counts toggles and high time from the dump's start, but its DURATION from time zero,
    # so the window is taken from the run's own limits.
    length_ps = (end_ns - start_ns) * 1000
    rows = {}
    for scope, net, high, toggles in saif_nets(saif_path):
        if scope[:len(SCOPE)] != SCOPE:
            continue
        name = ".".join([*scope[len(SCOPE):], net])
        if high > length_ps or toggles > length_ps:
            raise EstimateError(f"{saif_path}: {name} is high or toggles longer than the window")
        rows[name] = (toggles / (length_ps * 1e-12), high / length_ps)
    if not rows:
        raise EstimateError(f"{saif_path} has no net under {'/'.join(SCOPE)}")
    aliases = flat_aliases(rows)
    rows.update(aliases)
    clock = rows.get("clk_i")
    if not clock or clock[0] == 0:
        raise EstimateError(f"{saif_path}: clk_i does not toggle in the window")
    with out_path.open("w") as handle:
        for name, (density, duty) in rows.items():
            handle.write(f"{name} {density:.6g} {duty:.6g}\n")
    print(f"activity: {len(rows)} bits over {end_ns - start_ns} ns, clk_i at {clock[0] / 2e6:.2f} MHz, "
          f"{sum(1 for density, _ in rows.values() if density > 0)} toggle")


def sources(config_path, net, out_path):
    """The supply pads' feed points of one net, one "layer x y" line each."""
    if not config_path.is_file():
        raise EstimateError(f"configuration {config_path} is missing")
    with config_path.open("rb") as handle:
        points = tomllib.load(handle).get("power", {}).get("sources", {}).get(net)
    if not points:
        raise EstimateError(f"{config_path}: no [power] sources for {net}")
    lines = []
    for point in points:
        if not (isinstance(point, list) and len(point) == 3 and isinstance(point[0], str)
                and all(isinstance(value, (int, float)) for value in point[1:])):
            raise EstimateError(f"{config_path}: source {point} of {net} is not [layer, x, y]")
        lines.append(f"{point[0]} {point[1]:.3f} {point[2]:.3f}\n")
    out_path.write_text("".join(lines))
    print(f"sources: {len(lines)} for {net}")


def judge(folder, volts, limits_path):
    """Worst static drop at an instance pin of each supply net against the limit."""
    if not limits_path.is_file():
        raise EstimateError(f"limits {limits_path} are missing")
    with limits_path.open("rb") as handle:
        limit = tomllib.load(handle).get("limits", {}).get("ir_drop_pct")
    if not isinstance(limit, (int, float)):
        raise EstimateError(f"{limits_path} gives no [limits] ir_drop_pct")
    failed = []
    for net, nominal in (("VDD", volts), ("VSS", 0.0)):
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            raise EstimateError(f"voltage table {path} is missing")
        with path.open(newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            raise EstimateError(f"{path} has no instance voltage")
        try:
            drop, row = max(((abs(float(row["Voltage"]) - nominal), row) for row in rows), key=lambda item: item[0])
        except (KeyError, ValueError) as error:
            raise EstimateError(f"{path}: unreadable voltage ({error})") from None
        share = 100.0 * drop / volts
        print(f"{net}: worst drop {drop * 1e3:.2f} mV ({share:.2f}% of {volts:g} V) at {row['Instance']} "
              f"({float(row['X location']):.1f}, {float(row['Y location']):.1f}), {len(rows)} pins")
        if share > limit:
            failed.append(f"{net} drops {share:.2f}%")
    if failed:
        raise EstimateError(f"{', '.join(failed)}, over the limit of {limit:g}%")
    print(f"IR DROP ESTIMATE PASSED: both nets within {limit:g}%")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("window", help="print the workload's steady window")
    command.add_argument("log", type=Path)
    command = commands.add_parser("compare", help="check the replay against the bench run")
    command.add_argument("pins", type=Path)
    command.add_argument("outputs", type=Path)
    command.add_argument("log", type=Path)
    command.add_argument("--tolerance-pct", type=float, default=1.0)
    command = commands.add_parser("table", help="activity table from the replay's SAIF")
    command.add_argument("saif", type=Path)
    command.add_argument("log", type=Path)
    command.add_argument("out", type=Path)
    command = commands.add_parser("sources", help="feed points of one supply net")
    command.add_argument("config", type=Path)
    command.add_argument("net")
    command.add_argument("out", type=Path)
    command = commands.add_parser("judge", help="worst drop of each supply net against the limit")
    command.add_argument("folder", type=Path)
    command.add_argument("volts", type=float)
    command.add_argument("limits", type=Path)
    args = parser.parse_args()

    try:
        if args.command == "window":
            print(*window(args.log))
        elif args.command == "compare":
            compare(args.pins, args.outputs, *window(args.log), args.tolerance_pct)
        elif args.command == "table":
            table(args.saif, *window(args.log), args.out)
        elif args.command == "sources":
            sources(args.config, args.net, args.out)
        else:
            judge(args.folder, args.volts, args.limits)
        return 0
    except (EstimateError, OSError, ValueError) as error:
        print(f"POWER ESTIMATE FAILED: {error}")
        return 1


sys.exit(main())
