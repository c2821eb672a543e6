#!/usr/bin/env python3
# Verdict of a layout check

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Judge one figure of the check reports and write its result line.")
parser.add_argument("reports", nargs="+", help="reports of 'name value' lines, one per session")
parser.add_argument("--key", required=True, help="result key, such as flat_setup")
parser.add_argument("--figure", required=True, help="name of the figure in the reports")
parser.add_argument("--unit", default="", help="unit printed after the figure")
parser.add_argument("--max", type=float, help="highest value that passes")
parser.add_argument("--min", type=float, help="lowest value that passes")
parser.add_argument("--target", help="TARGET:TOLERANCE that the value must lie within")
parser.add_argument("--sum", action="store_true", help="judge the sum over the reports, not the worst of them")
parser.add_argument("--share-of", nargs="+", help="reports whose summed figure of the same name is the base of a percentage")
parser.add_argument("--result", required=True, help="file for the line 'KEY figure PASS|MISS'")
args = parser.parse_args()


def write_result(figure, passed):
    line = f"{args.key} {figure} {'PASS' if passed else 'MISS'}"
    with open(args.result, "w") as out:
        out.write(line + "\n")
    print(f"judge: {line}")
    sys.exit(0 if passed else 1)


def read_figure(path):
    """The figure's value in one report; None where the report lacks it or can't be read."""
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        print(f"judge: {args.key}: can't read {path}: {error.strerror}")
        return None
    found = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0] != args.figure:
            continue
        if len(fields) < 2 or not re.fullmatch(r"[-+]?[0-9]*\.?[0-9]+(e[-+]?[0-9]+)?", fields[1], re.IGNORECASE):
            print(f"judge: {args.key}: unreadable line {number} of {path}: {line}")
            return None
        if found is not None:
            print(f"judge: {args.key}: {args.figure} is given twice in {path}")
            return None
        found = float(fields[1])
    if found is None:
        print(f"judge: {args.key}: no {args.figure} line in {path}")
    return found


# Read every session's value
values = [read_figure(path) for path in args.reports]
if any(value is None for value in values):
    write_result("unmeasured", False)

# Add up the reports, and take a percentage of the base reports
labels = list(args.reports)
if args.sum:
    for path, value in zip(args.reports, values):
        print(f"judge: {args.key}: {args.figure} {value:.3f} in {path}")
    values = [sum(values)]
    labels = [f"the sum of {len(args.reports)} reports"]
if args.share_of:
    bases = [read_figure(path) for path in args.share_of]
    if any(base is None for base in bases) or sum(bases) <= 0:
        print(f"judge: {args.key}: no positive base in {' '.join(args.share_of)}")
        write_result("unmeasured", False)
    for path, base in zip(args.share_of, bases):
        print(f"judge: {args.key}: base {args.figure} {base:.3f} in {path}")
    values = [100.0 * value / sum(bases) for value in values]

# Keep the worst session against the limit
if args.target is not None:
    try:
        target, tolerance = (float(part) for part in args.target.split(":"))
    except ValueError:
        print(f"judge: {args.key}: unreadable target '{args.target}', wanted TARGET:TOLERANCE")
        write_result("unjudged", False)
    worst = max(values, key=lambda value: abs(value - target))
    passed = abs(worst - target) <= tolerance
elif args.min is not None and args.max is not None:
    worst = max(values, key=lambda value: max(args.min - value, value - args.max))
    passed = args.min <= worst <= args.max
elif args.min is not None:
    worst = min(values)
    passed = worst >= args.min
elif args.max is not None:
    worst = max(values)
    passed = worst <= args.max
else:
    print(f"judge: {args.key}: no limit given")
    write_result("unjudged", False)

for label, value in zip(labels, values):
    print(f"judge: {args.key}: {value:.3f}{args.unit} from {label}")
write_result(f"{worst:.3f}{args.unit}", passed)
