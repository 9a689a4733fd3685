#!/usr/bin/env python3
import os
import sys

SCALE = {"FF": 1e-15, "PF": 1e-12, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    return name.replace("\\", "")


def units(lines):
    found = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            break
        if words[:1] in (["*C_UNIT"], ["*R_UNIT"]):
            found[words[0]] = float(words[1]) * SCALE[words[2].upper()]
    if len(found) != 2:
        sys.exit("splice_spef: no *C_UNIT or *R_UNIT line")
    return found["*C_UNIT"], found["*R_UNIT"]


def convert(block, cap, res):
    out = []
    section = None
    for line in block:
        words = line.split()
        if words[0] == "*D_NET":
            out.append(f"*D_NET {words[1]} {float(words[2]) * cap:.6g}")
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            out.append(line)
        elif section in ("*CAP", "*RES") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * (cap if section == '*CAP' else res):.6g}"
            out.append(" ".join(words))
        else:
            out.append(line)
    return out


estimate_file, nets_file, *targets = sys.argv[1:]
wanted = {plain(line.strip()) for line in open(nets_file) if line.strip()}
estimate = open(estimate_file).read().splitlines()
estimate_units = units(estimate)

# the estimated block of every wanted net
blocks = {}
name = None
for line in estimate:
    words = line.split()
    if words[:1] == ["*D_NET"]:
        name = plain(words[1]) if plain(words[1]) in wanted else None
        if name:
            blocks[name] = []
    if name:
        blocks[name].append(line)
        if words[:1] == ["*END"]:
            name = None
if not blocks:
    sys.exit(f"splice_spef: none of the {len(wanted)} nets is in {estimate_file}")

# each extracted file takes those blocks in place of its own
for target in targets:
    lines = open(target).read().splitlines()
    cap, res = (value / own for value, own in zip(estimate_units, units(lines)))
    names = {}
    out = []
    skipping = False
    replaced = 0
    section = None
    for line in lines:
        words = line.split()
        if words[:1] and words[0].startswith("*") and not words[0][1:].isdigit():
            section = words[0]
        if section == "*NAME_MAP" and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1]
        if skipping:
            skipping = words[:1] != ["*END"]
            continue
        if words[:1] == ["*D_NET"] and plain(names.get(words[1], words[1])) in blocks:
            out.extend(convert(blocks[plain(names.get(words[1], words[1]))], cap, res))
            replaced += 1
            skipping = True
            continue
        out.append(line)
    if replaced != len(blocks):
        sys.exit(f"splice_spef: {replaced} of {len(blocks)} nets found in {target}")
    with open(target + ".new", "w") as handle:
        handle.write("\n".join(out) + "\n")
    os.replace(target + ".new", target)
    print(f"splice_spef: {replaced} nets of {target} replaced by their placement estimate")
