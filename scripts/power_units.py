#!/usr/bin/env python3
"""Power of each unit of cru, from a sign-off run's instance power table.

Registers and named cells go to the unit in their name. A cell that synthesis
or the layout named by number goes to the unit of the first register that it
drives, found forward through the routed netlist, and clock-tree buffers go
to the clock tree.
"""

import argparse
import collections
import csv
import re
import sys

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "rd_out"}
UNITS = [
    ("delay-line macros", r"u_delay\.bank\[\d+\]\.u_sram"),
    ("delay line", r"u_delay\."),
    ("search array", r"phase\[\d+\]\."),
    ("symbol and coarse pipeline", r"(symbol_line|coarse_line|coarse_valid|code_line|pilot_line)"),
    ("input and records", r"u_input\."),
    ("smoother", r"u_smoother\."),
    ("pilot estimator", r"u_pilot\."),
    ("configuration", r"(u_cfg\.|u_cfg_sync\.|u_core_sync\.)"),
    ("coarse derotation", r"u_coarse\."),
    ("interpolation", r"u_interp\."),
    ("select", r"u_select\."),
    ("slip", r"(u_slip\.|slip_line|slip_dir_line)"),
    ("rotator", r"u_rotator\."),
    ("clock tree", r"clkbuf_"),
]


def unit_of(name):
    for unit, pattern in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def read_netlist(path):
    text = open(path).read()
    drivers = {}
    loads = collections.defaultdict(list)
    for cell, name, body in re.findall(r"\n\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.S):
        if cell in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, nets in re.findall(r"\.(\w+)\(\{?([^()]*?)\}?\)", body, re.S):
            for net in (n.strip() for n in nets.split(",")):
                if not net:
                    continue
                if pin in OUTPUTS:
                    drivers.setdefault(name, []).append(net)
                else:
                    loads[net].append(name)
    return drivers, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off run's folder (power/instances.tsv, layout/final.v)")
    parser.add_argument("--macro-mw", type=float, default=2.5, help="power that the sign-off adds to each macro")
    args = parser.parse_args()

    rows = list(csv.DictReader(open(f"{args.run}/power/instances.tsv"), delimiter="\t"))
    drivers, loads = read_netlist(f"{args.run}/layout/final.v")

    known = {}
    for row in rows:
        unit = unit_of(row["instance"])
        if unit is not None:
            known[row["instance"]] = unit

    def forward(name):
        seen = {name}
        frontier = [name]
        while frontier:
            following = []
            for inst in frontier:
                for net in drivers.get(inst, []):
                    for load in loads.get(net, []):
                        if load in known:
                            return known[load]
                        if load not in seen:
                            seen.add(load)
                            following.append(load)
            frontier = following
        return "ports and other"

    power = collections.defaultdict(float)
    cells = collections.Counter()
    total = 0.0
    for row in rows:
        watts = float(row["total_w"])
        if watts == 0.0 and row["cell"].startswith(("FILLER", "DECAP", "TAP")):
            continue
        name = row["instance"]
        unit = known.get(name) or forward(name)
        if "fakeram" in row["cell"]:
            watts += args.macro_mw * 1e-3
        power[unit] += watts
        cells[unit] += 1
        total += watts

    print(f"{'unit':28s} {'cells':>7s} {'mW':>8s}")
    for unit, watts in sorted(power.items(), key=lambda item: -item[1]):
        print(f"{unit:28s} {cells[unit]:7d} {watts * 1e3:8.2f}")
    print(f"{'total':28s} {sum(cells.values()):7d} {total * 1e3:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
