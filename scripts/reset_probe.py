#!/usr/bin/env python3
"""Which registers left out of reset does the reset check find?

For every assignment inside a reset branch of the named RTL files, a scratch
copy of rtl/ loses that one line, and `make reset-check` runs on the copy.
Each row of the CSV says which part of the check failed first: the tile's or
the top's idle check, the tile's or the top's bench in four states, or none.
A run that ends in no known verdict line fails the probe.
"""

import argparse
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile

RESET_BRANCH = re.compile(r"^\s*if \((!rst_n|reset|!hresetn)\) begin\s*$")
BRANCH_END = re.compile(r"^\s*end( else begin)?\s*$")
ASSIGNMENT = re.compile(r"^\s*[\w\[\]\.:]+\s*<=")

# The lines of `make reset-check` in order; the first failure names the part.
PASSES = [
    ("tile idle", "reset check: dwh_tile outputs known"),
    ("top idle", "reset check: dwh_top outputs known"),
    ("tile bench", "reset check: dwh_tile bench in four states,"),
    ("top bench", "reset check: dwh_top bench in four states,"),
]


def reset_lines(path):
    found = []
    inside = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if RESET_BRANCH.match(line):
                inside = True
                continue
            if inside and BRANCH_END.match(line):
                inside = False
                continue
            if inside and ASSIGNMENT.match(line):
                found.append((number, line.strip()))
    return found


def files_list(root):
    with open(os.path.join(root, "rtl", "files.f")) as handle:
        top = [line.split("//")[0].strip() for line in handle]
    top = [os.path.join(root, name) for name in top if name]
    tile = sorted(os.path.join(root, "rtl", name) for name in os.listdir(os.path.join(root, "rtl"))
                  if name.startswith("dwh_tile") and name.endswith(".sv"))
    tile.append(os.path.join(root, "rtl", "dwh_clock_gate.sv"))
    return tile, top


def probe(work, path, number, text, threads):
    scratch = tempfile.mkdtemp(prefix="probe_", dir=work)
    shutil.copytree("rtl", os.path.join(scratch, "rtl"))
    target = os.path.join(scratch, path)
    with open(target) as handle:
        lines = handle.readlines()
    if lines[number - 1].strip() != text:
        raise RuntimeError(f"{path}:{number} does not hold {text!r}")
    del lines[number - 1]
    with open(target, "w") as handle:
        handle.writelines(lines)
    tile, top = files_list(scratch)
    command = ["make", "-s", f"THREADS={threads}",
               f"RESET_TILE_RTL={' '.join(tile)}", f"RESET_TOP_RTL={' '.join(top)}",
               f"TILE_VERIFY={scratch}/tile", f"TOP_VERIFY={scratch}/top", "reset-check"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    caught = None
    for part, line in PASSES:
        if not any(entry.startswith(line) for entry in output.splitlines()):
            caught = part
            break
    if caught is None and result.returncode != 0:
        raise RuntimeError(f"{path}:{number}: every part passed, yet make ended with {result.returncode}")
    if caught is not None and result.returncode == 0:
        raise RuntimeError(f"{path}:{number}: make passed without the line of the {caught} part")
    if caught is not None and not re.search(r"FAIL|failed|error", output):
        raise RuntimeError(f"{path}:{number}: the {caught} part gave no verdict line:\n{output[-2000:]}")
    shutil.rmtree(scratch)
    return caught or "none"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--work", default="build/reset_probe")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    cases = []
    for path in args.files:
        lines = reset_lines(path)
        if not lines:
            sys.exit(f"error: {path}: no assignment in a reset branch")
        cases += [(path, number, text) for number, text in lines]

    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(probe, os.path.abspath(args.work), *case, args.threads): case for case in cases}
        for future in concurrent.futures.as_completed(futures):
            path, number, text = futures[future]
            rows.append((path, number, text, future.result()))
            print(f"{path}:{number} {text}: {rows[-1][3]}", flush=True)
    rows.sort()
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True,
                            text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "tb", "tools/verify.mk"],
                           capture_output=True, text=True, check=True).stdout.strip()
    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/reset_probe.py on the RTL and benches of commit {commit}"
                     f"{' with changes' if dirty else ''}; do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(["file", "line", "assignment", "first part failing"])
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1
    print(", ".join(f"{part}: {count}" for part, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
