#!/usr/bin/env python3
# ==========================================================================
# layout_gate.py  Router markers and slack against the pending list
# ==========================================================================
"""Fails when the routed design has router markers or negative slack that
signoff/pending does not list."""

import re
import sys
from pathlib import Path

# Words: build folder, configuration name, fill report in that folder
build = Path(sys.argv[1] if len(sys.argv) > 1 else "build/winterset")
name = sys.argv[2] if len(sys.argv) > 2 else "winterset"
fill_report = sys.argv[3] if len(sys.argv) > 3 else "6_fill_drc.rpt"
pending = Path("signoff/pending")

# Pending keys
keys = []
if pending.exists():
    for line in pending.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])


def listed(check):
    return any(key == f"{name}:{check}" or key.startswith(f"{name}:{check}:")
               for key in keys)


failures = []

# Router markers of the filled database
report = build / fill_report
if not report.exists():
    sys.exit(f"FAIL  {report} is missing")
markers = report.read_text().count("violation type:")
print(f"router markers  {markers}")
if markers and not listed("routing"):
    failures.append(f"{markers} router markers, and no pending row {name}:routing")

# Final slack, as the finishing stage reports it after extraction
log = build / "finish.log"
if not log.exists():
    sys.exit(f"FAIL  {log} is missing")
text = log.read_text()
figures = {}
for figure in ("worst slack max", "tns max", "worst slack min", "tns min"):
    found = re.findall(rf"^{figure} (-?[0-9.]+)$", text, re.M)
    if not found:
        sys.exit(f"FAIL  '{figure}' is not in {log}")
    figures[figure] = float(found[-1])
print(f"setup WNS {figures['worst slack max']:.3f} ns  TNS {figures['tns max']:.3f} ns")
print(f"hold  WNS {figures['worst slack min']:.3f} ns  TNS {figures['tns min']:.3f} ns")
if figures["worst slack max"] < 0 and not listed("slack"):
    failures.append(f"negative setup slack, and no pending row {name}:slack")
if figures["worst slack min"] < 0 and not listed("slack"):
    failures.append(f"negative hold slack, and no pending row {name}:slack")

for failure in failures:
    print(f"FAIL  {failure}")
if failures:
    sys.exit(1)
print("PASS  layout gate")
