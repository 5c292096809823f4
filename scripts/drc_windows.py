#!/usr/bin/env python3
"""Windows of the top that the sign-off's sampled drc read, over several draws."""

import argparse
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# The draw's windows carry no coordinates, and the shapes in a sparse window
# (a channel beside the SRAMs) don't locate it on the grid. Each window is
# named by its content instead: the shape count and extent of every layer.
def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    key = []
    for layer in sorted(layout.layer_indexes(), key=lambda index: str(layout.get_info(index))):
        count = top.shapes(layer).size()
        if count == 0:
            continue
        box = top.dbbox_per_layer(layer)
        key.append((str(layout.get_info(layer)), count, round(box.left, 3), round(box.bottom, 3),
                    round(box.right, 3), round(box.top, 3)))
    if not key:
        raise ValueError(f"{path}: empty window")
    return tuple(key)


def draw_verdict(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        raise ValueError(f"{folder}: no report.json")
    with open(report) as handle:
        data = json.load(handle)
    checks = data["checks"]
    entry = checks.get("drc") if isinstance(checks, dict) else None
    if entry is None:
        raise ValueError(f"{folder}: report holds no drc check")
    return entry


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--window", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="append", default=[], metavar="FOLDER",
                        help="one of the folders, from a draw stopped once its windows were cut: "
                             "its windows join the count, and it has no verdict to judge")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    total = columns * rows

    union = set()
    lines = []
    cut_only = set(args.cut)
    if not cut_only <= set(args.folders):
        sys.exit(f"error: --cut names folders not given: {sorted(cut_only - set(args.folders))}")
    full = [folder for folder in args.folders if folder not in cut_only]
    if not full:
        sys.exit("error: no draw that ran to the end")
    # A draw stopped early may hold only part of its cut: each folder must hold
    # as many windows as the draws that ran to the end.
    counts = {len(glob.glob(os.path.join(folder, "drc", "window*.gds"))) for folder in full}
    if len(counts) != 1:
        sys.exit(f"error: the full draws hold different numbers of windows: {sorted(counts)}")
    for folder in args.folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"error: {folder}: no window was written")
        if len(files) not in counts:
            sys.exit(f"error: {folder}: {len(files)} windows, against {counts.pop()} in each full draw")
        seen = {window_key(path) for path in files}
        if len(seen) != len(files):
            sys.exit(f"error: {folder}: {len(files)} windows give only {len(seen)} distinct contents")
        new = len(seen - union)
        union |= seen
        if folder in cut_only:
            lines.append(f"{os.path.basename(folder.rstrip('/'))}: {len(seen)} windows cut, "
                         f"{new} not read before; deck not run in this folder")
            continue
        entry = draw_verdict(folder)
        # Each draw's folder is named after its seed (dwh_top_drc_s101)
        match = re.search(r"_s(\d+)$", folder.rstrip("/"))
        seed = match.group(1) if match else "default"
        figures = entry.get("figures", {})
        if "drc_violations" not in figures or "drc_stock_markers" not in figures:
            sys.exit(f"error: {folder}: drc figures missing from the report")
        items = [item for item in entry["items"] if not item["name"].startswith("pending/")]
        failed = [item["name"] for item in items if item["status"] != "pass"]
        lines.append(f"{os.path.basename(folder.rstrip('/'))} (seed {seed}): {len(seen)} windows, "
                     f"{new} not read before, violations {figures['drc_violations']['value']}, "
                     f"stock markers {figures['drc_stock_markers']['value']}, "
                     f"items failed: {', '.join(failed) if failed else 'none'}")

    lines.append(f"union: {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
                 f"grid {columns} x {rows}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
