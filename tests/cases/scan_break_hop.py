#!/usr/bin/env python3
"""Netlist with one broken scan hop"""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(name):
    plain = name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain) else "\\" + plain + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--chain", default="0")
    args = parser.parse_args()

    # Pick two neighbours in the middle of the chain
    flops = [line.split("\t")[3] for line in args.chains.read_text().splitlines()[1:]
             if line.split("\t")[0] == args.chain]
    if len(flops) < 4:
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    position = len(flops) // 2
    names = flops[position:position + 2]

    # Swap their scan inputs
    # The first then shifts its own output, and the chain skips it.
    text = args.netlist.read_text()
    spans = []
    for name in names:
        found = re.search(re.escape(verilog_name(name)) + r"\s*\((?:[^;]*?)\.SI\((?P<net>[^)]*)\)", text)
        if found is None:
            sys.exit(f"no scan input of {name} in {args.netlist}")
        spans.append((found.start("net"), found.end("net"), found.group("net")))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"broken hop: chain {args.chain} positions {position} and {position + 1} swap scan inputs {net_a} and {net_b}")


if __name__ == "__main__":
    main()
