#!/usr/bin/env python3
"""Check that a merged GDS holds the layout of every cell that its DEFs place."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as kdb

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def placed_masters(def_path):
    masters = set()
    inside = False
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters.add(match.group(1))
    sys.exit(f"handoff_check_gds: {def_path} has no COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="DEFs of the top and of its blocks")
    parser.add_argument("--empty", nargs="*", default=[], help="cells allowed to hold no shapes")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"handoff_check_gds: {args.gds} has no cell {args.top}")

    # Cells that the DEFs place, and the blocks among them with their own DEFs
    masters = set()
    for def_path in args.defs:
        masters |= placed_masters(def_path)
    blocks = {Path(def_path).parent.name for def_path in args.defs[1:]}

    problems = []
    lines = []
    shapes = {}
    for cell in layout.each_cell():
        shapes[cell.name] = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    for name in sorted(masters):
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{name} is placed but has no cell in the GDS")
        elif name in args.empty:
            lines.append(f"{name}: empty, as allowed")
        elif shapes[name] == 0 and cell.child_cells() == 0:
            problems.append(f"{name} is an empty reference")
    for name in sorted(blocks):
        cell = layout.cell(name)
        if cell is None or cell.child_cells() == 0 or shapes[name] == 0:
            problems.append(f"{name} holds no placed cells or no shapes of its own")
    empty = sorted(name for name, count in shapes.items()
                   if count == 0 and layout.cell(name).child_cells() == 0 and name not in args.empty)
    problems.extend(f"{name} is an empty cell" for name in empty)

    called = top.called_cells()
    lines.insert(0, f"{args.gds}: top {args.top}, {layout.cells()} cells, {len(called)} below the top, "
                    f"{len(masters)} masters placed by the DEFs, dbu {layout.dbu} um")
    bbox = top.dbbox()
    lines.insert(1, f"top extent {bbox.left:.3f} {bbox.bottom:.3f} {bbox.right:.3f} {bbox.top:.3f} um")
    for name in sorted(blocks):
        cell = layout.cell(name)
        if cell is not None:
            lines.append(f"{name}: {cell.child_cells()} child cells, {shapes[name]} shapes of its own")
    lines.extend(f"mismatch {problem}" for problem in problems)
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))
    if problems:
        for problem in problems[:20]:
            print(f"mismatch {problem}")
        sys.exit(f"handoff_check_gds: {len(problems)} problems in {args.gds}")
    print(f"gds check passed: every placed cell of {args.top} has its layout")


if __name__ == "__main__":
    main()
