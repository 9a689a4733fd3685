#!/usr/bin/env python3
import os
from pathlib import Path

# the last flop of chain 5 is listed at the end of chain 6 instead
path = Path(os.environ.get("LAYOUT_DIR", "build/layout")) / "scan_chains.txt"
lines = path.read_text().splitlines()
chains = {}
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["chain"]:
        chains[int(words[1])] = number
length = {index: int(lines[row].split()[5]) for index, row in chains.items() if index in (5, 6)}
for index, change in ((5, -1), (6, 1)):
    words = lines[chains[index]].split()
    words[5] = str(length[index] + change)
    words[6] = str((length[index] + change) % 2)
    lines[chains[index]] = " ".join(words)
last = f"5 {length[5] - 1} "
moved = [number for number, line in enumerate(lines) if line.startswith(last)]
if len(moved) != 1:
    raise SystemExit("scan_list_edited: no single last flop of chain 5")
name = lines[moved[0]][len(last):]
lines[moved[0]] = f"6 {length[6]} {name}"
path.write_text("\n".join(lines) + "\n")
print(f"scan_list_edited: {name} moved from the end of chain 5 to the end of chain 6")
