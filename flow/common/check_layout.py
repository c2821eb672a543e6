#!/usr/bin/env python3
# Layout figures against the pending list

import re
import sys

report_path, level, pending_path = sys.argv[1:4]
drc_path = sys.argv[4] if len(sys.argv) > 4 else None

# Read the figures of a layout report
figures = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"^(\w+) +(-?[0-9.]+)( ps| %)?( |$)", line.strip())
        if match:
            figures[match.group(1)] = float(match.group(2))

# Judge the routed layout's slack, routing and supplies
rules = [
    (f"routed_setup_{level}", "setup_wns_slow", "setup at SS"),
    (f"routed_hold_{level}", "hold_wns_fast", "hold at FF"),
    (f"routed_hold_slow_{level}", "hold_wns_slow", "hold at SS"),
    (f"unrouted_{level}", "unrouted_nets", "unrouted nets"),
    (f"supply_{level}", "unconnected_supply_pins", "unconnected supply pins"),
]

# Count the router's violations
if drc_path:
    with open(drc_path) as drc:
        figures["drc_violations"] = sum(1 for line in drc if "violation type" in line)
    rules.append((f"routed_drc_{level}", "drc_violations", "router DRC violations"))

# Read the keys of the pending rows
pending = set()
try:
    with open(pending_path) as rows:
        for line in rows:
            if line.strip() and not line.startswith("#"):
                pending.add(line.split()[0])
except FileNotFoundError:
    pass

# Judge each figure
failed = False
for key, name, text in rules:
    if name not in figures:
        print(f"check_layout {level}: FAIL, no {name} line in {report_path}")
        failed = True
        continue
    value = figures[name]
    bad = value > 0 if name in ("unrouted_nets", "unconnected_supply_pins", "drc_violations") else value < 0
    if not bad:
        verdict = "PASS"
    elif key in pending:
        verdict = f"OPEN, listed as {key}"
    else:
        verdict = f"FAIL, no pending row {key}"
        failed = True
    print(f"check_layout {level}: {text} {value:g}: {verdict}")
sys.exit(1 if failed else 0)
