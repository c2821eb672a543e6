#!/usr/bin/env python3
# Activity file in which every signal toggles once a cycle

import re
import sys

source, target = sys.argv[1], sys.argv[2]

# Take the cycles from the fastest signal, the clock, which toggles twice a cycle
with open(source) as saif:
    text = saif.read()
counts = [int(float(count)) for count in re.findall(r"\(TC ([0-9.eE+]+)\)", text)]
if not counts or max(counts) < 2:
    print(f"busy_activity: no toggling signal in {source}")
    sys.exit(1)
cycles = max(counts) // 2

# Raise every slower signal to one toggle a cycle
text = re.sub(r"\(TC ([0-9.eE+]+)\)", lambda count: f"(TC {max(int(float(count.group(1))), cycles)})", text)
with open(target, "w") as saif:
    saif.write(text)
print(f"busy_activity: {len(counts)} signals set to at least {cycles} toggles")
