#!/usr/bin/env python3
# Register activity from an RTL SAIF

import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Write the toggles and high time of every signal under each SAIF scope as a Tcl array, "
    "named as the flat netlist names them.")
parser.add_argument("saif", help="SAIF of an RTL run")
parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("SCOPE", "TCL"),
                    help="instance path of a level in the file, such as nfa_engine_tb/dut, and the Tcl file to write")
parser.add_argument("--clock", required=True, help="clock port of each level, whose toggles give the cycles")
args = parser.parse_args()


def fail(message):
    print(f"saif_activity: {message}")
    sys.exit(1)


# Scan the file for instances, signal records and closing brackets
# A name may carry escaped brackets, dots and dividers, which the netlist writes plain.
NAME = r'(?:"[^"]*"|(?:\\.|[^\s()"\\])+)'
SCANNER = re.compile(
    r"\(\s*(?:"
    r"INSTANCE((?:\s+" + NAME + r")+)"
    r"|(?P<group>NET|PORT|SAIFILE)\b"
    r"|(?P<signal>" + NAME + r")\s*(?P<figures>(?:\(\s*[A-Z0-9]+\s+[-+0-9.eE]+\s*\)\s*)+)\)"
    r"|[A-Z_]+[^()]*\)"
    r")|(?P<close>\))")
FIGURE = re.compile(r"\(\s*([A-Z0-9]+)\s+([-+0-9.eE]+)\s*\)")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip('"'))


try:
    with open(args.saif) as handle:
        text = handle.read()
except OSError as error:
    fail(f"can't read {args.saif}: {error.strerror}")
if not re.match(r"\s*\(\s*SAIFILE\b", text):
    fail(f"{args.saif} is no SAIF file")

# Keep the T1 share and the toggles of every signal under each scope
levels = [([part for part in re.split(r"[/.]", scope) if part], scope, tcl) for scope, tcl in args.level]
signals = {scope: {} for scope, _ in args.level}
path = []
stack = []
end_of_last = 0
for match in SCANNER.finditer(text):
    if text[end_of_last:match.start()].strip():
        fail(f"unreadable text near character {end_of_last}: {text[end_of_last:end_of_last + 60]!r}")
    end_of_last = match.end()
    if match.group(1):
        # A cell name may stand ahead of the instance name
        names = re.findall(NAME, match.group(1))
        path.append(plain(names[-1]))
        stack.append("INSTANCE")
    elif match.group("group"):
        stack.append(match.group("group"))
    elif match.group("signal"):
        if not stack or stack[-1] not in ("NET", "PORT"):
            fail(f"a signal record outside a NET or PORT group near character {match.start()}")
        inside = [(wanted, scope) for wanted, scope, _ in levels if path[:len(wanted)] == wanted]
        if not inside:
            continue
        figures = dict(FIGURE.findall(match.group("figures")))
        if "TC" not in figures or "T1" not in figures:
            continue
        total = sum(float(figures.get(part, 0)) for part in ("T0", "T1", "TX"))
        record = (float(figures["TC"]), float(figures["T1"]) / total if total else 0.0)
        for wanted, scope in inside:
            signals[scope][".".join(path[len(wanted):] + [plain(match.group("signal"))])] = record
    elif match.group("close"):
        if not stack:
            fail(f"a closing bracket too many near character {match.start()}")
        if stack.pop() == "INSTANCE":
            path.pop()
if text[end_of_last:].strip() or stack:
    fail(f"{args.saif} ends early or has unreadable text at its end")
del text

# Write each level's signals, with the cycles counted from its clock
for wanted, scope, tcl in levels:
    found = signals[scope]
    if not found:
        fail(f"no signal under the scope {scope} in {args.saif}")
    if args.clock not in found:
        fail(f"no clock {args.clock} under the scope {scope}")
    cycles = found[args.clock][0] / 2.0
    if cycles < 1:
        fail(f"the clock {args.clock} does not toggle under {scope}")
    print(f"saif_activity: {len(found)} signals under {scope}, {cycles:.0f} cycles of {args.clock}")
    with open(tcl, "w") as out:
        out.write(f"set activity_cycles {cycles:.1f}\n")
        out.write("array set activity {\n")
        for name, (toggles, high) in sorted(found.items()):
            if not re.search(r"[{}\\\s]", name):
                out.write(f"  {{{name}}} {{{toggles:.1f} {high:.6f}}}\n")
        out.write("}\n")
