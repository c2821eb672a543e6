#!/usr/bin/env python3
"""Netlist copy for the equivalence check"""

import argparse
import fnmatch
import re
import sys


def fail(message):
    print(f"equiv_netlist: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--physical", action="append", default=[])
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# Find the top module
module = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
if not module:
    fail(f"no module {args.top} in {args.netlist}")
end = text.find("\nendmodule", module.end())
if end < 0:
    fail(f"module {args.top} has no endmodule")
head, body, tail = text[:module.start()], text[module.start():end], text[end:]

# Take each removed port out of the header and declare it as a wire
ports = [port.strip() for port in module.group(1).split(",")]
for name in args.remove_port:
    if name not in ports:
        fail(f"{args.top} has no port {name}")
    ports.remove(name)
    body, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                          rf"\1wire\2{name};", body, flags=re.M)
    if count != 1:
        fail(f"found {count} output declarations of {name}")
    print(f"equiv_netlist: port {name} made a wire")
header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
body = header + body[module.end() - module.start():]

# Drop physical cells, which have no pins to compare
dropped = 0
kept = []
statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[\w$\[\]]+)\s*\((.*?)\);\s*$", re.S)
for line in re.split(r"(?<=;)\n", body):
    match = statement.match(line)
    if match and any(fnmatch.fnmatch(match.group(1), pattern) for pattern in args.physical):
        if match.group(3).strip():
            fail(f"physical cell {match.group(2).strip()} ({match.group(1)}) has connections")
        dropped += 1
        continue
    kept.append(line)
body = "\n".join(kept)

with open(args.copy, "w") as copy:
    copy.write(head + body + tail)

cells = len(re.findall(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+\s|[\w$\[\]]+)\s*\(", body, re.M)) - 1
print(f"equiv_netlist: {cells} cells kept, {dropped} physical cells dropped, written to {args.copy}")
