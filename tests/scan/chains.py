#!/usr/bin/env python3
"""Scan flops of a netlist and the chain order for the scan testbench, and a damaged order that it must reject."""

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\(", re.M)


def netlist_flops(path):
    return [match.group(2).strip().lstrip("\\") for match in SCAN_FLOP.finditer(open(path).read())]


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


# Every scan flop's output, by its place in the netlist
def probes(arguments):
    flops = netlist_flops(arguments.netlist)
    if not flops:
        sys.exit(f"no scan flops in {arguments.netlist}")
    lines = [f"localparam int SCAN_FLOPS = {len(flops)};", "logic flop_state [SCAN_FLOPS];", "always_comb begin"]
    lines += [f"  flop_state[{index}] = dut.{verilog_name(name)}.Q;" for index, name in enumerate(flops)]
    lines.append("end")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"{len(flops)} scan flops in {arguments.netlist}")


# One line a flop in chain order: chain, flop index, 1 for a falling edge
def order(arguments):
    index = {name: number for number, name in enumerate(netlist_flops(arguments.netlist))}
    records = json.load(open(arguments.chains))
    lines = []
    expected = {}
    lockups = {}
    for record in records:
        chain = record["chain"]
        if record["position"] != expected.get(chain, 0):
            sys.exit(f"chain {chain}: position {record['position']} out of order")
        expected[chain] = record["position"] + 1
        if record["lockup"]:
            lockups[chain] = lockups.get(chain, 0) + 1
            continue
        name = record["instance"].replace("\\", "")
        if name not in index:
            sys.exit(f"chain {chain}: {name} is no scan flop of {arguments.netlist}")
        lines.append(f"{chain} {index[name]} {int(record['edge'] == 'fall')}")
    if sorted(expected) != list(range(len(expected))):
        sys.exit(f"chains {sorted(expected)} are not numbered from 0")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    counts = [sum(1 for line in lines if line.split()[0] == str(chain)) for chain in sorted(expected)]
    print(f"{len(expected)} chains, flops {counts}, lockups {[lockups.get(chain, 0) for chain in sorted(expected)]}")


# The chain order with one flop left out, as if the chain were one shorter
def shorten(arguments):
    records = json.load(open(arguments.chains))
    chain = [record for record in records if record["chain"] == arguments.chain and not record["lockup"]]
    dropped = chain[len(chain) // 2]
    kept = []
    for record in records:
        if record is dropped:
            continue
        if record["chain"] == arguments.chain and record["position"] > dropped["position"]:
            record = dict(record, position=record["position"] - 1)
        kept.append(record)
    json.dump(kept, open(arguments.output, "w"), indent=0)
    print(f"left {dropped['instance']} out of chain {arguments.chain}")


# Two flops of a chain exchange their scan data inputs in a copy of the netlist
def swap(arguments):
    records = json.load(open(arguments.chains))
    chain = [record for record in records if record["chain"] == arguments.chain and not record["lockup"]]
    first, second = chain[len(chain) // 3], chain[2 * len(chain) // 3]
    text = open(arguments.netlist).read()
    pins = []
    for record in (first, second):
        start = text.find(f" {verilog_name(record['instance'].replace(chr(92), ''))} (")
        match = re.compile(r"\.SCD\(([^()]*)\)").search(text, start, text.find(";", start)) if start >= 0 else None
        if match is None:
            sys.exit(f"no scan data pin of {record['instance']} in {arguments.netlist}")
        pins.append(match)
    a, b = sorted(pins, key=lambda match: match.start())
    text = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]
    open(arguments.output, "w").write(text)
    print(f"exchanged the scan data inputs of {first['instance']} and {second['instance']}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, run, inputs in [("probes", probes, ["netlist"]), ("order", order, ["chains", "netlist"]),
                              ("shorten", shorten, ["chains"]), ("swap", swap, ["chains", "netlist"])]:
        command = commands.add_parser(name)
        for item in inputs:
            command.add_argument(item)
        command.add_argument("output")
        if name in ("shorten", "swap"):
            command.add_argument("chain", type=int)
        command.set_defaults(run=run)
    arguments = parser.parse_args()
    arguments.run(arguments)


main()
