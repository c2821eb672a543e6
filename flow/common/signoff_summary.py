#!/usr/bin/env python3
# Own checks of the sign-off against the pending list

import glob
import os
import re
import sys

checks_dir, pending_path = sys.argv[1:3]
failed_steps = [step for step in sys.argv[3:] if step]

# Read the keys of the pending rows
pending = set()
with open(pending_path) as rows:
    for line in rows:
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

# Judge each result line of the project's checks
misses = []
# The ECO revision's results stand in eco/ and are keyed eco_<name>, and a
# derivative's in a folder named after its size (p1024/, keyed p1024_<name>)
results = sorted(glob.glob(os.path.join(checks_dir, "nfa_*.txt")))
builds = [name for name in sorted(os.listdir(checks_dir)) if re.fullmatch(r"eco|p[0-9]+", name)]
for build in builds:
    results += sorted(glob.glob(os.path.join(checks_dir, build, "nfa_*.txt")))
if not results:
    print(f"signoff: no results of the project's checks in {checks_dir}")
    sys.exit(1)
print(f"{'key':36} {'figure':>14}  verdict")
for path in results:
    key = os.path.basename(path)[:-4]
    if os.path.dirname(path) != checks_dir.rstrip("/"):
        key = os.path.basename(os.path.dirname(path)) + "_" + key
    with open(path) as result:
        text = result.read().split()
    if len(text) != 3 or text[2] not in ("PASS", "MISS"):
        print(f"{key:36} {'':>14}  FAIL, unreadable {path}")
        misses.append(key)
        continue
    figure, verdict = text[1], text[2]
    if verdict == "MISS":
        if key in pending:
            verdict = "OPEN, in the pending list"
        else:
            verdict = "MISS, not in the pending list"
            misses.append(key)
    print(f"{key:36} {figure:>14}  {verdict}")

# Report the steps that failed
for step in failed_steps:
    print(f"signoff: step failed: {step}")
if misses or failed_steps:
    print(f"signoff: FAIL, {len(misses)} checks missed and {len(failed_steps)} steps failed")
    sys.exit(1)
print("signoff: every step ran, and every miss of the project's checks is pending")
