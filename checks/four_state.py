#!/usr/bin/env python3
# Verdict of the four-state reset run

import argparse
import re
import sys
from pathlib import Path

COUNTS = re.compile(r"four-state: (\d+) core checks, (\d+) fabric checks, (\d+) beats, (\d+) events, (\d+) unknowns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--exit-code", type=int, required=True)
    parser.add_argument("--min-core-checks", type=int, default=1000)
    parser.add_argument("--min-fabric-checks", type=int, default=1000)
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"four-state: FAIL, no log {path}")
        return 1
    text = path.read_text(errors="replace")
    problems = [line.strip() for line in text.splitlines() if "UNKNOWN" in line or "FAIL" in line]
    for line in problems[:20]:
        print(line)

    # Require a complete run with enough checked cycles
    misses = []
    if args.exit_code != 0:
        misses.append(f"the simulator exited with {args.exit_code}")
    if problems:
        misses.append(f"{len(problems)} lines report an unknown or a failure")
    counts = COUNTS.search(text)
    if not counts:
        misses.append("the run printed no counts")
    else:
        core, fabric, beats, events, unknowns = (int(value) for value in counts.groups())
        print(f"four-state: {core} core checks, {fabric} fabric checks, {beats} beats, {events} events, "
              f"{unknowns} unknowns")
        if core < args.min_core_checks or fabric < args.min_fabric_checks:
            misses.append(f"only {core} core and {fabric} fabric checks")
        if unknowns:
            misses.append(f"{unknowns} unknown outputs")
    if "four-state: PASS" not in text:
        misses.append("no pass line")
    if misses:
        print("four-state: FAIL, " + "; ".join(misses))
        return 1
    print("four-state: PASS, no control output was unknown after the resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
