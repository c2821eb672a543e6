#!/usr/bin/env python3
# Activity windows and SAIF checks for the power runs

import argparse
import json
import re
import sys
from pathlib import Path

WINDOW_LINES = {
    "workload": re.compile(r"^workload: traffic from ([\d.]+) ns to ([\d.]+) ns$"),
    "idle": re.compile(r"^idle: quiet from ([\d.]+) ns to ([\d.]+) ns$"),
}
TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()\\])+")
ENGINE = "nfa_engine_tb/dut"
SLICE = "nfa_engine_tb/dut/u_slice0"

# The window closes a little after the printed end, which is rounded to 0.1 ns
END_MARGIN_PS = 50


def fail(message):
    print(f"activity: FAIL {message}")
    sys.exit(1)


def window_line(log, test):
    for line in Path(log).read_text(errors="replace").splitlines():
        match = WINDOW_LINES[test].match(line.strip())
        if match:
            return line.strip(), float(match.group(1)), float(match.group(2))
    return None


# Judge the plain run and write its window in ps
def window(args):
    path = Path(args.log)
    if not path.is_file():
        fail(f"no log {path}")
    text = path.read_text(errors="replace")
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if args.exit_code != 0 or not lines or lines[-1] != "BENCH PASS" or "BENCH FAIL" in text:
        for line in lines[-10:]:
            print(line)
        fail(f"+test={args.test} did not pass (exit code {args.exit_code})")
    found = window_line(path, args.test)
    if not found:
        fail(f"+test={args.test} printed no window")
    _, start, end = found
    if end <= start:
        fail(f"+test={args.test} printed an empty window")
    Path(args.out).write_text(f"{round(start * 1000)} {round(end * 1000) + END_MARGIN_PS}\n")
    print(f"activity: +test={args.test} passed, window from {start:.3f} ns to {end:.3f} ns")


# Read a SAIF file into its header and the nets of each instance path
def read_saif(path):
    tokens = TOKEN.findall(Path(path).read_text(errors="replace"))
    frames = []
    instances = []
    nets = {}
    header = {}
    bad_names = []
    for token in tokens:
        if token == "(":
            frames.append([])
            continue
        if token == ")":
            if not frames:
                fail(f"{path}: unbalanced parentheses")
            frame = frames.pop()
            if not frame:
                continue
            if frame[0] == "INSTANCE":
                instances.pop()
            elif frame[0] in ("DURATION", "TIMESCALE"):
                header[frame[0]] = frame[1:]
            elif frames and frames[-1][:1] == ["NET"]:
                if "/" in frame[0]:
                    bad_names.append("/".join(instances + [frame[0]]))
                values = {child[0]: int(child[1]) for child in frame[1:]
                          if isinstance(child, list) and len(child) == 2 and child[1].isdigit()}
                nets.setdefault("/".join(instances), {})[frame[0]] = values
            elif len(frames) > 1 and frames[-2][:1] == ["NET"]:
                frames[-1].append(frame)
            continue
        if not frames:
            fail(f"{path}: text outside any parentheses")
        frame = frames[-1]
        if frame == ["INSTANCE"]:
            if "/" in token:
                bad_names.append("/".join(instances + [token]))
            instances.append(token)
            nets.setdefault("/".join(instances), {})
        frame.append(token)
    if frames:
        fail(f"{path}: unbalanced parentheses")
    return header, nets, bad_names


def duration_ns(header):
    if "DURATION" not in header or "TIMESCALE" not in header:
        return None
    scale = "".join(header["TIMESCALE"])
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", scale)
    if not match:
        return None
    unit = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)]
    return float(header["DURATION"][0]) * int(match.group(1)) * unit


def totals(nets, prefix):
    count = 0
    toggles = 0
    unknown = 0
    for path, members in nets.items():
        if path == prefix or path.startswith(prefix + "/"):
            for values in members.values():
                count += 1
                toggles += values.get("TC", 0)
                unknown += values.get("TX", 0) > 0
    return count, toggles, unknown


# Check one SAIF file against its window and the clock
def saif(args):
    path = Path(args.saif)
    if not path.is_file():
        fail(f"no SAIF file {path}")
    if args.verdict_log:
        found = window_line(args.verdict_log, args.test)
        if not found:
            fail(f"{args.verdict_log} has no window")
        line, start, end = found
        from_ps, to_ps = round(start * 1000), round(end * 1000) + END_MARGIN_PS
        again = window_line(args.run_log, args.test) if args.run_log else None
        if not again or again[0] != line:
            fail(f"the activity run did not repeat the window of the plain run ({line})")
    else:
        from_ps, to_ps = args.from_ps, args.to_ps
    header, nets, bad_names = read_saif(path)
    misses = []

    # Compare the duration with the window
    window_ns = (to_ps - from_ps) / 1000.0
    length = duration_ns(header)
    if length is None:
        misses.append("no DURATION or TIMESCALE")
    elif abs(length - window_ns) > 0.1:
        misses.append(f"DURATION {length:.3f} ns against a window of {window_ns:.3f} ns")

    # Find both scopes and the clock
    for scope in (ENGINE, SLICE):
        if not nets.get(scope):
            misses.append(f"no nets in {scope}")
    if bad_names:
        misses.append(f"{len(bad_names)} names hold '/', first {bad_names[0]}")
    clock = nets.get(ENGINE, {}).get("clk")
    cycles = window_ns / args.period
    if clock is None:
        misses.append(f"no clk in {ENGINE}")
    elif abs(clock.get("TC", 0) - 2 * cycles) > 4:
        misses.append(f"clk toggles {clock.get('TC', 0)} times, {2 * cycles:.0f} expected in the window")

    stats = {"file": str(path), "window_ns": window_ns, "cycles": cycles}
    for name, scope in (("engine", ENGINE), ("slice", SLICE)):
        count, toggles, unknown = totals(nets, scope)
        stats[name] = {"scope": scope, "nets": count, "toggles": toggles, "unknown_nets": unknown,
                       "rate": toggles / count / cycles if count and cycles else 0.0}
        print(f"activity: {scope}: {count} nets, {toggles} toggles, {stats[name]['rate']:.5f} a net a cycle, "
              f"{unknown} nets unknown for part of the window")
    if misses:
        fail("; ".join(misses))
    if args.stats:
        Path(args.stats).write_text(json.dumps(stats, indent=1) + "\n")
    print(f"activity: PASS {path}, {window_ns:.1f} ns window, {cycles:.0f} clk cycles")


# Tabulate both runs and require the idle slice to switch less than the busy one
def summary(args):
    runs = {}
    for item in args.stats:
        name, _, path = item.partition("=")
        if not Path(path).is_file():
            fail(f"no figures {path}")
        runs[name] = json.loads(Path(path).read_text())
    rows = [f"{'run':<10}{'window':>12}{'cycles':>9}   {'scope':<28}{'nets':>8}{'toggles':>12}{'rate':>10}"]
    for name, stats in runs.items():
        for part in ("engine", "slice"):
            scope = stats[part]
            rows.append(f"{name:<10}{stats['window_ns']:>9.1f} ns{stats['cycles']:>9.0f}   {scope['scope']:<28}"
                        f"{scope['nets']:>8}{scope['toggles']:>12}{scope['rate']:>10.5f}")
    text = "\n".join(rows) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")
    if "idle" in runs and "workload" in runs and runs["idle"]["slice"]["rate"] >= runs["workload"]["slice"]["rate"]:
        fail("the idle slice switches as much as the busy one")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    span = commands.add_parser("window")
    span.add_argument("log")
    span.add_argument("--test", required=True, choices=sorted(WINDOW_LINES))
    span.add_argument("--exit-code", type=int, required=True)
    span.add_argument("--out", required=True)
    check = commands.add_parser("saif")
    check.add_argument("saif")
    check.add_argument("--test", choices=sorted(WINDOW_LINES))
    check.add_argument("--verdict-log")
    check.add_argument("--run-log")
    check.add_argument("--from-ps", type=int)
    check.add_argument("--to-ps", type=int)
    check.add_argument("--period", type=float, required=True)
    check.add_argument("--stats")
    table = commands.add_parser("summary")
    table.add_argument("stats", nargs="+")
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "saif" and not args.verdict_log and (args.from_ps is None or args.to_ps is None):
        parser.error("saif needs --verdict-log or both --from-ps and --to-ps")
    {"window": window, "saif": saif, "summary": summary}[args.command](args)


if __name__ == "__main__":
    main()
