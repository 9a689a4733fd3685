#!/usr/bin/env python3
import re
import sys
from pathlib import Path

layout = Path(sys.argv[1] if len(sys.argv) > 1 else "build/layout")
pending_file = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/pending")
required = sys.argv[3] if len(sys.argv) > 3 else "route_drc.rpt"
stage_report = sys.argv[4] if len(sys.argv) > 4 else "final.txt"

# open rows of the project's own flow keys
pending = set()
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        words = line.split()
        if words and not line.startswith("#"):
            pending.add(words[0])


def figures(path):
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"-?[0-9.]+", words[1]):
            values[words[0]] = float(words[1])
    return values


failures = []
report = layout / "reports" / stage_report
if not report.exists():
    sys.exit(f"check_flow: {report} is missing")
final = figures(report)
for key, name in (("setup_wns_slow_ps", "setup"), ("hold_wns_fast_ps", "hold"),
                  ("setup_wns_fast_ps", "setup"), ("hold_wns_slow_ps", "hold")):
    if key not in final:
        failures.append(f"{key} is missing from {report}")
    elif final[key] < 0 and f"cru:flow:{name}" not in pending:
        failures.append(f"{key} = {final[key]} ps")

# Router markers of both detailed routes. An ECO that reroutes nothing leaves
# an older eco_drc.rpt behind, so the larger count is taken.
markers = 0
for name in sorted({"route_drc.rpt", "eco_drc.rpt", required}):
    path = layout / "reports" / name
    if path.exists():
        count = len(re.findall(r"^\s*violation type", path.read_text(), re.MULTILINE | re.IGNORECASE))
        markers = max(markers, count)
if not (layout / "reports" / required).exists():
    failures.append(f"{required} is missing")
elif markers and "cru:flow:drc" not in pending:
    failures.append(f"{markers} router DRC markers")

for key in sorted(final):
    print(f"{key:28s} {final[key]:g}")
print(f"{'router_markers':28s} {markers}")
if failures:
    for failure in failures:
        print(f"check_flow: FAIL {failure}")
    sys.exit(1)
print("check_flow: pass")
