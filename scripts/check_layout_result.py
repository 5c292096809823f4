#!/usr/bin/env python3
"""Holds a level's final layout summary to zero router violations and no negative slack, unless signoff/pending lists the miss."""

import argparse
import sys

# Summary figure, bound, and the sign-off check whose pending row may list a miss
RULES = [
    ("router_violations", lambda value: value == 0, "routing"),
    ("setup_ss_worst_slack_ps", lambda value: value >= 0, "slack"),
    ("hold_ff_worst_slack_ps", lambda value: value >= 0, "slack"),
    ("antenna_nets", lambda value: value == 0, "antenna"),
]


def read_summary(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[fields[0]] = float(fields[1])
    return figures


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    try:
        figures = read_summary(arguments.summary)
        keys = pending_keys(arguments.pending) if arguments.pending != "-" else []
    except (OSError, ValueError) as error:
        print(f"check_layout_result: {error}")
        return 2

    failed = 0
    for name, holds, check in RULES:
        if name not in figures:
            print(f"FAIL {arguments.level} {name}: missing from {arguments.summary}")
            failed += 1
            continue
        value = figures[name]
        if holds(value):
            print(f"PASS {arguments.level} {name} {value:g}")
            continue
        listed = [key for key in keys if key.startswith(f"{arguments.level}:{check}")]
        if listed:
            print(f"OPEN {arguments.level} {name} {value:g}, listed as {listed[0]}")
        else:
            print(f"FAIL {arguments.level} {name} {value:g}, not listed in {arguments.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
