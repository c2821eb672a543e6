#!/usr/bin/env python3
"""Netlist with one gate altered"""

import argparse
import re
import sys

# Twin of each gate with the same pins and the output inverted
TWINS = [
    (r"(BUF|HB)\w*", "INVx2"),
    (r"INV\w*", "BUFx2"),
    (r"AND2\w*", "NAND2x2"),
    (r"NAND2\w*", "AND2x2"),
    (r"OR2\w*", "NOR2x1"),
    (r"NOR2\w*", "OR2x2"),
    (r"XOR2\w*", "XNOR2x1"),
    (r"XNOR2\w*", "XOR2x1"),
    (r"AND3\w*", "NAND3x1"),
    (r"NAND3\w*", "AND3x1"),
    (r"OR3\w*", "NOR3x1"),
    (r"NOR3\w*", "OR3x1"),
    (r"AO21\w*", "AOI21x1"),
    (r"AOI21\w*", "AO21x1"),
    (r"OA21\w*", "OAI21x1"),
    (r"OAI21\w*", "OA21x2"),
    (r"AO22\w*", "AOI22x1"),
    (r"AOI22\w*", "AO22x1"),
    (r"OA22\w*", "OAI22x1"),
    (r"OAI22\w*", "OA22x2"),
]


def fail(message):
    print(f"alter_gate: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("altered")
parser.add_argument("--pin", required=True, help="INSTANCE/PIN whose driver is altered")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()
instance_name, _, pin_name = args.pin.rpartition("/")

# Split the netlist into statements and find the named instance
statements = re.split(r"(?<=;)\n", text)
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+\\?(\S+?)\s*\((.*)\);\s*$", re.S)
net = None
for statement in statements:
    match = instance.match(statement)
    if match and match.group(2) == instance_name:
        pin = re.search(rf"\.{re.escape(pin_name)}\(\s*(\S+?)\s*\)", match.group(3))
        if not pin:
            fail(f"{instance_name} has no pin {pin_name}")
        net = pin.group(1)
        break
if net is None:
    fail(f"no instance {instance_name}")
print(f"alter_gate: {args.pin} reads net {net}")

# Give the driver of that net its inverted twin
driver = re.compile(rf"\.Y\(\s*{re.escape(net)}\s*\)")
for index, statement in enumerate(statements):
    match = instance.match(statement)
    if not match or not driver.search(match.group(3)):
        continue
    master = match.group(1)
    cell = re.match(r"(\w+?)_(ASAP7_75t_\w+)$", master)
    if not cell:
        fail(f"driver {match.group(2)} is a {master}, not a library gate")
    twin = next((twin for pattern, twin in TWINS if re.fullmatch(pattern, cell.group(1))), None)
    if twin is None:
        fail(f"driver {match.group(2)} is a {master}, which has no inverted twin here")
    statements[index] = statement.replace(master, f"{twin}_{cell.group(2)}", 1)
    print(f"alter_gate: {match.group(2)} changed from {master} to {twin}_{cell.group(2)}")
    break
else:
    fail(f"no gate drives {net}")

with open(args.altered, "w") as altered:
    altered.write("\n".join(statements))
print(f"alter_gate: written to {args.altered}")
