#!/usr/bin/env python3
"""Mutation check of the SATURATED count of release 1.1."""

import argparse
import concurrent.futures
import dataclasses
import difflib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/ICGx1_ASAP7_75t_R.sv"]

SATURATION = "+test=saturation"
CORE_RESET = "+test=core_reset"
FABRIC_RESET = "+test=fabric_reset"
AHB = "+test=ahb"
WORKLOAD = "+test=workload"
DRAIN_RUNS = [SATURATION, CORE_RESET]


@dataclasses.dataclass
class Mutant:
    name: str
    path: str
    find: str
    replace: str
    runs: list
    reason: str = ""
    eco_only: bool = False


D = "rtl/dwh_drain.sv"
COUNT = "made_clipped <= produce ? next_clipped : 8'd0;"
RESET_BRANCH = ("    if (!rst_n) begin\n      made_clipped <= '0;\n      made_count <= '0;\n"
                "      saturated_low <= '0;\n      saturated_high <= '0;\n      saturated_carry <= 1'b0;\n")
START_BRANCH = ("    end else if (start) begin\n      made_clipped <= '0;\n      made_count <= '0;\n"
                "      saturated_low <= '0;\n      saturated_high <= '0;\n      saturated_carry <= 1'b0;\n")

MUTANTS = [
    # Clip detection and the count of a beat
    Mutant("clip inverted", D,
           "assign next_clipped[m] = ~(value[19:15] == 5'b00000 || value[19:15] == 5'b11111);",
           "assign next_clipped[m] = (value[19:15] == 5'b00000 || value[19:15] == 5'b11111);", DRAIN_RUNS),
    Mutant("clip one step late", D,
           "assign next_clipped[m] = ~(value[19:15] == 5'b00000 || value[19:15] == 5'b11111);",
           "assign next_clipped[m] = ~(value[19:16] == 4'b0000 || value[19:16] == 4'b1111);", DRAIN_RUNS),
    Mutant("clip never", D,
           "assign next_clipped[m] = ~(value[19:15] == 5'b00000 || value[19:15] == 5'b11111);",
           "assign next_clipped[m] = ~(value[19:15] == 5'b00000 && value[19:15] == 5'b11111);", DRAIN_RUNS),
    Mutant("beat sum misses a real", D,
           "for (int m = 0; m < 8; m++) begin\n      clipped_count = clipped_count + 4'(made_clipped[m]);",
           "for (int m = 0; m < 7; m++) begin\n      clipped_count = clipped_count + 4'(made_clipped[m]);", DRAIN_RUNS),
    Mutant("beat sum 3 bits", D, "logic [3:0]   clipped_count;", "logic [2:0]   clipped_count;", DRAIN_RUNS),
    Mutant("beat count 3 bits", D, "logic [3:0]   made_count;", "logic [2:0]   made_count;", DRAIN_RUNS),
    Mutant("flags 7 bits", D, "logic [7:0]   made_clipped;", "logic [6:0]   made_clipped;", DRAIN_RUNS),

    # Count of the beats produced
    Mutant("count every cycle", D, COUNT, "made_clipped <= next_clipped;", DRAIN_RUNS),
    Mutant("count nothing", D, COUNT, "made_clipped <= 8'd0;", DRAIN_RUNS),
    Mutant("count the skid's beat", D, COUNT, "made_clipped <= skid_valid ? next_clipped : 8'd0;", DRAIN_RUNS),
    Mutant("idle cycle adds one", D, COUNT, "made_clipped <= produce ? next_clipped : 8'd1;", DRAIN_RUNS),
    Mutant("beat count skipped", D, "made_count <= clipped_count;", "made_count <= made_count;", DRAIN_RUNS),
    Mutant("sum dropped", D,
           "assign low_next = {1'b0, saturated_low} + {1'b0, made_count};",
           "assign low_next = {1'b0, made_count};", DRAIN_RUNS),
    Mutant("carry lost", D, "saturated_carry <= low_next[4];", "saturated_carry <= 1'b0;", DRAIN_RUNS),
    Mutant("upper half stands", D,
           "saturated_high <= saturated_high + 12'd1;", "saturated_high <= saturated_high;", DRAIN_RUNS),
    Mutant("start keeps the lower count", D, START_BRANCH, START_BRANCH.replace("      saturated_low <= '0;\n", ""), DRAIN_RUNS),
    Mutant("start keeps the upper count", D, START_BRANCH, START_BRANCH.replace("      saturated_high <= '0;\n", ""), DRAIN_RUNS),
    Mutant("start keeps the carry", D, START_BRANCH, START_BRANCH.replace("      saturated_carry <= 1'b0;\n", ""), DRAIN_RUNS),
    Mutant("reset keeps the lower count", D, RESET_BRANCH, RESET_BRANCH.replace("      saturated_low <= '0;\n", ""),
           [CORE_RESET, SATURATION]),
    Mutant("reset keeps the upper count", D, RESET_BRANCH, RESET_BRANCH.replace("      saturated_high <= '0;\n", ""),
           [CORE_RESET, SATURATION]),
    Mutant("reset keeps the carry", D, RESET_BRANCH, RESET_BRANCH.replace("      saturated_carry <= 1'b0;\n", ""),
           [CORE_RESET, SATURATION]),
    Mutant("flags not reset", D, RESET_BRANCH, RESET_BRANCH.replace("      made_clipped <= '0;\n", ""),
           [CORE_RESET, SATURATION]),
    Mutant("beat count not reset", D, RESET_BRANCH, RESET_BRANCH.replace("      made_count <= '0;\n", ""),
           [CORE_RESET, SATURATION]),
    Mutant("count 14 bits", D, "logic [11:0]  saturated_high;", "logic [9:0]   saturated_high;", [WORKLOAD, SATURATION]),

    # Snapshot copies
    Mutant("core copy not loaded", "rtl/dwh_cdc.sv",
           "snap_saturated <= core_saturated;", "snap_saturated <= snap_saturated;", [SATURATION]),
    # The merged RTL resets the count's registers instead of gating its output
    Mutant("count not cleared in reset", D,
           "assign saturated = rst_n ? {saturated_high, saturated_carry, saturated_low} : 17'd0;",
           "assign saturated = {saturated_high, saturated_carry, saturated_low};", [CORE_RESET], eco_only=True),
    Mutant("fabric copy of the live count", "rtl/dwh_cdc.sv",
           "fabric_saturated <= snap_saturated;", "fabric_saturated <= core_saturated;", [SATURATION]),
    Mutant("fabric copy not reset", "rtl/dwh_cdc.sv",
           "      fabric_contrib <= '0;\n      fabric_saturated <= '0;\n",
           "      fabric_contrib <= '0;\n", [FABRIC_RESET, SATURATION]),
    Mutant("count not connected", "rtl/dwh_top.sv",
           ".core_saturated      (drain_saturated)", ".core_saturated      (17'd0)", [SATURATION]),

    # Register file
    Mutant("offset 0x034", "rtl/dwh_ahb_regs.sv",
           "localparam int REG_SATURATED   = 14;", "localparam int REG_SATURATED   = 13;", [SATURATION, AHB]),
    Mutant("offset unmapped", "rtl/dwh_ahb_regs.sv",
           "localparam logic [15:0] MAPPED   = 16'b0111_1111_1111_0111;",
           "localparam logic [15:0] MAPPED   = 16'b0011_1111_1111_0111;", [SATURATION, AHB]),
    Mutant("upper half not 0", "rtl/dwh_ahb_regs.sv",
           "if (select[REG_SATURATED]) read_word[15:0] = saturated_sum;",
           "if (select[REG_SATURATED]) read_word = {saturated_sum, saturated_sum};", [SATURATION]),
    Mutant("read sum misses the carry", "rtl/dwh_ahb_regs.sv",
           "assign saturated_sum = {saturated[16:5] + {11'd0, saturated[4]}, saturated[3:0]};",
           "assign saturated_sum = {saturated[16:5], saturated[3:0]};", [SATURATION, WORKLOAD]),
]

# No input sequence tells these from the design, so they are listed but
# not run unless asked for.
EQUIVALENT = [
    Mutant("flags kept at start", D, START_BRANCH, START_BRANCH.replace("      made_clipped <= '0;\n", ""), DRAIN_RUNS,
           "made_clipped is 0 whenever the control clock stops, and the sequencer starts a drain only "
           "after busy has fallen"),
    Mutant("beat count kept at start", D, START_BRANCH, START_BRANCH.replace("      made_count <= '0;\n", ""), DRAIN_RUNS,
           "made_count is 0 whenever the control clock stops, and the sequencer starts a drain only "
           "after busy has fallen"),
    Mutant("count 15 bits", D, "logic [11:0]  saturated_high;", "logic [10:0]  saturated_high;", [WORKLOAD, SATURATION],
           "a drain clears each word it reads, so it clips at most 1,024 x 24 = 24,576 reals and bit 15 "
           "never rises"),
]


def added_lines(patch, path):
    """Lines, stripped, that the patch adds to path."""
    lines = set()
    current = None
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                name = line[4:].split("\t")[0].strip()
                current = name[2:] if name.startswith("b/") else name
            elif current == path and line.startswith("+"):
                lines.add(line[1:].strip())
    return lines


def check_mutant(root, patch, mutant):
    """Reasons why the mutant cannot be applied, or changes a line the patch did not add."""
    with open(os.path.join(root, mutant.path)) as handle:
        text = handle.read()
    found = text.count(mutant.find)
    if found != 1:
        return [f"{mutant.path} holds the text {found} times, not once"]
    if patch is None:
        return []
    added = added_lines(patch, mutant.path)
    problems = []
    for line in difflib.ndiff(mutant.find.splitlines(), mutant.replace.splitlines()):
        if line.startswith("- ") and line[2:].strip() not in added:
            problems.append(f"{mutant.path}: {line[2:].strip()!r} is not a line the patch adds")
    return problems


def scratch_copy(root, work, name):
    folder = tempfile.mkdtemp(prefix=re.sub(r"\W+", "_", name) + "_", dir=work)
    for part in ("rtl", "tb"):
        shutil.copytree(os.path.join(root, part), os.path.join(folder, part))
    shutil.copy(os.path.join(root, "design.json"), folder)
    return folder


def apply_mutant(folder, mutant):
    target = os.path.join(folder, mutant.path)
    with open(target) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(text.replace(mutant.find, mutant.replace, 1))


def simulate(sim, folder, plusargs, log, timeout):
    """One run: 'pass', 'fail' with the first failure, 'no verdict', 'hang', or 'no start'."""
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)
    command = sim + MODELS + design["files"] + design["bench"]["files"] + shlex.split(plusargs)
    test = re.search(r"\+test=(\S+)", plusargs)
    name = re.escape(test[1]) if test else r"\S+"
    started = re.compile(f"test {name}, seed")
    begin = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=folder, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
        except OSError as error:
            return "no start", str(error), time.monotonic() - begin
    seconds = time.monotonic() - begin
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    if not any(started.search(line) for line in lines):
        return "no start", lines[-1] if lines else "no output", seconds
    if code is None:
        return "hang", f"no verdict after {timeout:.0f} s", seconds
    verdicts = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in verdicts if line.startswith("BENCH FAIL")]
    if failures:
        return "fail", failures[0], seconds
    if code != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        return "no verdict", f"exit {code}, last verdict {verdicts[-1] if verdicts else 'none'}", seconds
    return "pass", "", seconds


def run_mutant(sim, root, work, mutant, runs, limits, keep):
    folder = scratch_copy(root, work, mutant.name)
    apply_mutant(folder, mutant)
    row = {"mutant": mutant.name, "verdict": "survived", "run": "", "detail": ""}
    for plusargs in runs:
        log = os.path.join(folder, re.sub(r"\W+", "_", plusargs).strip("_") + ".log")
        outcome, detail, _ = simulate(sim, folder, plusargs, log, limits[plusargs])
        # Only the bench's own failure kills: a crash or a time-out decides nothing.
        if outcome == "fail":
            row.update(verdict="killed", run=plusargs, detail=detail)
            break
        if outcome != "pass":
            row.update(verdict="not run", run=plusargs, detail=f"{outcome}: {detail}")
            break
    if mutant.reason and row["verdict"] == "survived":
        row.update(verdict="equivalent", detail=mutant.reason)
    if not keep and row["verdict"] != "not run":
        shutil.rmtree(folder)
    return row


def print_table(rows):
    widths = [max(len(row[key]) for row in rows + [dict(mutant="mutant", verdict="verdict", run="run")])
              for key in ("mutant", "verdict", "run")]
    print(f"{'mutant':<{widths[0]}}  {'verdict':<{widths[1]}}  {'run':<{widths[2]}}  detail")
    for row in rows:
        detail = row["detail"] if len(row["detail"]) <= 110 else row["detail"][:107] + "..."
        print(f"{row['mutant']:<{widths[0]}}  {row['verdict']:<{widths[1]}}  {row['run']:<{widths[2]}}  {detail}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=".", help="repository with the release's RTL in place")
    parser.add_argument("--patch", default="eco/rtl.patch", help="the release's RTL patch, which names the lines to mutate")
    parser.add_argument("--current", action="store_true",
                        help="mutate the root's RTL as it stands, with no patch; mutants of the ECO's RTL alone are left out")
    parser.add_argument("--sim", default=os.environ.get("SIM_COMMAND", ""),
                        help="simulator command without files or plusargs (default: $SIM_COMMAND)")
    parser.add_argument("--work", default="build/eco_mutants", help="scratch folder")
    parser.add_argument("--jobs", type=int, default=3, help="simulations at a time")
    parser.add_argument("--runs", help="plusargs of the runs, with commas between them, for every mutant in place of its own")
    parser.add_argument("--only", help="names of the mutants to run, with commas between them")
    parser.add_argument("--equivalent", action="store_true", help="also run the mutants listed as equivalent")
    parser.add_argument("--keep", action="store_true", help="keep the scratch copies")
    args = parser.parse_args()

    sim = shlex.split(args.sim)
    if not sim:
        sys.exit("error: no simulator command; set SIM_COMMAND or give --sim")
    root = os.path.abspath(args.root)
    patch = None if args.current else args.patch
    if patch and not os.path.isfile(patch):
        sys.exit(f"error: {patch}: no such patch")
    with open(os.path.join(root, "design.json")) as handle:
        listed = json.load(handle)["bench"]["plusargs"]

    known = [mutant for mutant in MUTANTS + EQUIVALENT if not (args.current and mutant.eco_only)]
    mutants = [mutant for mutant in MUTANTS + (EQUIVALENT if args.equivalent else []) if mutant in known]
    if args.only:
        names = [name.strip() for name in args.only.split(",")]
        unknown = [name for name in names if name not in {mutant.name for mutant in MUTANTS + EQUIVALENT}]
        if unknown:
            sys.exit(f"error: no mutant named {', '.join(unknown)}")
        other = [name for name in names if name not in {mutant.name for mutant in known}]
        if other:
            sys.exit(f"error: {', '.join(other)}: a mutant of the ECO's RTL alone")
        mutants = [mutant for mutant in known if mutant.name in names]
    override = [plusargs.strip() for plusargs in args.runs.split(",")] if args.runs else None
    problems = []
    for mutant in mutants:
        problems += [f"{mutant.name}: {problem}" for problem in check_mutant(root, patch, mutant)]
        for plusargs in override or mutant.runs:
            if plusargs not in listed:
                problems.append(f"{mutant.name}: {plusargs} is not a run of design.json")
    if problems:
        sys.exit("error: " + "\n       ".join(problems))

    # Every run without a mutant first; it sets each run's time limit
    os.makedirs(args.work, exist_ok=True)
    work = tempfile.mkdtemp(prefix="eco_mutants_", dir=os.path.abspath(args.work))
    runs = sorted({plusargs for mutant in mutants for plusargs in override or mutant.runs}, key=listed.index)
    clean = scratch_copy(root, work, "clean")
    limits = {}
    failed = False
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(simulate, sim, clean, plusargs,
                               os.path.join(clean, re.sub(r"\W+", "_", plusargs).strip("_") + ".log"), 3600): plusargs
                   for plusargs in runs}
        for future in concurrent.futures.as_completed(futures):
            plusargs = futures[future]
            outcome, detail, seconds = future.result()
            print(f"without a mutant, {plusargs}: {outcome} in {seconds:.1f} s {detail}".rstrip(), flush=True)
            failed |= outcome != "pass"
            limits[plusargs] = max(120.0, 10 * seconds)
    if failed:
        print(f"error: a run fails without a mutant; see {clean}")
        return 1

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_mutant, sim, root, work, mutant, override or mutant.runs, limits, args.keep)
                   for mutant in mutants]
        for future in concurrent.futures.as_completed(futures):
            row = future.result()
            print(f"{row['mutant']}: {row['verdict']} {row['run']}".rstrip(), flush=True)
            rows.append(row)
    order = [mutant.name for mutant in mutants]
    rows.sort(key=lambda row: order.index(row["mutant"]))
    if not args.equivalent and not args.only:
        rows += [{"mutant": mutant.name, "verdict": "equivalent", "run": "not run", "detail": mutant.reason}
                 for mutant in EQUIVALENT]
    print()
    print_table(rows)

    equivalent = {mutant.name for mutant in EQUIVALENT}
    survivors = [row for row in rows if row["verdict"] == "survived"]
    not_run = [row for row in rows if row["verdict"] == "not run"]
    wrong = [row for row in rows if row["verdict"] == "killed" and row["mutant"] in equivalent]
    killed = sum(row["verdict"] == "killed" for row in rows if row["mutant"] not in equivalent)
    print(f"\n{killed} killed, {len(survivors)} survived, {len(not_run)} not run"
          f"{f', {len(wrong)} listed as equivalent but killed' if wrong else ''}")
    if not args.keep and not not_run:
        shutil.rmtree(work)
    return 1 if survivors or not_run or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
