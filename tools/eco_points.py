#!/usr/bin/env python3
"""Compare points that a functional ECO changes, found and proved with eqcheck.

The golden is the patched RTL's synthesized netlist and the candidate the
released layout's netlist, both without scan outputs and with the hardened
blocks' scan inputs tied low. Registers pair by name. Registers that only the
golden holds are new: each side gets them with D low and the clock port, so
that the points that read them compare. Every point that differs is then
taken out on both sides in the same way, and the search is run again until
nothing differs, and a last full run must prove the rest equal.
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", re.S)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
DATA_PINS = {"D"}
ENABLE_PINS = {"ENA", "SE"}


def fail(message):
    print(f"eco points: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    """Instance name -> (master, {pin: net}), and the text split into statements."""
    text = Path(path).read_text()
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name.lstrip("\\")] = (master, pins, index)
    if not instances:
        fail(f"no instance read from {path}")
    return statements, instances


def registers(instances):
    return {name for name, (master, _, _) in instances.items() if SEQUENTIAL.match(master)}


def rewrite(statements, instances, name, pins):
    """Connect the named pins of one instance to new nets, in place."""
    master, old_pins, index = instances[name]
    statement = statements[index]
    for pin, net in pins.items():
        if pin not in old_pins:
            fail(f"{name} has no pin {pin}")
        statement, count = re.subn(r"\." + pin + r"\s*\(\s*(?:\\\S+\s|[^()]*?)\s*\)",
                                   f".{pin}({net})", statement, count=1)
        if count != 1:
            fail(f"could not rewrite {name}/{pin}")
    statements[index] = statement


def take_out(point, golden, candidate, clock):
    """Hold a differing point at a constant on both sides."""
    instance, _, kind = point.rpartition(":")
    for statements, instances in (golden, candidate):
        if instance not in instances:
            fail(f"point {point} names no instance of both netlists")
        master = instances[instance][0]
        if kind == "data" and SEQUENTIAL.match(master):
            rewrite(statements, instances, instance, {"D": "1'b0"})
        elif kind == "clock" and SEQUENTIAL.match(master):
            rewrite(statements, instances, instance, {"CLK": clock})
        elif kind in ("input", "data") and GATE.match(master):
            rewrite(statements, instances, instance, {"ENA": "1'b0"})
        else:
            fail(f"no rule takes out point {point} of a {master}")


def add_dummies(statements, names, clock):
    """The candidate's text with the new registers added, split again."""
    text = ";".join(statements)
    body = "".join(f"  wire eco_dummy_{k};\n  DFFHQNx1_ASAP7_75t_R \\{name} (.QN(eco_dummy_{k}), .CLK({clock}), .D(1'b0));\n"
                   for k, name in enumerate(names))
    head, _, tail = text.rpartition("endmodule")
    return (head + body + "endmodule" + tail).split(";")


def run(args, work, golden, candidate, search, iteration):
    run_dir = work / f"run{iteration}"
    if run_dir.exists():
        shutil.rmtree(run_dir)
    (run_dir / "in").mkdir(parents=True)
    (run_dir / "in" / "golden.v").write_text(";".join(golden[0]))
    (run_dir / "in" / "candidate.v").write_text(";".join(candidate[0]))
    libs = ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib)
    clocks = ", ".join(f"'{c}'" for c in args.clocks)
    (run_dir / "job.yaml").write_text(
        "input_paths: ['in/golden.v', 'in/candidate.v']\n"
        f"verilog_design1_top: '{args.top}'\n"
        f"verilog_design2_top: '{args.top}'\n"
        f"liberty_files: [{libs}]\n"
        "registers: paired\n"
        f"clock: [{clocks}]\n"
        "control_rule: off\n"
        "constants: {scan_en: 0}\n"
        f"search: {search}\n"
        f"budget_wall_s: {args.budget}\n"
        f"threads: {args.threads}\n"
        "report_json: 'report.json'\n"
        "log_file: 'eqcheck.log'\n")
    real = run_dir.resolve()
    with open(real / "eqcheck.out", "w") as out:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=real, stdout=out,
                                stderr=subprocess.STDOUT, timeout=args.budget + 300).returncode
    report_path = real / "report.json"
    if not report_path.exists():
        fail(f"eqcheck wrote no report in {real} (exit {status})")
    return status, json.loads(report_path.read_text())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1800)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--sweeps", type=int, default=4)
    parser.add_argument("--ignore", default="",
                        help="start of the names of candidate cells to leave out, such as spares")
    parser.add_argument("--expect-equal", action="store_true",
                        help="fail unless the two netlists are equal at every point, as after an ECO")
    args = parser.parse_args()
    if shutil.which("eqcheck") is None:
        fail("eqcheck is not installed")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    golden = read_instances(args.golden)
    candidate = read_instances(args.candidate)
    if args.ignore:
        dropped = {entry[2] for name, entry in candidate[1].items() if name.startswith(args.ignore)}
        kept = [statement for index, statement in enumerate(candidate[0]) if index not in dropped]
        left_out = len(candidate[0]) - len(kept)
        candidate = read_instances_from(kept)
        print(f"eco points: {left_out} cells named {args.ignore}* left out of the candidate")
    clock = args.clocks[0]

    # Register names carry the synthesis cell type after a '$', which may differ
    # between two runs, so registers pair on the name before it.
    layout_names = {name.split("$")[0]: name for name in registers(candidate[1])}
    for name in sorted(registers(golden[1])):
        layout_name = layout_names.get(name.split("$")[0])
        if layout_name and layout_name != name:
            index = golden[1][name][2]
            golden[0][index] = golden[0][index].replace("\\" + name + " ", "\\" + layout_name + " ", 1)
    golden = read_instances_from(golden[0])
    new = sorted(registers(golden[1]) - registers(candidate[1]))
    gone = sorted(registers(candidate[1]) - registers(golden[1]))
    if gone:
        fail(f"registers of the layout that the patch removes are not handled: {gone[:5]}")
    for name in new:
        rewrite(golden[0], golden[1], name, {"D": "1'b0", "CLK": clock})
    candidate = read_instances_from(add_dummies(candidate[0], new, clock))

    # Quick sweeps first, then full searches, each of which reports what it
    # found to differ, until one proves the rest equal.
    changed = []
    status, report = None, {}
    for iteration in range(1, args.rounds + 1):
        search = "points" if iteration <= args.sweeps else "all"
        status, report = run(args, work, golden, candidate, search, iteration)
        if search == "points":
            failing = [entry["golden"] for entry in report.get("diagnosis", {}).get("failing", [])]
        else:
            failing = [entry["golden"] for entry in report.get("comparison", {}).get("differences", [])]
        print(f"eco points: round {iteration} ({search}), eqcheck exit {status}, "
              f"{report.get('verdict')}, {len(failing)} points differ")
        if search == "all" and status == 0 and report.get("verdict") == "EQUIVALENT":
            break
        if search == "all" and status != 1:
            fail(f"a full search ended with exit {status}: {report.get('why', '')[:300]}")
        if search == "all" and not failing:
            fail(f"a full search found a difference but named none: {report.get('why', '')[:300]}")
        if search == "points" and not failing:
            args.sweeps = iteration
        for point in failing:
            if point in changed:
                fail(f"point {point} still differs after it was taken out")
            take_out(point, golden, candidate, clock)
            changed.append(point)
    else:
        fail(f"points still differ after {args.rounds} rounds")

    print(f"eco points: {len(new)} new registers, {len(changed)} changed points, the rest proved equal")
    if args.expect_equal and (new or changed):
        fail(f"the netlists differ: {len(new)} registers only in the golden, points {changed[:5]}")

    Path(args.out).write_text(json.dumps({
        "golden": args.golden,
        "candidate": args.candidate,
        "new_registers": new,
        "changed_points": changed,
        "proof": {"verdict": report.get("verdict"), "exit": status,
                  "wall_s": report.get("resources", {}).get("wall_s")},
    }, indent=1) + "\n")


def read_instances_from(statements):
    instances = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        master, name, body = match.groups()
        instances[name.lstrip("\\")] = (master, {p: n.strip() for p, n in CONNECTION.findall(body)}, index)
    return statements, instances


if __name__ == "__main__":
    main()
