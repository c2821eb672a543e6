#!/usr/bin/env python3
# Instances touched by an ECO round

import argparse
import collections
import fnmatch
import re
import sys

parser = argparse.ArgumentParser(description="Count the instances that an ECO round added, removed, resized or moved against the base DEF of the same level.")
parser.add_argument("base", help="routed DEF of the base revision")
parser.add_argument("eco", help="DEF of the ECO round")
parser.add_argument("--report", required=True, help="file for the 'name value' figures")
parser.add_argument("--max-share", type=float, required=True, help="largest share of the base's instances that may be touched, in percent")
parser.add_argument("--physical", nargs="+", default=["TAPCELL*_ASAP7_75t_*", "FILLER*_ASAP7_75t_*", "DECAP*_ASAP7_75t_*"],
                    help="masters of taps, endcaps, fill and decap, which are left out")
parser.add_argument("--examples", type=int, default=5, help="instances to name for each kind of change")
args = parser.parse_args()

# Standard cells are FUNCTION x DRIVE _ASAP7_75t_ VT, such as BUFx12f_ASAP7_75t_L or INVxp33_ASAP7_75t_R.
# Any other master is a macro or a hardened block.
STANDARD_CELL = re.compile(r"^(?P<function>[A-Z0-9_]+?)x(?P<drive>p?[0-9][0-9a-zA-Z]*)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")

# Functions that buffering may add or remove, and between which resizing may swap
FUNCTION_CLASS = {"BUF": "buffer", "HB1": "buffer", "HB2": "buffer", "HB3": "buffer", "HB4": "buffer",
                  "INV": "inverter", "CKINVDC": "inverter"}
PLACED = ("PLACED", "FIXED", "COVER")


Component = collections.namedtuple("Component", "master status location orientation")


def read_components(path):
    """The design's name, its distance units and its components by name, from the DEF's COMPONENTS section."""
    print(f"eco_touched: reading {path}", flush=True)
    design = None
    units = None
    components = {}
    inside = False
    words = []
    with open(path, errors="replace") as text:
        for line in text:
            if not inside:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "DESIGN" and len(fields) > 1:
                    design = fields[1]
                elif fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[0] == "COMPONENTS":
                    inside = True
                    words = []
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                break
            for word in line.split():
                if word != ";":
                    words.append(word)
                    continue
                if words and words[0] == "-":
                    name, component = parse_component(words, path)
                    if name in components:
                        sys.exit(f"eco_touched: {name} is given twice in {path}")
                    components[name] = component
                words = []
    if not inside:
        sys.exit(f"eco_touched: no COMPONENTS section in {path}")
    print(f"eco_touched: {len(components)} components of {design} in {path}")
    return design, units, components


def parse_component(words, path):
    if len(words) < 3:
        sys.exit(f"eco_touched: unreadable component in {path}: {' '.join(words)}")
    name, master = words[1], words[2]
    status, location, orientation = "UNPLACED", None, None
    for index, word in enumerate(words):
        if word == "+" and index + 1 < len(words) and words[index + 1] in PLACED + ("UNPLACED",):
            status = words[index + 1]
            if status in PLACED:
                point = words[index + 2:index + 7]
                if len(point) < 5 or point[0] != "(" or point[3] != ")":
                    sys.exit(f"eco_touched: unreadable location of {name} in {path}")
                location = (int(point[1]), int(point[2]))
                orientation = point[4]
            break
    return name, Component(master, status, location, orientation)


def physical_only(master):
    return any(fnmatch.fnmatchcase(master, pattern) for pattern in args.physical)


def function_class(master):
    """The cell's logic function, with buffers and inverters each taken as one class; None for a macro or block."""
    match = STANDARD_CELL.match(master)
    if not match:
        return None
    return FUNCTION_CLASS.get(match.group("function"), match.group("function"))


# Read both layouts
base_design, base_units, base_all = read_components(args.base)
eco_design, eco_units, eco_all = read_components(args.eco)
if base_design != eco_design:
    sys.exit(f"eco_touched: the base is {base_design} and the ECO round {eco_design}")
if base_units != eco_units:
    sys.exit(f"eco_touched: the base has {base_units} units a micron and the ECO round {eco_units}")

# Leave out taps, endcaps, fill and decap, and the base's unplaced instances
base = {name: cell for name, cell in base_all.items() if cell.status in PLACED and not physical_only(cell.master)}
eco = {name: cell for name, cell in eco_all.items() if not physical_only(cell.master)}
left_out = sum(1 for cell in base_all.values() if physical_only(cell.master))
macros = sum(1 for cell in base.values() if function_class(cell.master) is None)
print(f"eco_touched: {len(base)} placed instances in the base, {macros} of them macros or blocks, "
      f"and {left_out} taps, endcaps, fill and decap cells left out")

# Sort every change, counting each instance once
touched = {"added": [], "removed": [], "resized": [], "moved": []}
other = []
for name in sorted(eco.keys() - base.keys()):
    cell = eco[name]
    touched["added"].append(f"{name} {cell.master}")
    kind = function_class(cell.master)
    if kind is None:
        other.append(f"macro or block added: {name} {cell.master}")
    elif kind not in ("buffer", "inverter"):
        other.append(f"logic added: {name} {cell.master}")
    if cell.status not in PLACED:
        other.append(f"unplaced: {name} {cell.master}")
for name in sorted(base.keys() - eco.keys()):
    cell = base[name]
    touched["removed"].append(f"{name} {cell.master}")
    kind = function_class(cell.master)
    if kind is None:
        other.append(f"macro or block removed: {name} {cell.master}")
    elif kind not in ("buffer", "inverter"):
        other.append(f"logic removed: {name} {cell.master}")
resized_moved = 0
for name in sorted(base.keys() & eco.keys()):
    old, new = base[name], eco[name]
    resized = old.master != new.master
    moved = new.status in PLACED and (old.location != new.location or old.orientation != new.orientation)
    if new.status not in PLACED:
        other.append(f"unplaced: {name} {new.master}")
    if not resized and not moved:
        continue
    before = f"{old.master} ( {old.location[0]} {old.location[1]} ) {old.orientation}"
    after = f"{new.master} ( {new.location[0]} {new.location[1]} ) {new.orientation}" if new.location else f"{new.master} {new.status}"
    change = f"{name} {before} -> {after}"
    touched["resized" if resized else "moved"].append(change)
    if resized and moved:
        resized_moved += 1
    if function_class(old.master) is None or function_class(new.master) is None:
        other.append(f"macro or block changed: {change}")
    elif resized and function_class(old.master) != function_class(new.master):
        other.append(f"function changed: {change}")

# Weigh the touched instances against the base
total = sum(len(names) for names in touched.values())
share = 100.0 * total / len(base) if base else 0.0
figures = [("base_instances", len(base)), ("left_out", left_out)]
figures += [(kind, len(names)) for kind, names in touched.items()]
figures += [("resized_and_moved", resized_moved), ("touched", total), ("touched_share", f"{share:.3f}"),
            ("other_changes", len(other))]
with open(args.report, "w") as report:
    for name, value in figures:
        report.write(f"{name} {value}\n")
    for kind, names in touched.items():
        for change in names[:args.examples]:
            report.write(f"# {kind}: {change}\n")
    for change in other:
        report.write(f"# other change, {change}\n")

# Show the figures and the verdict
for kind, names in touched.items():
    print(f"eco_touched: {kind:8} {len(names):8}")
    for change in names[:args.examples]:
        print(f"eco_touched:   {change}")
print(f"eco_touched: {resized_moved} instances were both resized and moved, and count once as resized")
print(f"eco_touched: {total} of {len(base)} instances touched, {share:.3f}%, against {args.max_share:g}% at most")
for change in other[:args.examples * 4]:
    print(f"eco_touched: not a resize, threshold swap, buffer or move: {change}")
misses = []
if share > args.max_share:
    misses.append(f"{share:.3f}% touched")
if other:
    misses.append(f"{len(other)} {'change' if len(other) == 1 else 'changes'} of other kinds")
print(f"eco_touched: figures in {args.report}")
if misses:
    print(f"eco_touched: MISS, {' and '.join(misses)}")
    sys.exit(1)
print("eco_touched: PASS")
