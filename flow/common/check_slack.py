#!/usr/bin/env python3
# Placed slack against the pending list

import re
import sys

report_path, level, pending_path = sys.argv[1:4]

# Read the summary lines of the timing report
figures = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"^(wns|tns) (-?[0-9.]+) ps$", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))
if "wns" not in figures or "tns" not in figures:
    print(f"check_slack {level}: FAIL, no wns or tns line in {report_path}")
    sys.exit(1)

# Read the keys of the pending rows
pending = set()
try:
    with open(pending_path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
except FileNotFoundError:
    pass

# Judge the worst slack
key = f"placed_setup_{level}"
wns = figures["wns"]
tns = figures["tns"]
print(f"check_slack {level}: wns {wns:.1f} ps, tns {tns:.1f} ps")
if wns >= 0:
    print(f"check_slack {level}: PASS")
    sys.exit(0)
if key in pending:
    print(f"check_slack {level}: OPEN, negative slack listed as {key} in {pending_path}")
    sys.exit(0)
print(f"check_slack {level}: FAIL, negative slack and no pending row {key}")
sys.exit(1)
