import argparse
import re
import sys
from collections import Counter, defaultdict


def via_layers(path):
    layers = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("VIAS"):
                section = True
            elif line.startswith("END VIAS"):
                break
            elif section:
                found = re.match(r"\s*- (\S+)", line)
                cut = re.search(r"LAYERS \S+ (\S+) \S+|RECT (V\d+)", line)
                if found and cut:
                    layers[found.group(1)] = cut.group(1) or cut.group(2)
    return layers


def via_layer(name, layers):
    if name in layers:
        return layers[name]
    found = re.match(r"VIA(\d)\d", name)
    if found:
        return "V" + found.group(1)
    sys.exit(f"wiring_layers: via {name} has no known cut layer")


# routing of every net in a section: net -> Counter of (layer, element text)
def read_wiring(path, section_name, layers):
    wiring = defaultdict(Counter)
    inside = False
    net = None
    with open(path) as handle:
        text = []
        for line in handle:
            if line.startswith(section_name + " "):
                inside = True
                continue
            if inside and line.startswith("END " + section_name):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net = found.group(1)
                wiring[net]
            text.append((net, line))
    for net, line in text:
        for element in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", line)[1:]:
            element = element.split(" + USE")[0].strip().rstrip(";").strip()
            tokens = element.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = element.count("(") - element.count("RECT (")
            if "RECT" in tokens:
                wiring[net][(layer, "patch " + element)] += 1
            elif points >= 2:
                wiring[net][(layer, "segment " + element)] += 1
            last = tokens[-1]
            if last not in {")", layer} and not last.lstrip("-").isdigit() and "RECT" not in tokens:
                wiring[net][(via_layer(last, layers), "via " + element)] += 1
    return wiring


def touched_nets(path):
    nets = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"moved \S+ from (\S+) to (\S+)", line)
            if found:
                nets.update(name for name in found.groups() if name != "-")
    return nets


def main():
    parser = argparse.ArgumentParser(description="Wiring of two routed DEFs compared layer by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="change report of the metal ECO stage, whose nets are counted apart")
    args = parser.parse_args()

    touched = touched_nets(args.touched) if args.touched else set()
    rows = defaultdict(lambda: defaultdict(int))
    rerouted = {"touched": set(), "untouched": set()}
    for section in ("NETS", "SPECIALNETS"):
        before = read_wiring(args.before, section, via_layers(args.before))
        after = read_wiring(args.after, section, via_layers(args.after))
        for net in set(before) | set(after):
            old = before.get(net, Counter())
            new = after.get(net, Counter())
            group = "supply" if section == "SPECIALNETS" else ("touched" if net in touched else "untouched")
            for (layer, _), count in old.items():
                rows[layer]["before"] += count
            for (layer, _), count in new.items():
                rows[layer]["after"] += count
            for (layer, _), count in (old - new).items():
                rows[layer][group + "_removed"] += count
            for (layer, _), count in (new - old).items():
                rows[layer][group + "_added"] += count
            if old != new and group != "supply":
                rerouted[group].add(net)

    columns = ["before", "after", "touched_removed", "touched_added", "untouched_removed", "untouched_added",
               "supply_removed", "supply_added"]
    order = sorted(rows, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] == "V"))
    print("layer\t" + "\t".join(columns))
    for layer in order:
        print(layer + "\t" + "\t".join(str(rows[layer][column]) for column in columns))
    changed = [layer for layer in order if any(rows[layer][column] for column in columns[2:])]
    print(f"nets rerouted: {len(rerouted['touched'])} touched, {len(rerouted['untouched'])} untouched")
    print(f"layers changed: {' '.join(changed) if changed else 'none'}")


if __name__ == "__main__":
    main()
