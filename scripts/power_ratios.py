#!/usr/bin/env python3
"""Windows, activity and the two power ratios of dwh_top from the bench's idle, half and workload runs."""

import argparse
import json
import re
import sys

WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "half": ("compute_start_ns", "compute_end_ns"),
    "workload": ("compute_start_ns", "compute_end_ns"),
}
CLOCK_PERIOD_PS = 740.7

# A gate-level run of the whole compute phase takes over an hour, so the
# compute runs are judged on a steady stretch of it: 2,000 cycles that start
# 400 cycles after the first link, once every tile has work.
COMPUTE_SETTLE_CYCLES = 400
COMPUTE_WINDOW_CYCLES = 2000
IDLE_MAX_PCT = 15.0
HALF_MAX_PCT = 58.0


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


# Window of a run, from the RTL simulation

def window(arguments):
    text = read_text(arguments.log)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        raise InputError(f"{arguments.log}: the {arguments.run} run did not pass")
    start_name, end_name = WINDOWS[arguments.run]
    found = figures(text)
    if start_name not in found or end_name not in found:
        raise InputError(f"{arguments.log}: no FIGURE {start_name} and {end_name}")
    begin = round(found[start_name] * 1000)
    end = round(found[end_name] * 1000)
    start = begin
    if arguments.run != "idle":
        begin = begin + round(COMPUTE_SETTLE_CYCLES * CLOCK_PERIOD_PS)
        end = min(end, begin + round(COMPUTE_WINDOW_CYCLES * CLOCK_PERIOD_PS))
    if end - begin < 100 * CLOCK_PERIOD_PS:
        raise InputError(f"{arguments.log}: window of {end - begin} ps is too short")
    with open(arguments.out, "w") as handle:
        handle.write(f"run {arguments.run}\nstart_ps {start}\nbegin_ps {begin}\nend_ps {end}\n")


def read_window(path):
    values = dict(line.split() for line in read_text(path).splitlines() if line.strip())
    try:
        return values["run"], int(values.get("start_ps", values["begin_ps"])), int(values["begin_ps"]), int(values["end_ps"])
    except (KeyError, ValueError):
        raise InputError(f"{path}: not a window file")


# Activity of the gate-level run

def activity(arguments):
    run, start, begin, end = read_window(arguments.window)
    text = read_text(arguments.log)
    start_name, _ = WINDOWS[run]
    found = figures(text)
    if "BENCH FAIL" in text:
        raise InputError(f"{arguments.log}: the gate-level {run} run failed")
    if start_name not in found or round(found[start_name] * 1000) != start:
        raise InputError(f"{arguments.log}: the gate-level run does not start its phase at {start} ps "
                         "as the RTL run did")

    saif = read_text(arguments.saif)
    duration = re.search(r"\(DURATION (\d+)\)", saif)
    if not duration:
        raise InputError(f"{arguments.saif}: no DURATION")
    duration = int(duration.group(1))
    if abs(duration - (end - begin)) > CLOCK_PERIOD_PS:
        raise InputError(f"{arguments.saif}: covers {duration} ps, the window is {end - begin} ps")
    scope = saif.find("(INSTANCE dut")
    if scope < 0:
        raise InputError(f"{arguments.saif}: no instance dut")
    toggles = [int(count) for count in re.findall(r"\(TC (\d+)\)", saif[scope:])]
    unknown = len(re.findall(r"\(TX [1-9]", saif[scope:]))
    if not toggles:
        raise InputError(f"{arguments.saif}: no nets under dut")
    cycles = duration / CLOCK_PERIOD_PS
    result = {
        "run": run,
        "begin_ps": begin,
        "end_ps": end,
        "cycles": round(cycles),
        "nets": len(toggles),
        "nets_toggling_pct": 100.0 * sum(1 for count in toggles if count) / len(toggles),
        "nets_ever_unknown_pct": 100.0 * unknown / len(toggles),
        "toggles_per_net_per_cycle": sum(toggles) / len(toggles) / cycles,
    }
    with open(arguments.out, "w") as handle:
        json.dump(result, handle, indent=1)


# Ratios

def read_power(path):
    try:
        data = json.loads(read_text(path))
        total = float(data["Total"]["total"])
        macro = float(data["Macro"]["total"])
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path}: no Total and Macro groups")
    if total <= 0:
        raise InputError(f"{path}: total power is {total}")
    return total, macro


def read_annotation(path):
    counts = dict((line.split()[0], int(line.split()[1])) for line in read_text(path).splitlines()
                  if len(line.split()) == 2 and line.split()[1].isdigit())
    total = sum(counts.values())
    if not total:
        raise InputError(f"{path}: no pin counts")
    return 100.0 * (total - counts.get("unannotated", 0)) / total


def ratios(arguments):
    runs = {}
    for run in ("idle", "half", "workload"):
        prefix = f"{arguments.dir}/{run}"
        total, macro = read_power(f"{prefix}.power.json")
        runs[run] = {
            "total_mw": 1e3 * total,
            "sram_mw": 1e3 * macro,
            "cells_mw": 1e3 * (total - macro),
            "annotated_pct": read_annotation(f"{prefix}.power.annotation.rpt"),
            **json.loads(read_text(f"{prefix}.activity.json")),
        }
    idle_pct = 100.0 * runs["idle"]["cells_mw"] / runs["workload"]["cells_mw"]
    half_pct = 100.0 * runs["half"]["total_mw"] / runs["workload"]["total_mw"]

    lines = ["run        window_ns          cycles  toggles/net/cycle  toggling_pct  unknown_pct  "
             "annotated_pct  cells_mW  sram_mW  total_mW"]
    for run, values in runs.items():
        lines.append(f"{run:10s} {values['begin_ps'] / 1e3:8.1f}-{values['end_ps'] / 1e3:8.1f}  {values['cycles']:6d}  "
                     f"{values['toggles_per_net_per_cycle']:17.2e}  {values['nets_toggling_pct']:12.2f}  "
                     f"{values['nets_ever_unknown_pct']:11.1f}  {values['annotated_pct']:13.1f}  "
                     f"{values['cells_mw']:8.2f}  {values['sram_mw']:7.2f}  {values['total_mw']:8.2f}")
    lines.append("")
    lines.append(f"idle cells / workload cells   {idle_pct:5.1f}%  (limit {IDLE_MAX_PCT:.0f}%)")
    lines.append(f"half total / workload total   {half_pct:5.1f}%  (limit {HALF_MAX_PCT:.0f}%, an estimate: "
                 "the SRAM power comes from the typical-only abstract model)")
    failures = []
    if idle_pct > IDLE_MAX_PCT:
        failures.append(f"idle standard-cell power is {idle_pct:.1f}% of full load, above {IDLE_MAX_PCT:.0f}%")
    if half_pct > HALF_MAX_PCT:
        failures.append(f"six-tile total power is {half_pct:.1f}% of full load, above {HALF_MAX_PCT:.0f}%")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"power_ratios: {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("window", help="the run's time window, from its RTL log")
    step.add_argument("--run", choices=sorted(WINDOWS), required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("activity", help="check the gate-level run and sum its activity")
    step.add_argument("--window", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--saif", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("ratios", help="the two ratios from the three runs' power")
    step.add_argument("--dir", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "window":
            window(arguments)
        elif arguments.step == "activity":
            activity(arguments)
        else:
            return ratios(arguments)
    except InputError as error:
        print(f"power_ratios: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
