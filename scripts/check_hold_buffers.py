#!/usr/bin/env python3
"""Every hold-buffer instance of the routed layout, with the stage that made it.

A hold buffer is an instance of a delay cell (HB*). The stage that made one is
the first saved stage whose DEF holds the instance with a delay-cell master.
Only hold repair may make one. It runs in the clock-tree stage, at global
route and in the ECO stage, where the flow frees the delay cells for it alone
(repair_hold in flow/setup.tcl), and it either adds a cell, which it names
hold<N>, or sizes a buffer of an earlier stage into a delay cell. A delay
cell made at any other stage, or added in those stages under another name
(such as a setup rebuffer), fails the check. A missing DEF or COMPONENTS
section fails too.
"""
import argparse
import re
import sys
from pathlib import Path

# saved stages in flow order, with the DEF each writes
STAGES = ["place", "cts", "global_route", "route", "eco", "final"]
# the stages that run hold repair; the route stage saves global_route.def after it
HOLD_STAGES = {"cts", "global_route", "eco"}
HOLD_NAME = re.compile(r"hold\d+")
HOLD_MASTER = re.compile(r"HB\d")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def components(path):
    """Instance name -> master of every cell in a DEF's COMPONENTS."""
    cells = {}
    inside = False
    declared = None
    seen = 0
    with open(path) as lines:
        for line in lines:
            if not inside:
                found = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    inside = True
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = COMPONENT.match(line)
            if not found:
                continue
            seen += 1
            name, master = found.groups()
            cells[name.replace("\\", "")] = master
        else:
            raise ValueError(f"{path}: no complete COMPONENTS section")
    if seen != declared:
        raise ValueError(f"{path}: COMPONENTS declares {declared} cells, {seen} read")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", type=Path, help="layout folder with the stage DEFs")
    parser.add_argument("--list", type=Path, required=True, help="list to write: instance, master, stage, maker")
    args = parser.parse_args()

    by_stage = {}
    try:
        for stage in STAGES:
            by_stage[stage] = components(args.layout / f"{stage}.def")
    except (OSError, ValueError) as error:
        print(f"hold buffers: FAIL {error}")
        return 1

    failures = []
    rows = []
    counts = {}
    for name, master in sorted(by_stage["final"].items()):
        if not HOLD_MASTER.match(master):
            continue
        index = next(index for index, stage in enumerate(STAGES)
                     if HOLD_MASTER.match(by_stage[stage].get(name, "")))
        stage = STAGES[index]
        before = by_stage[STAGES[index - 1]].get(name) if index else None
        if stage not in HOLD_STAGES:
            maker = "other"
        elif before is not None:
            maker = f"hold repair, sized from {before}"
        elif HOLD_NAME.fullmatch(name):
            maker = "hold repair, added"
        else:
            maker = "other"
        rows.append(f"{name}\t{master}\t{stage}\t{maker}")
        counts[stage] = counts.get(stage, 0) + 1
        if maker == "other":
            failures.append(f"FAIL {name} ({master}) became a delay cell at the {stage} stage, not by hold repair")

    args.list.parent.mkdir(parents=True, exist_ok=True)
    args.list.write_text("# instance\tmaster\tstage that made it\tmaker\n" + "".join(row + "\n" for row in rows))
    by_stage_text = ", ".join(f"{stage} {counts[stage]}" for stage in STAGES if stage in counts) or "none"
    print(f"hold buffers: {len(rows)} in {args.layout / 'final.def'}, made at {by_stage_text} (list {args.list})")
    for failure in failures[:20]:
        print(failure)
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        print(f"hold buffers: FAIL {len(failures)} delay cells not made by hold repair")
        return 1
    print("hold buffers: pass, every delay cell made by hold repair")
    return 0


if __name__ == "__main__":
    sys.exit(main())
