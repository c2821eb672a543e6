"""Failing classes of the feasibility sessions in one table"""

import argparse
import re
import sys
from pathlib import Path

CLASSES = {
    "slice": ["slice", "slice_port", "sram"],
    "top": ["spine", "slice_port", "top_port", "sram", "crossing"],
    "flat": ["slice", "slice_port", "spine", "top_port", "sram", "crossing"],
}
UNCERTAINTY = 20.0
GROUPS = [
    ("pair", r"pair_(valid|first|start|count|byte0|byte1|delta|flow|offset)|next_"),
    ("config", r"cfg_"),
    ("event", r"event_"),
    ("control", r"reset|wake|busy"),
    ("scan", r"scan_"),
    ("pair", r"pair_credit"),
]


def read_report(path):
    report = {"classes": {}, "paths": [], "pins": {}}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "view":
            report.update(view=words[1], check=words[3], corner=words[5], period=float(words[7]))
        elif words[0] == "total":
            report["total"] = (float(words[2]), float(words[4]), int(words[6]))
        elif words[0] == "class":
            name = words[1].removeprefix("hold_")
            report["classes"][name] = (float(words[3]), float(words[5]), int(words[7]))
        elif words[0] in ("worst", "judged"):
            report["paths"].append(line)
        elif words[0] == "pin_slack":
            budget = float(words[5]) if len(words) > 5 else None
            report["pins"][words[1]] = (words[2], float(words[3]), budget)
        elif words[0] == "complete":
            report["complete"] = True
    return report


def group_of(port):
    for group, pattern in GROUPS:
        if re.match(pattern, port):
            return group
    return "other"


def spine_needs(slice_report, top_report):
    """The port budget that makes the slice's own check give the top's slack at each pin"""
    needs = {}
    for name, (direction, top_slack, _) in top_report["pins"].items():
        port = name.split("/", 1)[1]
        if port not in slice_report["pins"]:
            continue
        _, slice_slack, budget = slice_report["pins"][port]
        need = budget + slice_slack - top_slack
        key = (direction, group_of(port))
        if key not in needs or need > needs[key][0]:
            needs[key] = (need, name, budget, slice_slack, top_slack)
    return needs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", type=Path)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    missing = []
    reports = {}
    for path in args.reports:
        session = path.stem
        if not path.exists():
            missing.append(session)
            continue
        report = read_report(path)
        if not report.get("complete"):
            missing.append(session)
            continue
        reports[session] = report

    # Classes of each session
    lines.append(f"{'session':22} {'class':12} {'WNS ps':>9} {'TNS ps':>11} {'endpoints':>9}")
    for session, report in reports.items():
        for name in CLASSES[report["view"]]:
            wns, tns, count = report["classes"].get(name, (0.0, 0.0, 0))
            label = f"hold/{name}" if report["check"] == "hold" else name
            lines.append(f"{session:22} {label:12} {wns:9.1f} {tns:11.1f} {count:9d}")
        wns, tns, count = report["total"]
        lines.append(f"{session:22} {'all':12} {wns:9.1f} {tns:11.1f} {count:9d}")
    for session in missing:
        lines.append(f"{session:22} {'none':12} {'MISS':>9}")

    # Named and worst paths
    lines.append("")
    for session, report in reports.items():
        for path in report["paths"]:
            lines.append(f"{session}: {path}")

    # The spine's side of each slice port group
    slice_report = reports.get("slice_func_setup")
    top_report = reports.get("top_func_setup")
    if slice_report and top_report:
        period = top_report["period"]
        lines.append("")
        lines.append(f"Port budget that the routed top needs at {period:.0f} ps, worst of the four slices")
        lines.append(f"{'direction':9} {'group':8} {'spine ps':>9} {'slice ps':>9} {'budget':>7} {'slice slack':>11} "
                     f"{'top slack':>9}  pin")
        needs = spine_needs(slice_report, top_report)
        for (direction, group), (need, name, budget, slice_slack, top_slack) in sorted(needs.items()):
            lines.append(f"{direction:9} {group:8} {need:9.1f} {period - UNCERTAINTY - need:9.1f} {budget:7.1f} "
                         f"{slice_slack:11.1f} {top_slack:9.1f}  {name}")
    elif "slice_func_setup" in missing or "top_func_setup" in missing:
        lines.append("")
        lines.append("Port budget not derived: a function-mode setup session of the slice or the top is missing")

    text = "\n".join(lines) + "\n"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(text, end="")
    if missing:
        print(f"feasibility: {len(missing)} sessions left no report: {' '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
