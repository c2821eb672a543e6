#!/usr/bin/env python3
# ECO round that moves too much

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser(description="Copy a routed DEF with a share of its standard cells moved one site, or with a macro moved.")
parser.add_argument("base", help="routed DEF")
parser.add_argument("out", help="DEF to write")
parser.add_argument("--move", type=float, default=0.0, help="percent of the placed instances, taps and fill left out, to move as standard cells one site east")
parser.add_argument("--macro", action="store_true", help="move the first macro or block 1 um east")
args = parser.parse_args()

COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) \S+.*)$")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    """Line number, name and master of each placed component, and the DEF's units a micron."""
    units = None
    inside = False
    with open(path) as text:
        for number, line in enumerate(text):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    yield number, match.group(2), match.group(3), units


# Pick logic cells evenly through the section, and the first macro
cells = []
macros = []
for number, name, master, units in components(args.base):
    if units != 1000:
        sys.exit("eco_moved: the DEF is not in 1000 units a micron")
    if not STANDARD_CELL.search(master):
        macros.append(number)
    elif not PHYSICAL.match(master):
        cells.append(number)
chosen = set()
if args.move > 0:
    count = min(len(cells), math.ceil((len(cells) + len(macros)) * args.move / 100.0))
    step = len(cells) / count
    chosen = {cells[int(index * step)] for index in range(count)}
moved_cells = len(chosen)
if args.macro:
    if not macros:
        sys.exit("eco_moved: the DEF has no macro or block")
    chosen.add(macros[0])

# Copy the DEF with each chosen instance moved east, by one 54 nm site or by 1 um for a macro
with open(args.base) as text, open(args.out, "w") as out:
    for number, line in enumerate(text):
        if number in chosen:
            match = COMPONENT.match(line)
            shift = 1000 if number in macros else 54
            line = f"{match.group(1)}{int(match.group(4)) + shift} {match.group(5)}{match.group(6)}\n"
            if shift == 1000:
                print(f"eco_moved: moved macro {match.group(2)} ({match.group(3)}) 1 um east")
        out.write(line)
print(f"eco_moved: moved {moved_cells} of {len(cells)} standard cells one site east into {args.out}")
