#!/usr/bin/env python3
# Hand-off folder check

import argparse
import gzip
import os
import re
import sys

parser = argparse.ArgumentParser(description="Check that a hand-off folder holds every view of a level, that each SDC stands alone and that the views name one top cell.")
parser.add_argument("folder", help="hand-off folder")
parser.add_argument("--top", required=True, help="the level's top cell")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
args = parser.parse_args()

faults = []


def fault(message):
    faults.append(message)
    print(f"handoff_check: {message}")


def path_of(name):
    return os.path.join(args.folder, name)


# List the views
top = args.top
views = {"gds": f"{top}.gds", "lef": f"{top}.lef", "netlist": f"{top}.v"}
for corner in args.corners:
    views[f"liberty {corner}"] = f"{top}_{corner}.lib"
    views[f"spef {corner}"] = f"{top}_{corner}.spef"
for mode in args.modes:
    views[f"sdc {mode}"] = f"{top}.{mode}.sdc"

# Check that each view is there
print(f"handoff_check: {len(views)} views of {top} in {args.folder}")
present = {}
for view, name in views.items():
    if not os.path.isfile(path_of(name)):
        fault(f"{view}: {name} is missing")
    elif os.path.getsize(path_of(name)) == 0:
        fault(f"{view}: {name} is empty")
    else:
        present[view] = path_of(name)


def commands(text):
    """Whole Tcl commands of a file, with continued lines joined and comments left out."""
    found = []
    command = ""
    for number, line in enumerate(text.splitlines(), 1):
        if not command:
            start = number
        if line.endswith("\\"):
            command += line[:-1] + " "
            continue
        command += line
        if command.strip() and not command.lstrip().startswith("#"):
            found.append((start, command.strip()))
        command = ""
    return found


def words(command):
    """Tcl words of a command, with bracketed and braced words kept whole."""
    found = []
    word = ""
    depth = 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if word:
        found.append(word)
    return found


def substitutions(command):
    """Variable references outside braces, which a stand-alone file can't resolve."""
    found = []
    depth = 0
    for index, char in enumerate(command):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "$" and depth == 0 and re.match(r"[A-Za-z_:{]", command[index + 1:index + 2]):
            found.append(re.match(r"\$[A-Za-z_:{][A-Za-z0-9_:}()]*", command[index:]).group(0))
    return found


# Options of the port delay commands, with and without a value
DELAY_VALUED = {"-clock", "-reference_pin"}
DELAY_FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-clock_fall", "-level_sensitive",
               "-network_latency_included", "-source_latency_included"}
NUMBER = re.compile(r"[-+]?[0-9]*\.?[0-9]+(e[-+]?[0-9]+)?$", re.IGNORECASE)
MACHINE_PATH = re.compile(r"(^|[\s\[{\"])(/[A-Za-z0-9_.-]+){2,}")


def check_sdc(view, path):
    """A handed-off SDC reads no other file, names no machine path and gives every port delay as a value."""
    with open(path) as sdc:
        found = commands(sdc.read())
    delays = 0
    for number, command in found:
        parts = words(command)
        where = f"{view}: line {number}"
        if parts[0] in ("source", "read_sdc", "include", "load", "package"):
            fault(f"{where} reads another file: {command[:100]}")
        if MACHINE_PATH.search(command):
            fault(f"{where} names a machine path: {command[:100]}")
        if "::env" in command:
            fault(f"{where} reads the environment: {command[:100]}")
        variables = substitutions(command)
        if variables:
            fault(f"{where} uses variables, where values must stand: {', '.join(variables)}")
        if parts[0] not in ("set_input_delay", "set_output_delay"):
            continue
        delays += 1
        values = []
        index = 1
        while index < len(parts):
            if parts[index] in DELAY_VALUED:
                index += 2
                continue
            if parts[index] not in DELAY_FLAGS:
                values.append(parts[index])
            index += 1
        if len(values) != 2 or not NUMBER.match(values[0]):
            fault(f"{where} gives no delay value: {command[:100]}")
    if delays == 0:
        fault(f"{view}: no port delay")
    print(f"handoff_check: {view}: {len(found)} commands, {delays} port delays")


def first_match(path, pattern, limit=None):
    """Every first group of a pattern in a text file, reading at most limit lines."""
    opener = gzip.open if path.endswith(".gz") else open
    found = []
    with opener(path, "rt", errors="replace") as text:
        for number, line in enumerate(text):
            if limit is not None and number >= limit:
                break
            match = pattern.match(line)
            if match:
                found.append(match.group(1))
    return found


def gds_tops(path):
    try:
        import klayout.db
    except ImportError:
        fault("gds: the klayout module can't be imported, so the GDS can't be read")
        return []
    layout = klayout.db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


# Check each SDC
for mode in args.modes:
    if f"sdc {mode}" in present:
        check_sdc(f"sdc {mode}", present[f"sdc {mode}"])

# Read the top cell that each view names
names = {}
if "lef" in present:
    names["lef"] = first_match(present["lef"], re.compile(r"^\s*MACRO\s+(\S+)"))
if "gds" in present:
    names["gds"] = gds_tops(present["gds"])
if "netlist" in present:
    modules = first_match(present["netlist"], re.compile(r"^\s*module\s+([A-Za-z_\\][^\s(#;]*)"))
    names["netlist"] = [module for module in modules if module == top] or modules[-1:]
for corner in args.corners:
    if f"liberty {corner}" in present:
        names[f"liberty {corner}"] = first_match(present[f"liberty {corner}"], re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)'))
    if f"spef {corner}" in present:
        names[f"spef {corner}"] = first_match(present[f"spef {corner}"], re.compile(r'^\*DESIGN\s+"?([^"\s]+)"?'), limit=50)

# Compare them with the top, the LEF's and GDS's first
for view, cells in names.items():
    print(f"handoff_check: {view} names {' '.join(cells) or 'no cell'}")
    if cells != [top]:
        fault(f"{view} names {' '.join(cells) or 'no cell'}, not {top} alone")
if "lef" in names and "gds" in names and names["lef"] != names["gds"]:
    fault(f"the LEF names {' '.join(names['lef']) or 'no cell'} and the GDS {' '.join(names['gds']) or 'no cell'}")

if faults:
    print(f"handoff_check: {len(faults)} faults in {args.folder}: FAIL")
    sys.exit(1)
print(f"handoff_check: every view of {top} is there and stands alone: PASS")
