#!/usr/bin/env python3
# Block parasitics with a slow clock tree

import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Find the clock tree's nets by name
with open(source) as spef:
    text = spef.read()
clock_ids = set(re.findall(r"^\*(\d+) clknet_\S+$", text, re.MULTILINE))
if not clock_ids:
    print(f"slow_clock_spef: no clock tree nets in {source}")
    sys.exit(1)

# Scale the capacitance and resistance of those nets
scaled = 0
out = []
for section in re.split(r"(?m)^(?=\*D_NET )", text):
    match = re.match(r"\*D_NET \*(\d+) ", section)
    if match and match.group(1) in clock_ids:
        section = re.sub(r"(?m)^(\*D_NET \*\d+ |\d+ \S+ |\d+ \S+ \S+ )([-+0-9.eE]+)$",
                         lambda value: f"{value.group(1)}{float(value.group(2)) * factor:g}", section)
        scaled += 1
    out.append(section)
with open(target, "w") as spef:
    spef.write("".join(out))
print(f"slow_clock_spef: {scaled} clock nets scaled by {factor:g}")
