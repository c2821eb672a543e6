#!/usr/bin/env python3
# Top DEF with one slice moved east, out of its channel

import re
import sys

source, target, instance, shift_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

# Shift the instance's placement by the given distance
units = 1000
moved = 0
pattern = re.compile(r"^(\s*- " + re.escape(instance) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \).*)$")
with open(source) as design, open(target, "w") as out:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = pattern.match(line)
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + round(shift_um * units)}{match.group(3)}\n"
            moved += 1
        out.write(line)
if moved != 1:
    print(f"slice_moved: found {instance} {moved} times in {source}")
    sys.exit(1)
print(f"slice_moved: {instance} moved {shift_um} um east")
