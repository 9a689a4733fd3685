import argparse
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "L", "H"}

# synthesized gate, by its base name: inputs, spare role of the same function,
# spare role of the inverted function
GATES = {
    "INV": (("A",), "inv", None),
    "BUF": (("A",), "buf", "inv"),
    "NAND2": (("A", "B"), "nand2", "and2"),
    "NOR2": (("A", "B"), "nor2", "or2"),
    "AND2": (("A", "B"), "and2", "nand2"),
    "OR2": (("A", "B"), "or2", "nor2"),
    "XOR2": (("A", "B"), "xor2", "xnor2"),
    "XNOR2": (("A", "B"), "xnor2", "xor2"),
}
SPARES = {"flop": 2, "mux": 2, "mux_inv": 2, "inv": 2, "buf": 1, "nand2": 2, "nor2": 2,
          "and2": 1, "or2": 1, "xor2": 1, "xnor2": 1}
FAR_CLUSTERS = {"r0c0", "r0c7", "r3c0", "r3c7"}


def base_name(cell):
    found = re.match(r"([A-Z]+\d?)x", cell)
    return found.group(1) if found else cell


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    cells = {}
    inputs = set()
    for found in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.M):
        if found.group(1):
            high, low = map(int, re.findall(r"\d+", found.group(1)))
            inputs.update(f"{found.group(2)}[{bit}]" for bit in range(low, high + 1))
        else:
            inputs.add(found.group(2))
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        master, name, body = found.groups()
        if master in {"module", "input", "output", "wire"}:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        cells[plain(name).strip()] = (master, {pin: plain(net).strip() for pin, net in pins.items()})
    return cells, inputs


def read_def(path):
    places = {}
    nets = set()
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if found:
                    places[plain(found.group(1))] = (int(found.group(3)), int(found.group(4)))
            elif section == "nets":
                found = re.match(r"\s*- (\S+)", line)
                if found:
                    nets.add(plain(found.group(1)))
    return places, nets


def main():
    parser = argparse.ArgumentParser(description="Pin moves that clone one gated register onto a spare flip-flop.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF with the spare clusters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", help="take this register rather than the best candidate")
    parser.add_argument("--max-gates", type=int, default=3)
    args = parser.parse_args()

    cells, inputs = read_netlist(args.netlist)
    places, def_nets = read_def(args.def_file)
    dbu = 1000

    driver = {}
    sinks = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                sinks[net].append((name, pin))

    gates = {}
    for name, (master, pins) in cells.items():
        if master.startswith("ICG"):
            gates[pins["GCLK"]] = (name, pins["ENA"])

    clusters = {}
    for name, place in places.items():
        found = re.match(r"spare_(\w+?)_flop_0$", name)
        if found:
            clusters[found.group(1)] = place

    # the next-state cone: a few simple gates back to registers and ports
    def cone(net):
        order = []
        leaves = set()
        queue = [net]
        while queue:
            current = queue.pop(0)
            if current in inputs:
                leaves.add(current)
                continue
            owner = driver.get(current)
            if owner is None:
                return None
            master, pins = cells[owner]
            if master.startswith(("DFF", "SDF")):
                leaves.add(current)
                continue
            kind = GATES.get(base_name(master))
            if kind is None or owner in order:
                return None
            order.append(owner)
            if len(order) > args.max_gates:
                return None
            queue.extend(pins[pin] for pin in kind[0])
        return order, leaves

    candidates = []
    for name, (master, pins) in cells.items():
        if not master.startswith("DFF") or pins.get("CLK") not in gates:
            continue
        if args.register and name != args.register:
            continue
        found = cone(pins["D"])
        if found is None or (len(found[0]) < 2 and not args.register):
            continue
        order, leaves = found
        loads = sinks.get(pins["QN"], [])
        if len(loads) < 2 or name not in places:
            continue
        names = [pins["QN"], gates[pins["CLK"]][1]] + sorted(leaves)
        if any(net not in def_nets for net in names) or any(load[0] not in places for load in loads):
            continue
        used = defaultdict(int)
        for index, gate in enumerate(order):
            role = GATES[base_name(cells[gate][0])][2 if index == 0 else 1]
            if role is not None:
                used[role] += 1
        used["flop"] += 1
        used["mux"] += 1
        used["mux_inv"] += 1
        if any(count > SPARES[role] for role, count in used.items()):
            continue
        x, y = places[name]
        for cluster, (cx, cy) in clusters.items():
            if cluster in FAR_CLUSTERS and not args.register:
                continue
            distance = (abs(cx - x) + abs(cy - y)) / dbu
            candidates.append((distance, -len(order), name, cluster, order, leaves))

    if not candidates:
        sys.exit("clone_moves: no gated register with a small cone fits a cluster")
    distance, _, register, cluster, order, leaves = min(candidates)
    master, pins = cells[register]
    gate_name, enable = gates[pins["CLK"]]
    print(f"clone_moves: register {register} ({master}), clock gate {gate_name}, enable {enable}")
    print(f"clone_moves: cluster {cluster}, {distance:.1f} um from the register (Manhattan, cell origins)")

    lines = [f"# clone of {register} on spare_{cluster}_flop_0, hold mux on the enable of {gate_name}"]
    taken = defaultdict(int)
    flop = f"spare_{cluster}_flop_0"
    prefix = "eco_clone"

    def spare(role):
        index = taken[role]
        taken[role] += 1
        return f"spare_{cluster}_{role}_{index}"

    # the cone again, the top gate inverted so that the mux gives the true next state
    made = {}

    def build(net, inverted):
        owner = driver.get(net)
        if net in leaves or owner not in order:
            return net
        master, gate_pins = cells[owner]
        kind = GATES[base_name(master)]
        role = kind[2] if inverted else kind[1]
        if base_name(master) == "INV" and inverted:
            return build(gate_pins["A"], False)
        inputs_built = [build(gate_pins[pin], False) for pin in kind[0]]
        cell = spare(role)
        output = f"{prefix}_{len(made)}"
        made[net] = output
        print(f"clone_moves: {owner} ({master}) as {cell}{' inverted' if inverted else ''}")
        for pin, source in zip(kind[0], inputs_built):
            lines.append(f"{cell} {pin} {source}")
        lines.append(f"{cell} Y +{output}")
        return output

    lines.append("# next state, inverted")
    next_inverted = build(pins["D"], True)

    lines.append("# hold mux: D = enable ? next : state, the state taken from QN")
    inverter = spare("mux_inv")
    mux = spare("mux")
    lines.append(f"{inverter} A {enable}")
    lines.append(f"{inverter} Y +{prefix}_enable_n")
    lines.append(f"{mux} A1 {enable}")
    lines.append(f"{mux} A2 {next_inverted}")
    lines.append(f"{mux} B1 {prefix}_enable_n")
    lines.append(f"{mux} B2 @{flop}/QN")
    lines.append(f"{mux} Y +{prefix}_d")
    lines.append(f"{flop} D {prefix}_d")

    # the loads nearest the cluster move to the clone
    loads = sinks[pins["QN"]]
    cx, cy = clusters[cluster]
    loads.sort(key=lambda load: abs(places[load[0]][0] - cx) + abs(places[load[0]][1] - cy))
    moved = loads[:len(loads) // 2]
    lines.append(f"# {len(moved)} of the {len(loads)} loads of {pins['QN']}")
    for sink, pin in moved:
        lines.append(f"{sink} {pin} @{flop}/QN")
    print(f"clone_moves: {len(order)} cone gates, leaves {' '.join(sorted(leaves))}")
    print(f"clone_moves: {len(moved)} of {len(loads)} loads of {pins['QN']} moved to {flop}/QN")

    header = ["# generated by make rehearsal-moves (eco/clone_moves.py) from the synthesis netlist",
              "# and the routed DEF of the same commit; made anew for each new layout, not edited"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print(f"clone_moves: {len(lines)} lines written to {args.out}")


if __name__ == "__main__":
    main()
