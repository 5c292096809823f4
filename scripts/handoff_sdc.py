#!/usr/bin/env python3
"""Hand-off SDC of dwh_top: one self-contained file a mode, and its checks."""

import argparse
import re
import sys
from pathlib import Path

SOURCE_COMMON = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")
SOURCE_HELPER = re.compile(r"^source /opt/signoff/sdc\.tcl\s*$")
HELPER_CALL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]\s*$")
OUTSIDE = re.compile(r"\bsource\b|at_mean_arrival|mean_clock_arrival|/opt/|\binfo script\b")
WARNING = re.compile(r"\[(WARNING|ERROR) [A-Z]+-\d+\]|^(Warning|Error)\b", re.IGNORECASE)


def fail(message):
    print(f"handoff_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def read_references(path):
    references = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number}: expected clock, pin, mean, early and late, got {line!r}")
        clock, pin, mean, early, late = fields
        references[clock] = {"pin": pin, "mean": float(mean), "early": float(early), "late": float(late)}
    if not references:
        fail(f"{path} names no clock")
    return references


def inline(path, references, used):
    lines = []
    for line in Path(path).read_text().splitlines():
        common = SOURCE_COMMON.match(line)
        helper = HELPER_CALL.match(line)
        if common:
            lines.extend(inline(Path(path).parent / common.group(1), references, used))
        elif SOURCE_HELPER.match(line):
            # The helper also sets every clock propagated once the tree is built.
            used.append("helper")
            lines.append("# Propagated clocks and port references")
            lines.append("set_propagated_clock [all_clocks]")
        elif helper:
            variable, clock = helper.groups()
            if clock not in references:
                fail(f"no reference pin for {clock}")
            reference = references[clock]
            used.append(clock)
            lines.append(f"# {clock}: mean arrival {reference['mean']:.1f} ps at SS, "
                         f"this pin {reference['early']:.1f} to {reference['late']:.1f} ps")
            lines.append(f"set {variable} [list -clock {clock} -reference_pin [get_pins {{{reference['pin']}}}]]")
        else:
            lines.append(line)
    return lines


def assemble(args):
    references = read_references(args.reference)
    used = []
    lines = inline(args.sdc, references, used)
    if used.count("helper") != 1:
        fail(f"{args.sdc}: expected the helper to be sourced once, found {used.count('helper')}")
    missing = set(references) - set(used)
    if missing:
        fail(f"{args.sdc}: no at_mean_arrival call for {' '.join(sorted(missing))}")
    for number, line in enumerate(lines, 1):
        code = line.split("#", 1)[0]
        if OUTSIDE.search(code):
            fail(f"line {number} still reads outside the file: {line}")
    header = [f"# dwh_top, {args.mode} mode, as handed off: in ps and fF, with the port references of the final layout"]
    body = lines[1:] if lines and lines[0].startswith("#") else lines
    Path(args.out).write_text("\n".join(header + body) + "\n")
    print(f"{args.out}: {len(header + body)} lines, references "
          + ", ".join(f"{clock} {references[clock]['pin']}" for clock in sorted(references)))


def strip_driving_cells(args):
    lines = Path(args.strip_driving_cells).read_text().splitlines()
    kept = [line for line in lines if not line.startswith("set_driving_cell")]
    if len(kept) == len(lines):
        fail(f"{args.strip_driving_cells} has no set_driving_cell line")
    Path(args.out).write_text("\n".join(kept) + "\n")


def read_summary(path):
    summary = {}
    for line in Path(path).read_text().splitlines():
        key, _, value = line.partition(" ")
        if key:
            summary.setdefault(key, []).append(value)
    for key in ("clock", "endpoints", "constrained", "unconstrained"):
        if key not in summary:
            fail(f"{path} has no '{key}' line")
    return summary


def compare(args):
    source, handoff = (read_summary(path) for path in args.compare)
    problems = []
    for key in ("clock", "endpoints", "constrained", "unconstrained"):
        if sorted(source[key]) != sorted(handoff[key]):
            problems.append(f"{key}: source {sorted(source[key])}, hand-off {sorted(handoff[key])}")
    log = Path(args.log).read_text().splitlines()
    try:
        begin = log.index("sdc begin")
        end = log.index("sdc end")
    except ValueError:
        fail(f"{args.log} has no 'sdc begin' and 'sdc end' lines")
    warnings = [line for line in log[begin:end] if WARNING.search(line)]
    problems.extend(f"while reading: {line}" for line in warnings)
    for key in ("clock", "endpoints", "constrained", "unconstrained"):
        print(f"{key}: {', '.join(handoff[key])}")
    if problems:
        for problem in problems:
            print(f"mismatch {problem}")
        fail(f"{args.compare[1]} differs from {args.compare[0]} in {len(problems)} ways")
    print(f"sdc check passed: {args.compare[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc")
    parser.add_argument("--reference")
    parser.add_argument("--mode")
    parser.add_argument("--out")
    parser.add_argument("--strip-driving-cells")
    parser.add_argument("--compare", nargs=2, metavar=("SOURCE", "HANDOFF"))
    parser.add_argument("--log")
    args = parser.parse_args()
    if args.compare:
        if not args.log:
            parser.error("--compare needs --log")
        compare(args)
    elif args.strip_driving_cells:
        if not args.out:
            parser.error("--strip-driving-cells needs --out")
        strip_driving_cells(args)
    else:
        if not (args.sdc and args.reference and args.mode and args.out):
            parser.error("--sdc, --reference, --mode and --out are needed")
        assemble(args)


if __name__ == "__main__":
    main()
