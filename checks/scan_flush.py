#!/usr/bin/env python3
"""Scan flush of a laid-out netlist"""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
FALLING_FLOP = re.compile(r"^SDFLx")
CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")


class NetlistError(Exception):
    pass


def log(message):
    print(message, flush=True)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append(match.group(kind))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self.loads = None
        self.outputs = None

    def bits(self, name):
        """Bits of a whole signal, most significant first"""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        return [bit for name, (kind, _) in self.ports.items() if kind == direction for bit in self.bits(name)]

    def build_loads(self):
        self.loads = {}
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                for offset, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((instance, pin, offset))
        for left, right in self.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append((None, target, 0))
        self.outputs = {bit for bit in self.port_bits("output") if bit.startswith("scan_out")}


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected '{expected}' at token {self.index}, found '{token}'")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if width is not None:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = (token, width)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                module.instances.append(self.instance(module, token))

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master}")
        name = self.take()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return Instance(master, name, pins)

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = self.expression(module)
            while self.take() == ",":
                bits += self.expression(module)
            return bits
        if token[0].isdigit() or token[0] == "'":
            return [f"const:{token}"]
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


def read_netlist(path):
    if not path.is_file():
        raise NetlistError(f"no netlist {path}")
    started = time.time()
    modules = Parser(tokenize(path.read_text(), path), path).modules()
    cells = sum(len(module.instances) for module in modules.values())
    log(f"read {path}: {len(modules)} modules, {cells} instances in {time.time() - started:.1f} s")
    return modules


def plain_name(name):
    """Instance name without escapes, as the chain table and the netlist both give it"""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_chains(path):
    if not path.is_file():
        raise NetlistError(f"no chain table {path}")
    chains = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "clock", "position", "instance"]:
        raise NetlistError(f"{path}: the header is not 'chain clock position instance'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise NetlistError(f"{path}:{number}: {len(fields)} fields")
        chain, clock, position, instance = fields
        entry = chains.setdefault(int(chain), {"clock": clock, "flops": []})
        if entry["clock"] != clock or int(position) != len(entry["flops"]):
            raise NetlistError(f"{path}:{number}: position {position} of chain {chain} is out of order")
        entry["flops"].append(plain_name(instance))
    return chains


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def pin_bit(module, instance, pin, index):
    """Net on bit `index` of a block pin, given the block's own declaration"""
    bits = instance.pins.get(pin, [])
    msb, lsb = module.widths.get(pin, (0, 0))
    offset = msb - index if msb >= lsb else index - msb
    return bits[offset] if 0 <= offset < len(bits) else None


class Tracer:
    """Follows each chain through buffers, inverters and blocks"""

    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        for module in modules.values():
            module.build_loads()

    def reach(self, module, net):
        """Scan loads that a net reaches through buffers and inverters"""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, inverted = queue.pop()
            if net in module.outputs:
                found.append(("out", net, inverted))
            for instance, pin, offset in module.loads.get(net, []):
                following = None
                flip = False
                if instance is None:
                    following = pin
                elif instance.master in self.modules:
                    if pin == "scan_in":
                        block = self.modules[instance.master]
                        msb, lsb = block.widths.get(pin, (0, 0))
                        index = msb - offset if msb >= lsb else msb + offset
                        found.append(("block", (instance, index), inverted))
                elif SCAN_FLOP.match(instance.master):
                    if pin == "SI":
                        found.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
                    following = instance.pins.get("Y", [None])[0]
                    flip = bool(INVERTER.match(instance.master))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inverted ^ flip))
        return found

    def walk(self, start):
        """Flops from a top scan input to the scan output that it reaches"""
        module = self.modules[self.top]
        scope = ""
        stack = []
        net = start
        flops = []
        inversions = 0
        falling = 0
        visited = set()
        while True:
            found = self.reach(module, net)
            if len(found) != 1:
                where = f"after {flops[-1]}" if flops else f"from {start}"
                what = "nothing" if not found else f"{len(found)} scan loads"
                return flops, None, inversions, falling, f"{what} {where}"
            kind, target, inverted = found[0]
            inversions += inverted

            # Step through a flop, into a block or out of one
            if kind == "flop":
                if (scope, target.name) in visited:
                    return flops, None, inversions, falling, f"the chain loops back to {target.name}"
                visited.add((scope, target.name))
                flops.append(scope + plain_name(target.name))
                inversions += 1
                falling += bool(FALLING_FLOP.match(target.master))
                net = target.pins.get("QN", [None])[0]
                if net is None:
                    return flops, None, inversions, falling, f"{flops[-1]} drives nothing"
            elif kind == "block":
                instance, index = target
                stack.append((module, instance, scope))
                module = self.modules[instance.master]
                scope += plain_name(instance.name) + "/"
                net = f"scan_in[{index}]"
            elif not stack:
                return flops, target, inversions, falling, None
            else:
                block = module
                module, instance, scope = stack.pop()
                net = pin_bit(block, instance, "scan_out", port_index(target))
                if net is None:
                    return flops, None, inversions, falling, f"{target} of {instance.name} is open"


def build_cells(model_dir, masters, own_modules, out_path):
    """Cell models for every threshold voltage, renamed from the kit's RVT set"""
    kit = {}
    primitives = {}
    block = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*(endmodule|endprimitive)", re.M | re.S)
    files = sorted(model_dir.glob("asap7sc7p5t_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {model_dir}")
    for path in files:
        for match in block.finditer(path.read_text()):
            kind, name = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(name, match.group(0))
            else:
                kit.setdefault(name, match.group(0))
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    missing = []
    for master, connected in sorted(masters.items()):
        if master in own_modules:
            continue
        parts = CELL_NAME.match(master)
        source = f"{parts.group('base')}_ASAP7_75t_R" if parts else None
        if source in kit:
            text = re.sub(rf"\bmodule\s+{source}\b", f"module {master}", kit[source], count=1)
            lines += ["`celldefine", text, "`endcelldefine", ""]
        elif not connected:
            lines += [f"module {master};", "endmodule", ""]
        else:
            missing.append(master)
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))
    out_path.write_text("\n".join(lines) + "\n")


def write_dut(module, clocks, ties, path):
    lines = [f"{module.name} dut ("]
    pins = []
    for name, (direction, width) in module.ports.items():
        if name in clocks:
            value = "shift_clock"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif name in ties:
            value = f"1'b{ties[name]}" if width is None else f"'{ties[name]}"
        elif direction == "input":
            value = "'0" if width is not None else "1'b0"
        else:
            value = ""
        pins.append(f"  .{name}({value})")
    lines.append(",\n".join(pins))
    lines.append(");")
    path.write_text("\n".join(lines) + "\n")


def run_simulation(command, work, timeout):
    """Status of the simulator, or None after a time-out, and its wall time"""
    started = time.time()
    with open(work / "sim.log", "w") as log_file:
        process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            try:
                os.killpg(process.pid, signal.SIGKILL)
            except ProcessLookupError:
                pass

        watchdog = threading.Timer(timeout, stop)
        watchdog.start()
        for line in process.stdout:
            log_file.write(line)
            if line.startswith("scan flush:"):
                log(line.rstrip())
        status = process.wait()
        watchdog.cancel()
    return (None if expired.is_set() else status), time.time() - started


def measure_lag(outputs, inputs, window):
    """Lags and polarities at which a scan output repeats its input"""
    cycles = len(outputs)
    flipped = ["1" if bit == "0" else "0" for bit in inputs]
    found = []
    for lag in range(cycles - window + 1):
        for inverted, wanted in ((False, inputs), (True, flipped)):
            if all(outputs[cycle] == wanted[cycle - lag] for cycle in range(lag, cycles)):
                found.append((lag, inverted))
    return found


def instance_master(module, scope):
    for instance in module.instances:
        if plain_name(instance.name) == scope:
            return instance.master
    raise NetlistError(f"no instance {scope}")


def trace_ports(modules, top_name, tables, failures):
    """Chain, expected length and polarity of each scan input"""
    top = modules[top_name]
    tracer = Tracer(modules, top_name)
    first_flops = {}
    for name, table in tables.items():
        for chain, entry in table.items():
            first_flops[(name, entry["flops"][0])] = (chain, entry)
    rows = []
    reached = set()
    for port in range(len(top.bits("scan_in"))):
        flops, end, inversions, falling, error = tracer.walk(f"scan_in[{port}]")
        log(f"trace scan_in[{port}]: {len(flops)} flops, {inversions} inversions, to {end or 'nowhere'}")
        row = {"port": port, "chain": None, "length": 0, "inverts": False, "clock": "-"}
        rows.append(row)

        # Name the chain by its first flop
        scope, _, first = flops[0].rpartition("/") if flops else ("", "", "")
        owner = instance_master(top, scope) if scope else top_name
        if (owner, first) not in first_flops:
            failures.append(f"scan_in[{port}] reaches no first flop of a chain table" + (f" ({error})" if error else ""))
            continue
        chain, entry = first_flops[(owner, first)]
        label = scope or owner
        reached.add((label, chain))
        expected = [f"{scope}/{flop}" if scope else flop for flop in entry["flops"]]
        row.update(chain=f"{label} {chain}", length=len(expected), clock=entry["clock"])
        row["inverts"] = bool(inversions % 2) if error is None else bool(len(expected) % 2)

        # Compare the traced chain with its table
        if falling:
            failures.append(f"scan_in[{port}] passes {falling} falling-edge flops, which the bench does not time")
        if error is not None:
            failures.append(f"scan_in[{port}] trace stops after {len(flops)} flops: {error}")
        elif end != f"scan_out[{port}]":
            failures.append(f"scan_in[{port}] ends at {end}")
        if flops != expected:
            differ = next((index for index, (a, b) in enumerate(zip(flops, expected)) if a != b),
                          min(len(flops), len(expected)))
            failures.append(f"scan_in[{port}] trace leaves chain {label} {chain} at position {differ}")

    # Check that every chain of the level and of its blocks is reached
    owners = {top_name: top_name}
    owners.update((plain_name(instance.name), instance.master) for instance in top.instances
                  if instance.master in tables)
    for label, name in owners.items():
        for chain in sorted(tables[name]):
            if (label, chain) not in reached:
                failures.append(f"chain {chain} of {label} is reached from no scan input")
    return rows


def write_bench(args, modules, rows, clocks, ties, work):
    """Cell models, bench includes, stimulus and expected chains; returns each chain's sequence"""
    own_modules = set()
    for path in args.sram:
        own_modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    masters = {}
    for module in modules.values():
        for instance in module.instances:
            if instance.master not in modules:
                connected = any(instance.pins.values())
                masters[instance.master] = masters.get(instance.master, False) or connected
    build_cells(args.cell_models, masters, own_modules, work / "cells.v")

    # Draw a sequence a chain, longer than the longest chain by the margin
    width = len(rows)
    cycles = max(row["length"] for row in rows) + args.margin
    generator = random.Random(args.seed)
    sequences = [[str(generator.getrandbits(1)) for _ in range(cycles)] for _ in range(width)]
    with open(work / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(sequences[port][cycle] for port in reversed(range(width))) + "\n")
    with open(work / "chains.txt", "w") as chains:
        for row in rows:
            chains.write(f"{row['port']} {row['length']} {int(row['inverts'])}\n")

    # Write the includes and the file list
    (work / "scan_flush_setup.svh").write_text("\n".join([
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int SHIFT_CYCLES = {cycles};",
        f"localparam real SHIFT_PERIOD = {args.period};",
        f'localparam string STIMULUS_FILE = "{work / "stimulus.mem"}";',
        f'localparam string CHAINS_FILE = "{work / "chains.txt"}";',
        f'localparam string DUMP_FILE = "{work / "dump.txt"}";',
    ]) + "\n")
    write_dut(modules[args.top], set(clocks), ties, work / "scan_flush_dut.svh")
    sources = [work / "cells.v", *[path.resolve() for path in args.sram], args.netlist.resolve(),
               *[path.resolve() for path in args.block_netlist], args.bench.resolve()]
    (work / "files.f").write_text(f"+incdir+{work}\n" + "\n".join(str(path) for path in sources) + "\n")
    return sequences


def judge(rows, sequences, dump_path, margin, failures):
    """Measure each chain from the recorded scan outputs; returns the chains that passed"""
    width = len(rows)
    cycles = len(sequences[0])
    samples = dump_path.read_text().split() if dump_path.is_file() else []
    if len(samples) != cycles + 1 or samples[-1] != "end" or any(len(line) != width for line in samples[:-1]):
        failures.append(f"{dump_path} holds no complete record of {cycles} cycles")
        samples = []
    log(f"{'port':12} {'clock':6} {'chain':16} {'table':>6} {'measured':>9} {'inverts':>8} {'known':>6}  result")
    passed = 0
    for row in rows:
        port = row["port"]
        outputs = [line[width - 1 - port] for line in samples[:-1]]
        known = next((cycle for cycle, bit in enumerate(outputs) if bit in "01"), None)
        lags = measure_lag(outputs, sequences[port], margin // 2) if outputs else []
        reasons = []
        if row["chain"] is None:
            reasons.append("no chain")
        if not outputs:
            reasons.append("no record")
        elif known is None or known > row["length"]:
            reasons.append("unknown")
        elif known == 0 and row["length"] > 0:
            reasons.append("known at start")
        elif known < row["length"]:
            reasons.append("known early")
        if len(lags) != 1:
            reasons.append("no lag" if not lags else "several lags")
        else:
            lag, inverted = lags[0]
            if lag != row["length"]:
                reasons.append("length")
            if inverted != row["inverts"]:
                reasons.append("polarity")
        if any(bit not in "01" for bit in outputs[row["length"]:]):
            reasons.append("unknown after fill")
        measured = str(lags[0][0]) if len(lags) == 1 else "-"
        inverts = ("yes" if lags[0][1] else "no") if len(lags) == 1 else "-"
        result = "FAIL " + ", ".join(reasons) if reasons else "pass"
        passed += not reasons
        if reasons:
            failures.append(f"scan_out[{port}]: {result}")
        log(f"{f'scan_out[{port}]':12} {row['clock']:6} {row['chain'] or '-':16} {row['length']:>6} {measured:>9} "
            f"{inverts:>8} {known if known is not None else '-':>6}  {result}")
    return passed


def flush(args):
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("dump.txt", "sim.log"):
        (work / stale).unlink(missing_ok=True)
    failures = []

    # Read the netlists and chain tables
    modules = read_netlist(args.netlist)
    for path in args.block_netlist:
        for name, module in read_netlist(path).items():
            modules.setdefault(name, module)
    if args.top not in modules:
        raise NetlistError(f"{args.netlist} has no module {args.top}")
    top = modules[args.top]
    if "scan_in" not in top.widths or top.widths["scan_in"][1] != 0:
        raise NetlistError(f"{args.top} has no scan_in bus down to bit 0")
    tables = {args.top: read_chains(args.chains)}
    for entry in args.block_chains:
        name, _, path = entry.partition("=")
        tables[name] = read_chains(Path(path))

    # Run every clock and hold every reset inactive
    design = json.loads(args.design.read_text())
    clocks = [clock["port"] for clock in design["clocks"]]
    ties = {}
    for reset in [design["reset"], *design.get("more_resets", [])]:
        ties[reset["port"]] = "1" if reset["active"] == "low" else "0"
    ties.update(entry.split("=", 1) for entry in args.tie)
    for port in [*clocks, *ties]:
        if port not in top.ports:
            failures.append(f"{args.top} has no port {port}")
    for name, table in tables.items():
        for chain, entry in sorted(table.items()):
            if entry["clock"] not in clocks:
                failures.append(f"chain {chain} of {name} shifts on {entry['clock']}, which the bench does not drive")

    rows = trace_ports(modules, args.top, tables, failures)
    sequences = write_bench(args, modules, rows, clocks, ties, work)

    # Shift every chain at once
    log(f"simulate {args.top}: {len(rows)} chains, {len(sequences[0])} cycles, log in {work / 'sim.log'}")
    status, seconds = run_simulation(shlex.split(args.sim) + [str(work / "files.f")], work, args.timeout)
    log(f"simulation ended after {seconds:.0f} s with status {status}")
    if status is None:
        failures.append(f"the simulation ran past {args.timeout} s")
    elif status != 0:
        failures.append(f"the simulation exited with {status}")

    passed = judge(rows, sequences, work / "dump.txt", args.margin, failures)
    for failure in failures:
        log(f"miss: {failure}")
    log(f"scan flush {args.top}: {passed} passed, {len(rows) - passed} failed, in {seconds:.0f} s of simulation")
    log(f"scan flush {args.top}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--block-netlist", action="append", default=[], type=Path)
    parser.add_argument("--block-chains", action="append", default=[], help="MODULE=TABLE")
    parser.add_argument("--cell-models", required=True, type=Path)
    parser.add_argument("--sram", nargs="+", default=[], type=Path)
    parser.add_argument("--bench", required=True, type=Path)
    parser.add_argument("--design", required=True, type=Path, help="design description with clocks and resets")
    parser.add_argument("--tie", action="append", default=[], help="PORT=0|1")
    parser.add_argument("--sim", required=True, help="command that simulates the file list given after it")
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Count an input that cannot be read, or a simulator that cannot start, as a failure
    try:
        return flush(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        log(f"scan flush {args.top}: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
