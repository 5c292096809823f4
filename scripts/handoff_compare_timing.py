#!/usr/bin/env python3
"""Compare dwh_top's port slacks through its Liberty view with flat timing of both levels."""

import argparse
import re
import sys
from pathlib import Path

# Port groups by interface, first match wins
GROUPS = [
    ("link", r"link_"),
    ("fill", r"fill_"),
    ("drain", r"drain_"),
    ("ahb_hresetn", r"ahb_hresetn$"),
    ("ahb", r"ahb_"),
    ("scan fabric", r"scan_(in|out)\[15\]$"),
    ("scan core", r"scan_(in|out)\["),
    ("scan_en", r"scan_en$"),
    ("rst_n", r"rst_n$"),
]


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read_ports(path, view):
    ports = {}
    references = []
    header = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("corner", "view") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "reference" and len(fields) == 5:
            references.append(fields[1:])
        elif fields[0] == "port" and len(fields) == 5:
            _, port, direction, setup, hold = fields
            ports[port] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
        else:
            sys.exit(f"handoff_compare_timing: {path}:{number}: can't read {line!r}")
    if header.get("view") != view:
        sys.exit(f"handoff_compare_timing: {path} is not a {view} timing file")
    if not ports:
        sys.exit(f"handoff_compare_timing: {path} has no ports")
    return header, references, ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--sdc", required=True, help="the SDC both were timed with, named in the report")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest difference allowed, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flat_header, references, flat = read_ports(args.flat, "flat")
    model_header, _, model = read_ports(args.model, "model")
    for header in (flat_header, model_header):
        if header.get("corner") != args.corner:
            sys.exit(f"handoff_compare_timing: expected corner {args.corner}, found {header.get('corner')}")

    problems = []
    groups = {}
    largest = None
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append(f"{port} is timed in one view only")
            continue
        direction = flat[port][0]
        group = groups.setdefault((group_of(port), direction),
                                  {"ports": 0, "untimed": 0, "setup": [], "hold": []})
        group["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat[port][index], model[port][index]
            if flat_slack is None and model_slack is None:
                group["untimed"] += 1
                continue
            if flat_slack is None or model_slack is None:
                problems.append(f"{port} {check}: flat {flat_slack}, Liberty view {model_slack}")
                continue
            difference = model_slack - flat_slack
            group[check].append((difference, port))
            if largest is None or abs(difference) > abs(largest[0]):
                largest = (difference, port, check, flat_slack, model_slack)
            if abs(difference) > args.limit:
                problems.append(f"{port} {check}: flat {flat_slack:.1f}, Liberty view {model_slack:.1f} ps")

    lines = [f"corner {args.corner}, {args.sdc}, Liberty view minus flat slack (ps), limit {args.limit:g}"]
    for clock, pin, early, late in references:
        lines.append(f"reference {clock}: {pin}, arrival {float(early):.1f} to {float(late):.1f} ps")
    lines.append(f"{'group':12} {'dir':6} {'ports':>5} {'untimed':>7} {'setup min':>9} {'setup max':>9} "
                 f"{'hold min':>9} {'hold max':>9}  worst port")
    for (name, direction), group in sorted(groups.items()):
        cells = []
        worst = None
        for check in ("setup", "hold"):
            values = group[check]
            if values:
                cells += [f"{min(values)[0]:9.1f}", f"{max(values)[0]:9.1f}"]
                candidate = max(values, key=lambda item: abs(item[0]))
                if worst is None or abs(candidate[0]) > abs(worst[0]):
                    worst = (candidate[0], candidate[1], check)
            else:
                cells += [f"{'-':>9}", f"{'-':>9}"]
        lines.append(f"{name:12} {direction:6} {group['ports']:5} {group['untimed']:7} {' '.join(cells)}  "
                     + (f"{worst[1]} {worst[2]} {worst[0]:+.1f}" if worst else "-"))
    if largest is None:
        problems.append("no port was timed in both views")
    else:
        lines.append(f"largest difference {largest[0]:+.1f} ps at {largest[1]} {largest[2]} "
                     f"(flat {largest[3]:.1f}, Liberty view {largest[4]:.1f})")
    lines.extend(f"mismatch {problem}" for problem in problems)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("mismatch")))
    if problems:
        for problem in problems[:20]:
            print(f"mismatch {problem}")
        sys.exit(f"handoff_compare_timing: {len(problems)} ports differ by more than {args.limit:g} ps or in what is timed")
    print(f"timing check passed at {args.corner}")


if __name__ == "__main__":
    main()
