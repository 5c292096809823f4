#!/usr/bin/env python3
"""Compare dwh_top's port slacks through its Liberty view with flat timing of both levels.

Flat timing comes twice: as sign-off times it, with clock reconvergence
pessimism removal (CRPR), and once without it. A Liberty view holds no clock
tree, so it can't earn that credit; the view is held to two bars:

* optimism: the view's slack may exceed flat timing's (with CRPR) by at most
  --optimism-limit, since integration would otherwise accept a path that fails;
* model error: the view's slack may differ from flat timing without CRPR, the
  same analysis the view can hold, by at most --model-limit either way.

A port whose only bound in the SDC is ``set_max_delay -ignore_clock_latency
-from [get_ports NAME]`` is not represented: the view's arcs already hold the
tree's latency, which such a bound cannot take off again. Those ports are
found in the SDC, listed with both slacks, and judged by neither bar.
"""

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

# A latency-free bound from one port, as the SDC writes it on one line
LATENCY_FREE_BOUND = re.compile(
    r"^\s*set_max_delay\b(?=.*\s-ignore_clock_latency\b).*\s-from\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]")


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def fail(message):
    sys.exit(f"handoff_compare_timing: {message}")


def read_ports(path, view, crpr):
    ports = {}
    references = []
    header = {}
    text = Path(path).read_text() if Path(path).is_file() else fail(f"{path} is missing")
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("corner", "view", "crpr") and len(fields) == 2:
            header[fields[0]] = fields[1]
        elif fields[0] == "reference" and len(fields) == 5:
            references.append(fields[1:])
        elif fields[0] == "port" and len(fields) == 5:
            _, port, direction, setup, hold = fields
            try:
                ports[port] = (direction, None if setup == "-" else float(setup),
                               None if hold == "-" else float(hold))
            except ValueError:
                fail(f"{path}:{number}: can't read {line!r}")
        else:
            fail(f"{path}:{number}: can't read {line!r}")
    if header.get("view") != view:
        fail(f"{path} is not a {view} timing file")
    if crpr is not None and header.get("crpr") != crpr:
        fail(f"{path} was timed with crpr {header.get('crpr')}, expected {crpr}")
    if not ports:
        fail(f"{path} has no ports")
    return header, references, ports


def latency_free_ports(sdc):
    path = Path(sdc)
    if not path.is_file():
        fail(f"{sdc} is missing")
    found = set()
    for line in path.read_text().splitlines():
        match = LATENCY_FREE_BOUND.match(line)
        if match:
            found.add(match.group(1))
    return found


def span(values):
    if not values:
        return f"{'-':>15}"
    return f"{min(values)[0]:+7.1f}..{max(values)[0]:+.1f}".rjust(15)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flat", required=True, help="flat timing with CRPR, as sign-off times it")
    parser.add_argument("--flat-no-crpr", required=True, help="flat timing without CRPR")
    parser.add_argument("--model", required=True, help="timing through the Liberty view")
    parser.add_argument("--sdc", required=True, help="the SDC all three were timed with")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--optimism-limit", type=float, required=True, help="ps the view may read better than flat")
    parser.add_argument("--model-limit", type=float, required=True, help="ps the view may differ from flat without CRPR")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flat_header, references, flat = read_ports(args.flat, "flat", "1")
    bare_header, _, bare = read_ports(args.flat_no_crpr, "flat", "0")
    model_header, _, model = read_ports(args.model, "model", None)
    for header in (flat_header, bare_header, model_header):
        if header.get("corner") != args.corner:
            fail(f"expected corner {args.corner}, found {header.get('corner')}")
    unrepresented = latency_free_ports(args.sdc)

    problems = []
    groups = {}
    largest = {}
    excluded = []

    def note_largest(kind, value, port, check, flat_slack, model_slack):
        if kind not in largest or abs(value) > abs(largest[kind][0]):
            largest[kind] = (value, port, check, flat_slack, model_slack)

    for port in sorted(set(flat) | set(bare) | set(model)):
        if port not in flat or port not in bare or port not in model:
            problems.append(f"{port} is not timed in all three runs")
            continue
        direction = flat[port][0]
        if port in unrepresented:
            excluded.append((port, direction, flat[port], model[port]))
            continue
        group = groups.setdefault((group_of(port), direction),
                                  {"ports": 0, "untimed": 0, "setup": [], "hold": [], "error": [], "crpr": []})
        group["ports"] += 1
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, bare_slack, model_slack = flat[port][index], bare[port][index], model[port][index]
            if flat_slack is None and bare_slack is None and model_slack is None:
                group["untimed"] += 1
                continue
            if flat_slack is None or bare_slack is None or model_slack is None:
                problems.append(f"{port} {check}: flat {flat_slack}, flat without CRPR {bare_slack}, "
                                f"Liberty view {model_slack}")
                continue
            difference = model_slack - flat_slack
            error = model_slack - bare_slack
            credit = flat_slack - bare_slack
            group[check].append((difference, port))
            group["error"].append((error, port))
            group["crpr"].append((credit, port))
            note_largest("difference", difference, port, check, flat_slack, model_slack)
            note_largest("error", error, port, check, bare_slack, model_slack)
            if difference > args.optimism_limit:
                problems.append(f"{port} {check}: Liberty view {model_slack:.1f} ps reads {difference:.1f} ps "
                                f"better than flat {flat_slack:.1f}")
            if abs(error) > args.model_limit:
                problems.append(f"{port} {check}: Liberty view {model_slack:.1f} ps differs by {error:+.1f} ps "
                                f"from flat without CRPR {bare_slack:.1f}")
            if credit < -0.5:
                problems.append(f"{port} {check}: flat timing reads {-credit:.1f} ps worse with CRPR than without")

    lines = [f"corner {args.corner}, {args.sdc}; view minus flat slack (ps); bars: optimism "
             f"{args.optimism_limit:g} against flat, model error {args.model_limit:g} against flat without CRPR"]
    for clock, pin, early, late in references:
        lines.append(f"reference {clock}: {pin}, arrival {float(early):.1f} to {float(late):.1f} ps")
    lines.append(f"{'group':12} {'dir':6} {'ports':>5} {'untimed':>7} {'setup':>15} {'hold':>15} "
                 f"{'model error':>15} {'CRPR credit':>15}")
    for (name, direction), group in sorted(groups.items()):
        lines.append(f"{name:12} {direction:6} {group['ports']:5} {group['untimed']:7} {span(group['setup'])} "
                     f"{span(group['hold'])} {span(group['error'])} {span(group['crpr'])}")
    for port, direction, flat_values, model_values in excluded:
        cells = []
        for index, check in ((1, "setup"), (2, "hold")):
            flat_slack, model_slack = flat_values[index], model_values[index]
            if flat_slack is None and model_slack is None:
                cells.append(f"{check} untimed")
            else:
                difference = ("" if flat_slack is None or model_slack is None
                              else f", difference {model_slack - flat_slack:+.1f}")
                cells.append(f"{check} flat {flat_slack}, view {model_slack}{difference}")
        lines.append(f"not represented {port} {direction} (latency-free set_max_delay in the SDC): {'; '.join(cells)}")
    if "difference" not in largest:
        problems.append("no port was timed in all three runs")
    else:
        for kind, label in (("difference", "flat"), ("error", "flat without CRPR")):
            value, port, check, flat_slack, model_slack = largest[kind]
            lines.append(f"largest difference from {label}: {value:+.1f} ps at {port} {check} "
                         f"({label} {flat_slack:.1f}, Liberty view {model_slack:.1f})")
    lines.extend(f"mismatch {problem}" for problem in problems)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("mismatch")))
    if problems:
        for problem in problems[:20]:
            print(f"mismatch {problem}")
        fail(f"{len(problems)} mismatches at {args.corner}")
    print(f"timing check passed at {args.corner}")


if __name__ == "__main__":
    main()
