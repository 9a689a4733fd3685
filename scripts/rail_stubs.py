#!/usr/bin/env python3
"""Rail ends past the last M2 to M5 via stack, and the current that they carry to it."""

import argparse
import collections
import csv
import re
import sys

ROW_HEIGHT = 0.27


def cell_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    start, end = text.index("\nCOMPONENTS"), text.index("\nEND COMPONENTS")
    cells = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text[start:end]):
        cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    declared = int(re.search(r"\nCOMPONENTS (\d+) ;", text)[1])
    if len(cells) != declared:
        sys.exit(f"rail_stubs: {path} declares {declared} components, and {len(cells)} of them are placed")
    start, end = text.index("\nSPECIALNETS"), text.index("\nEND SPECIALNETS")
    rails = collections.defaultdict(list)
    stacks = collections.defaultdict(set)
    for block in re.split(r"\n\s+- ", text[start:end])[1:]:
        net = block.split()[0]
        for x0, y, x1 in re.findall(r"M2 \d+ \+ SHAPE FOLLOWPIN \( (-?\d+) (-?\d+) \) \( (-?\d+) \S+ \)", block):
            rails[net].append((int(x0) / units, int(y) / units, int(x1) / units))
        for x, y in re.findall(r"M2 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) VIA23\w*", block):
            stacks[net].add((int(x) / units, int(y) / units))
    return cells, rails, stacks


def rail_resistance(rc_script, layers=("M1", "M2")):
    """Ohms per um of the M1 and M2 rails in parallel, from the platform's per-length resistance (kohm per um)."""
    text = open(rc_script).read()
    conductance = 0.0
    for layer in layers:
        found = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)", text)
        if not found:
            sys.exit(f"rail_stubs: no resistance for {layer} in {rc_script}")
        conductance += 1 / (float(found[1]) * 1e3)
    return 1 / conductance


def read_power(path):
    with open(path) as stream:
        return {row["instance"]: float(row["total_w"]) for row in csv.DictReader(stream, delimiter="\t")}


def read_drops(path, net, volts):
    drops = {}
    with open(path) as stream:
        for row in csv.DictReader(stream):
            voltage = float(row["Voltage"])
            drops[row["Instance"].replace("\\", "")] = volts - voltage if net == "VDD" else voltage
    return drops


def rail_of(net, y, height, orient):
    """The y of the rail that feeds the cell's supply pin: VDD on the top edge of an unflipped cell."""
    top = orient in ("N", "FN")
    if net == "VSS":
        top = not top
    return round(y + (height if top else 0), 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--rc", required=True, help="the platform's set_layer_rc script")
    parser.add_argument("--power", required=True, help="instance power table (instance, total_w)")
    parser.add_argument("--voltage", action="append", default=[], metavar="NET=CSV",
                        help="analyze_power_grid voltage file, for the measured rise along each stub")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--top", type=int, default=8)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    cells, rails, stacks = read_def(args.def_file)
    power = read_power(args.power)
    ohms = rail_resistance(args.rc)
    drops = {}
    for item in args.voltage:
        net, path = item.split("=", 1)
        drops[net] = read_drops(path, net, args.volts)
    if missing := sorted({cell[0] for cell in cells.values()} - sizes.keys()):
        sys.exit(f"rail_stubs: no LEF size for {', '.join(missing[:5])}")
    if missing := sorted(cells.keys() - power.keys()):
        sys.exit(f"rail_stubs: {args.power} has no power for {len(missing)} instances, such as {missing[0]}")
    for net, table in drops.items():
        if missing := sorted(cells.keys() - table.keys()):
            sys.exit(f"rail_stubs: the {net} voltage file has no voltage for {len(missing)} instances, such as {missing[0]}")

    # stubs: the rail beyond its outermost via stack, on either side
    stubs = {}
    lengths = collections.Counter()
    for net in ("VDD", "VSS"):
        for x0, y, x1 in rails[net]:
            xs = sorted(x for x, ys in stacks[net] if ys == y and x0 <= x <= x1)
            if not xs:
                sys.exit(f"rail_stubs: {net} rail at y {y:.3f} from x {x0:.3f} has no via stack")
            for side, end, via in (("west", x0, xs[0]), ("east", x1, xs[-1])):
                stubs[(net, y, side, x0)] = {"end": end, "via": via, "amps": 0.0, "moment": 0.0, "cells": []}
                lengths[(net, round(abs(via - end), 3))] += 1

    index = collections.defaultdict(list)
    for key in stubs:
        index[(key[0], key[1])].append(key)
    on_rail = collections.defaultdict(list)
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if height > ROW_HEIGHT + 1e-6:
            continue
        centre = x + width / 2
        for net in ("VDD", "VSS"):
            rail = rail_of(net, y, height, orient)
            on_rail[(net, rail)].append((centre, name))
            for key in index[(net, rail)]:
                stub = stubs[key]
                low, high = sorted((stub["end"], stub["via"]))
                if low <= centre <= high:
                    amps = power[name] / args.volts
                    stub["amps"] += amps
                    stub["moment"] += amps * abs(stub["via"] - centre)
                    stub["cells"].append((amps * abs(stub["via"] - centre), name, master, centre))

    print(f"rail_stubs: {args.def_file}, {len(stubs)} stubs, rails {ohms:.1f} ohm/um (M1 and M2 in parallel)")
    carried = collections.Counter()
    for (net, _, _, _), stub in stubs.items():
        carried[(net, round(abs(stub["via"] - stub["end"]), 3))] += stub["amps"]
    for (net, length), count in sorted(lengths.items()):
        print(f"  {net} stubs of {length:.3f} um: {count}, {1e6 * carried[(net, length)]:.1f} uA in all")
    ranked = sorted(stubs.items(), key=lambda item: -item[1]["moment"])
    print(f"{'net':4} {'rail y':>7} {'side':4} {'stub um':>7} {'uA':>6} {'est mV':>6} {'meas mV':>7}  largest load")
    for (net, y, side, _), stub in ranked[:args.top]:
        # measured: the stub's worst cell over the cell of the rail nearest the via stack
        measured = "-"
        if net in drops:
            known = [(abs(centre - stub["via"]), name) for centre, name in on_rail[(net, y)]]
            peak = [drops[net][cell[1]] for cell in stub["cells"]]
            if peak:
                measured = f"{1e3 * (max(peak) - drops[net][min(known)[1]]):.2f}"
        moment, name, master, centre = max(stub["cells"]) if stub["cells"] else (0, "-", "-", 0)
        print(f"{net:4} {y:7.3f} {side:4} {abs(stub['via'] - stub['end']):7.3f} {1e6 * stub['amps']:6.1f} "
              f"{1e3 * ohms * stub['moment']:6.2f} {measured:>7}  {name} {master} at x {centre:.3f}, {1e3 * ohms * moment:.2f} mV")


if __name__ == "__main__":
    main()
