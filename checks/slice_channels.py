#!/usr/bin/env python3
# Channels between the slices of the top

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Measure the gaps between neighbouring blocks in a DEF.")
parser.add_argument("def_file", help="the top's DEF")
parser.add_argument("--block", required=True, help="master of the hardened blocks, such as nfa_slice")
parser.add_argument("--count", type=int, required=True, help="number of blocks that the top must place")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the sizes of the block and the macros")
parser.add_argument("--report", required=True, help="report of the gaps")
args = parser.parse_args()


def fail(message):
    print(f"slice_channels: {message}")
    sys.exit(1)


# Read the sizes of the macros
sizes = {}
for path in args.lef:
    macro = None
    try:
        lef = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with lef:
        for line in lef:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                macro = fields[1]
            elif macro and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[macro] = (float(fields[1]), float(fields[3].rstrip(";")))
if args.block not in sizes:
    fail(f"no size of {args.block} in {' '.join(args.lef)}")

# Read the placed components
# Each component is taken whole up to its semicolon, since a DEF may break it over lines.
units = None
components = []
try:
    design = open(args.def_file)
except OSError as error:
    fail(f"can't read {args.def_file}: {error.strerror}")
with design:
    inside = False
    entry = ""
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                components.append(entry.strip())
                entry = ""
if units is None:
    fail(f"no UNITS line in {args.def_file}")

# Place each block and macro as a box in um
boxes = []
for entry in components:
    match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not match:
        name, master = entry.split()[1:3]
        if master == args.block:
            fail(f"{name} is not placed")
        continue
    name, master, _, x, y, orient = match.groups()
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = int(x) / units, int(y) / units
    boxes.append({"name": name.replace("\\", ""), "master": master, "box": (x0, y0, x0 + width, y0 + height)})
blocks = [box for box in boxes if box["master"] == args.block]
macros = [box for box in boxes if box["master"] != args.block]
print(f"slice_channels: {len(blocks)} {args.block} and {len(macros)} macros in {args.def_file}")
if len(blocks) != args.count:
    fail(f"{len(blocks)} instances of {args.block}, wanted {args.count}")


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


# Find the neighbour of each block to the east and to the north
# A north-south gap that holds one of the top's macros is the spine, which is reported but not held to the limit.
gaps = []
for block in blocks:
    x0, y0, x1, y1 = block["box"]
    east = [other for other in blocks if other is not block and overlap(y0, y1, other["box"][1], other["box"][3]) > 0
            and other["box"][0] >= x0]
    north = [other for other in blocks if other is not block and overlap(x0, x1, other["box"][0], other["box"][2]) > 0
             and other["box"][1] >= y0]
    if east:
        other = min(east, key=lambda box: box["box"][0])
        gaps.append(("east-west", block["name"], other["name"], other["box"][0] - x1, True))
    if north:
        other = min(north, key=lambda box: box["box"][1])
        gap = other["box"][1] - y1
        band = (max(x0, other["box"][0]), y1, min(x1, other["box"][2]), other["box"][1])
        spine = [macro["name"] for macro in macros
                 if overlap(band[0], band[2], macro["box"][0], macro["box"][2]) > 0
                 and overlap(band[1], band[3], macro["box"][1], macro["box"][3]) > 0]
        gaps.append(("north-south", block["name"], other["name"], gap, not spine))

# Report every gap
channels = [gap for gap in gaps if gap[4]]
for direction, first, second, width, judged in gaps:
    kind = "channel" if judged else "spine"
    print(f"slice_channels: {direction} {kind} {first} to {second}: {width:.3f} um")
if not channels:
    fail("no channel between neighbouring blocks")
if min(gap[3] for gap in gaps) < 0:
    fail("blocks overlap: " + ", ".join(f"{gap[1]} and {gap[2]}" for gap in gaps if gap[3] < 0))
with open(args.report, "w") as report:
    report.write(f"channel_max_um {max(gap[3] for gap in channels):.4f}\n")
    report.write(f"channel_min_um {min(gap[3] for gap in channels):.4f}\n")
    for direction, first, second, width, judged in gaps:
        report.write(f"gap {direction} {first} {second} {width:.4f} {'channel' if judged else 'spine'}\n")
