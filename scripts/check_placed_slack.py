#!/usr/bin/env python3
"""Hold a level's placement slack to zero unless signoff/pending lists the miss."""
import re
import sys
from pathlib import Path

level, report = sys.argv[1], Path(sys.argv[2])
pending = Path(sys.argv[3]) if len(sys.argv) > 3 else Path("signoff/pending")

if not report.is_file():
    sys.exit(f"{level}: no placement report at {report}")

figures = {}
for line in report.read_text().splitlines():
    match = re.match(r"^wns (max|min) (-?[0-9.]+)$", line.strip())
    if match:
        figures[match.group(1)] = float(match.group(2))
if set(figures) != {"max", "min"}:
    sys.exit(f"{level}: the report gives no setup and hold WNS ({report})")

listed = set()
if pending.is_file():
    for line in pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            listed.add(line.split()[0])

failed = False
for kind, key in (("max", "setup"), ("min", "hold")):
    row = f"placed_{key}_{level}"
    slack = figures[kind]
    if slack >= 0:
        print(f"{level}: placed {key} WNS {slack} ps")
    elif row in listed:
        print(f"{level}: placed {key} WNS {slack} ps, listed as {row}")
    else:
        print(f"{level}: placed {key} WNS {slack} ps is negative and {row} is not in {pending}")
        failed = True
sys.exit(1 if failed else 0)
