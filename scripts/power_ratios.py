#!/usr/bin/env python3
"""Windows, activity annotation and the two power ratios of dwh_top from the bench's idle, half and workload runs."""

import argparse
import json
import re
import sys
from collections import Counter

from slvt_share import InputError, check_masters, read_liberty, read_netlists

WINDOWS = {
    "idle": ("idle_start_ns", "idle_end_ns"),
    "half": ("compute_start_ns", "compute_end_ns"),
    "workload": ("compute_start_ns", "compute_end_ns"),
}
RUNS = ("idle", "half", "workload")
CLOCK_PERIOD_PS = 740.7
IDLE_MAX_PCT = 15.0
HALF_MAX_PCT = 58.0
ANNOTATED_MIN_PCT = 90.0
CLASSES = ("registers", "clock_gates", "sram_pins", "inputs")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        raise InputError(f"{path}: {error}")


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle, indent=1)
        handle.write("\n")


def figures(text):
    return {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M)}


def bench_lines(text):
    return [line for line in text.splitlines() if line.startswith(("[", "FIGURE ", "BENCH "))]


# Window of a run, from a whole RTL run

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
    if end - begin < 100 * CLOCK_PERIOD_PS:
        raise InputError(f"{arguments.log}: window of {end - begin} ps is too short")
    with open(arguments.out, "w") as handle:
        handle.write(f"run {arguments.run}\nbegin_ps {begin}\nend_ps {end}\n")


def read_window(path):
    values = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{path}: cannot read '{line}'")
        values[fields[0]] = fields[1]
    try:
        run, begin, end = values["run"], int(values["begin_ps"]), int(values["end_ps"])
    except (KeyError, ValueError):
        raise InputError(f"{path}: no run, begin_ps and end_ps")
    if run not in WINDOWS or end <= begin:
        raise InputError(f"{path}: run '{run}' from {begin} to {end} ps is not a window")
    return run, begin, end


# RTL activity

SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path):
    """Duration, time unit and each net's T0, T1, TX and TC, by full path with / between levels."""
    tokens = SAIF_TOKEN.findall(read_text(path))
    header = {}
    nets = {}
    scope = []
    depth = 0
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
            if keyword in ("DURATION", "TIMESCALE"):
                header[keyword] = tokens[index + 2:index + 4]
            if keyword == "INSTANCE":
                scope.append((unescape(tokens[index + 2]), depth))
                index += 3
                depth += 1
                continue
            if depth and scope and keyword not in ("NET", "PORT", "INSTANCE") and tokens[index + 2] == "(":
                values = {}
                position = index + 2
                while tokens[position] == "(":
                    values[tokens[position + 1]] = tokens[position + 2]
                    position += 4
                if tokens[position] != ")":
                    raise InputError(f"{path}: cannot read the states of {keyword}")
                try:
                    states = tuple(int(values.get(key, 0)) for key in ("T0", "T1", "TX", "TC"))
                except ValueError:
                    raise InputError(f"{path}: cannot read the states of {keyword}")
                nets["/".join(name for name, _ in scope) + "/" + unescape(keyword)] = states
                index = position + 1
                continue
            depth += 1
        elif token == ")":
            depth -= 1
            if scope and scope[-1][1] == depth:
                scope.pop()
        index += 1
    if depth != 0:
        raise InputError(f"{path}: unbalanced parentheses")
    if "DURATION" not in header or not nets:
        raise InputError(f"{path}: no DURATION or no nets")
    try:
        duration = int(header["DURATION"][0])
    except ValueError:
        raise InputError(f"{path}: cannot read DURATION")
    timescale = " ".join(header.get("TIMESCALE", ["1", "ps"]))
    if re.sub(r"\s", "", timescale) != "1ps":
        raise InputError(f"{path}: time unit {timescale}, expected 1 ps")
    return duration, nets


# Netlist names

def rtl_path(instance):
    """The RTL path of a netlist instance: the register suffix goes, and dots outside brackets become levels."""
    name = re.sub(r"\$_\w*$", "", instance)
    return "/".join(re.split(r"\.(?![^\[]*\])", name))


def bus_bits(pin, bits):
    if len(bits) == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]


def annotation_targets(modules, cells, top, macros):
    """Every pin to annotate as (class, netlist instance path, pin, RTL path, inverted)."""
    targets = []
    for port, direction in modules[top].ports.items():
        if direction == "input":
            for bit in modules[top].port_bits[port]:
                targets.append(("inputs", "", bit, bit, False))

    def walk(module, netlist_prefix, rtl_prefix):
        for instance in module.instances:
            netlist_name = netlist_prefix + instance.name
            rtl_name = rtl_prefix + rtl_path(instance.name)
            if instance.master in modules:
                walk(modules[instance.master], netlist_name + "/", rtl_name + "/")
                continue
            if instance.master in macros:
                for pin, bits in instance.connections.items():
                    for bit in bus_bits(pin, bits):
                        targets.append(("sram_pins", netlist_name, bit, f"{rtl_name}/{bit}", False))
                continue
            view = cells.get(instance.master)
            if view is None:
                continue
            if view.is_clock_gate:
                for pin in view.outputs():
                    targets.append(("clock_gates", netlist_name, pin, f"{rtl_name}/{pin}", False))
            elif view.is_flop:
                # A QN pin carries the complement of the RTL register, so its high and low times swap.
                for pin in view.outputs():
                    targets.append(("registers", netlist_name, pin, rtl_name, pin.endswith("N")))

    walk(modules[top], "", "")
    return targets


def saif_name(name):
    return re.sub(r"([\[\]()\\\s])", r"\\\1", name)


def write_netlist_saif(path, top, duration, entries):
    by_instance = {}
    for instance, pin, states in entries:
        by_instance.setdefault(instance, []).append((pin, states))
    with open(path, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n'
                     f"(DESIGN {top})\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n(INSTANCE {top}\n")
        for instance, pins in by_instance.items():
            if instance:
                handle.write(f"(INSTANCE {saif_name(instance)}\n")
            handle.write("(NET\n")
            for pin, (low, high, unknown, toggles) in pins:
                handle.write(f"({saif_name(pin)} (T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles}))\n")
            handle.write(")\n")
            if instance:
                handle.write(")\n")
        handle.write(")\n)\n")


def clock_summary(nets, scope, duration):
    clk = nets.get(f"{scope}/clk")
    hclk = nets.get(f"{scope}/hclk")
    if clk is None or hclk is None or not clk[3]:
        raise InputError(f"no toggling clk and hclk at {scope}")
    tile_gates = []
    for tile in range(12):
        gate = nets.get(f"{scope}/g_tile[{tile}]/u_tile_gate/gated_clk")
        if gate is None:
            raise InputError(f"no gated clock of tile {tile} at {scope}")
        tile_gates.append(round(100.0 * gate[3] / clk[3], 2))
    return {
        "clk_cycles": clk[3] / 2,
        "clk_ghz": clk[3] / 2 / duration * 1e3,
        "hclk_cycles": hclk[3] / 2,
        "tile_clock_on_pct": tile_gates,
    }


def annotate(arguments):
    run, begin, end = read_window(arguments.window)
    log = read_text(arguments.log)
    reference = bench_lines(read_text(arguments.rtl_log))
    lines = bench_lines(log)
    if "BENCH FAIL" in log or not lines or lines != reference[:len(lines)]:
        raise InputError(f"{arguments.log}: the activity run of {run} does not follow its whole run "
                         f"{arguments.rtl_log} up to the window's end")
    duration, nets = read_saif(arguments.saif)
    if abs(duration - (end - begin)) > CLOCK_PERIOD_PS:
        raise InputError(f"{arguments.saif}: covers {duration} ps, the window is {end - begin} ps")

    cells = read_liberty(arguments.liberty)
    modules = read_netlists(arguments.netlist)
    check_masters(modules, cells, arguments.top)
    targets = annotation_targets(modules, cells, arguments.top, set(arguments.macro))

    scope = arguments.scope.strip("/")
    entries = []
    matched = Counter()
    totals = Counter()
    by_level = {}
    missing = []
    register_unknown_ps = 0
    for kind, instance, pin, rtl_name, inverted in targets:
        totals[kind] += 1
        level = by_level.setdefault("tiles" if "/" in instance else "top", {}).setdefault(kind, [0, 0])
        level[1] += 1
        states = nets.get(f"{scope}/{rtl_name}")
        if states is None:
            missing.append(f"{kind} {instance + '/' if instance else ''}{pin} <- {scope}/{rtl_name}")
            continue
        matched[kind] += 1
        level[0] += 1
        low, high, unknown, toggles = states
        if kind == "registers":
            register_unknown_ps += unknown
        entries.append((instance, pin, (high, low, unknown, toggles) if inverted else states))
    with open(arguments.out_missing, "w") as handle:
        handle.write("".join(line + "\n" for line in missing))

    matched_pct = {kind: 100.0 * matched[kind] / totals[kind] if totals[kind] else 0.0 for kind in CLASSES}
    low = [f"{kind} {matched_pct[kind]:.1f}% ({matched[kind]} of {totals[kind]})"
           for kind in CLASSES if matched_pct[kind] < ANNOTATED_MIN_PCT]
    if low:
        raise InputError(f"{arguments.saif}: under {ANNOTATED_MIN_PCT:.0f}% of the netlists' pins found in the "
                         f"RTL activity under {scope}: {', '.join(low)}; the misses are in {arguments.out_missing}")
    write_netlist_saif(arguments.out_saif, arguments.top, duration, entries)
    clock = clock_summary(nets, scope, duration)
    summary = {
        "run": run,
        "begin_ps": begin,
        "end_ps": end,
        "duration_ps": duration,
        "cycles": round(clock["clk_cycles"]),
        "clock": clock,
        "rtl_nets": len(nets),
        "matched": {kind: [matched[kind], totals[kind]] for kind in CLASSES},
        "matched_by_level": by_level,
        "matched_pct": matched_pct,
        "unknown_register_time_pct": 100.0 * register_unknown_ps / (duration * matched["registers"] or 1),
    }
    write_json(arguments.out, summary)
    print(f"{run}: {duration} ps, " + ", ".join(f"{kind} {matched[kind]} of {totals[kind]}" for kind in CLASSES))


# Ratios

GROUPS = ("Sequential", "Combinational", "Clock", "Macro")
PARTS = ("internal", "switching", "leakage")


def read_power(path):
    data = read_json(path)
    try:
        groups = {group: {part: float(data[group][part]) for part in PARTS + ("total",)}
                  for group in GROUPS + ("Total",)}
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: no {', '.join(GROUPS)} and Total groups with {', '.join(PARTS)}")
    if groups["Total"]["total"] <= 0:
        raise InputError(f"{path}: total power is {groups['Total']['total']}")
    cells = {part: sum(groups[group][part] for group in GROUPS[:3]) for part in PARTS}
    cells_mw = {part: 1e3 * value for part, value in cells.items()}
    cells_mw["total"] = sum(cells_mw.values())
    return {
        "cells_mw": cells_mw,
        "clock_tree_mw": 1e3 * groups["Clock"]["total"],
        "sram_mw": {part: 1e3 * groups["Macro"][part] for part in PARTS + ("total",)},
        "total_mw": 1e3 * groups["Total"]["total"],
    }


def read_timer_summary(path):
    """The timer's counts: 'name value' lines, every one of them read."""
    values = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise InputError(f"{path}: cannot read '{line}'")
        try:
            values[fields[0]] = float(fields[1])
        except ValueError:
            raise InputError(f"{path}: cannot read '{line}'")
    needed = [f"{kind}_{count}" for kind in CLASSES for count in ("annotated", "total")]
    needed += ["gated_clock_pins", "gated_clock_pins_off", "gated_clock_mismatches", "clk_port_ghz"]
    absent = [name for name in needed if name not in values]
    if absent:
        raise InputError(f"{path}: no {', '.join(absent)}")
    return values


def run_figures(directory, run):
    prefix = f"{directory}/{run}"
    activity = read_json(f"{prefix}.activity.json")
    if activity.get("run") != run:
        raise InputError(f"{prefix}.activity.json: figures of run '{activity.get('run')}', not {run}")
    timer = read_timer_summary(f"{prefix}.power.summary")
    annotated = {}
    for kind in CLASSES:
        total = timer[f"{kind}_total"]
        if not total:
            raise InputError(f"{prefix}.power.summary: the timer found no {kind.replace('_', ' ')}")
        annotated[kind] = 100.0 * timer[f"{kind}_annotated"] / total
    return {
        "window": {key: activity[key] for key in ("begin_ps", "end_ps", "duration_ps", "cycles")},
        "clock": dict(activity["clock"], clk_port_ghz=timer["clk_port_ghz"]),
        "gated_clocks": {key: int(timer[key]) for key in
                         ("gated_clock_pins", "gated_clock_pins_off", "gated_clock_mismatches")},
        "matched_pct": activity["matched_pct"],
        "annotated_pct": annotated,
        "unknown_register_time_pct": activity["unknown_register_time_pct"],
        **read_power(f"{prefix}.power.json"),
    }


def ratios(arguments):
    runs = {}
    failures = []
    for run in RUNS:
        try:
            runs[run] = run_figures(arguments.dir, run)
        except InputError as error:
            failures.append(f"{run}: {error}")
    for run, values in runs.items():
        for kind, share in values["annotated_pct"].items():
            if share < ANNOTATED_MIN_PCT:
                failures.append(f"{run}: {share:.1f}% of {kind.replace('_', ' ')} annotated, "
                                f"under {ANNOTATED_MIN_PCT:.0f}%")
        if values["gated_clocks"]["gated_clock_pins"] == 0:
            failures.append(f"{run}: no clock pin below a gate was checked")
        if values["gated_clocks"]["gated_clock_mismatches"]:
            failures.append(f"{run}: {values['gated_clocks']['gated_clock_mismatches']} clock pins below a gate "
                            "do not carry the gate's annotated activity")

    result = {"inputs": arguments.inputs, "runs": runs, "limits": {"idle_pct": IDLE_MAX_PCT, "half_pct": HALF_MAX_PCT,
                                                                   "annotated_min_pct": ANNOTATED_MIN_PCT}}
    lines = ["Power at TT from RTL activity renamed onto the netlists (estimates)",
             f"netlists: {arguments.inputs}", ""]
    if runs:
        lines.append("run       window_ns            clk_cycles  clk_GHz rtl/timer  hclk_cycles  "
                     "tile clocks on, % of cycles")
    for run, values in runs.items():
        window, clock = values["window"], values["clock"]
        window_ns = f"{window['begin_ps'] / 1e3:.1f}-{window['end_ps'] / 1e3:.1f}"
        tiles = " ".join(f"{share:.0f}" for share in clock["tile_clock_on_pct"])
        lines.append(f"{run:9s} {window_ns:20s} {window['cycles']:10d}  {clock['clk_ghz']:.3f}/{clock['clk_port_ghz']:.3f}"
                     f"        {clock['hclk_cycles']:11.0f}  {tiles}")
    if runs:
        lines += ["", "run       annotated_pct: registers  clock_gates  sram_pins  inputs  "
                      "clock pins below gates: checked  below gates off  wrong"]
    for run, values in runs.items():
        shares, gated = values["annotated_pct"], values["gated_clocks"]
        lines.append(f"{run:9s} {shares['registers']:25.2f}  {shares['clock_gates']:11.2f}  {shares['sram_pins']:9.2f}  "
                     f"{shares['inputs']:6.2f}  {gated['gated_clock_pins']:31d}  {gated['gated_clock_pins_off']:15d}  "
                     f"{gated['gated_clock_mismatches']:5d}")
    if runs:
        lines += ["", "run       cells_mW  internal  switching  leakage  (clock tree)  sram_mW  internal  switching  "
                      "leakage  total_mW"]
    for run, values in runs.items():
        cells, sram = values["cells_mw"], values["sram_mw"]
        lines.append(f"{run:9s} {cells['total']:8.2f}  {cells['internal']:8.2f}  {cells['switching']:9.2f}  "
                     f"{cells['leakage']:7.3f}  {values['clock_tree_mw']:12.2f}  {sram['total']:7.2f}  "
                     f"{sram['internal']:8.2f}  {sram['switching']:9.3f}  {sram['leakage']:7.3f}  "
                     f"{values['total_mw']:8.2f}")
    lines.append("")
    if "workload" in runs:
        full = runs["workload"]
        if "idle" in runs:
            idle_pct = 100.0 * runs["idle"]["cells_mw"]["total"] / full["cells_mw"]["total"]
            result["idle_cells_pct"] = idle_pct
            lines.append(f"idle cells / workload cells   {idle_pct:5.1f}%  (limit {IDLE_MAX_PCT:.0f}%)")
            if idle_pct > IDLE_MAX_PCT:
                failures.append(f"idle standard-cell power is {idle_pct:.1f}% of full load, above {IDLE_MAX_PCT:.0f}%")
        if "half" in runs:
            half_pct = 100.0 * runs["half"]["total_mw"] / full["total_mw"]
            result["half_total_pct"] = half_pct
            lines.append(f"half total / workload total   {half_pct:5.1f}%  (limit {HALF_MAX_PCT:.0f}%, an estimate: "
                         "SRAM power from the typical-only abstract model)")
            if half_pct > HALF_MAX_PCT:
                failures.append(f"six-tile total power is {half_pct:.1f}% of full load, above {HALF_MAX_PCT:.0f}%")
    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"power_ratios: {'FAIL' if failures else 'PASS'}")
    result["failures"] = failures
    result["status"] = "FAIL" if failures else "PASS"

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    write_json(arguments.json, result)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("window", help="the run's time window, from a whole RTL run")
    step.add_argument("--run", choices=sorted(WINDOWS), required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("annotate", help="the window's RTL activity, renamed onto the netlists' pins")
    step.add_argument("--window", required=True)
    step.add_argument("--rtl-log", required=True, help="log of the whole RTL run")
    step.add_argument("--log", required=True, help="log of the run that dumped the activity")
    step.add_argument("--saif", required=True, help="activity of the window, in RTL names")
    step.add_argument("--scope", required=True, help="the design's instance in the activity, such as dwh_tb/dut")
    step.add_argument("--netlist", nargs="+", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--liberty", nargs="+", required=True)
    step.add_argument("--macro", nargs="+", required=True, help="macros whose every pin is annotated")
    step.add_argument("--out-saif", required=True)
    step.add_argument("--out-missing", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("ratios", help="the two ratios from the three runs' power")
    step.add_argument("--dir", required=True)
    step.add_argument("--inputs", required=True, help="what the netlists are, for the report")
    step.add_argument("--out", required=True)
    step.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.step == "window":
            window(arguments)
        elif arguments.step == "annotate":
            annotate(arguments)
        else:
            return ratios(arguments)
    except InputError as error:
        print(f"power_ratios: {error}", file=sys.stderr)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
