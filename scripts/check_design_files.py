#!/usr/bin/env python3
"""Holds the design files of both sign-off descriptions to rtl/files.f, so that no RTL file is left out of a check."""

import argparse
import json
import sys


def listed(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle if line.split("//")[0].strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--top", default="design.json")
    parser.add_argument("--tile", default="designs/dwh_tile.json")
    arguments = parser.parse_args()
    try:
        rtl = listed(arguments.files)
        top = json.load(open(arguments.top))
        tile = json.load(open(arguments.tile))
    except (OSError, ValueError) as error:
        print(f"check_design_files: {error}")
        return 2

    failed = 0
    if top["files"] != rtl:
        print(f"FAIL {arguments.top}: files differ from {arguments.files}: "
              f"missing {sorted(set(rtl) - set(top['files']))}, extra {sorted(set(top['files']) - set(rtl))}")
        failed += 1
    # A tile bench inside the top brings the rest of the RTL; one on the
    # tile's own ports brings none, and the tile's files are then a part of it.
    bench_rtl = [name for name in tile["bench"]["files"] if name.startswith("rtl/")]
    if bench_rtl or "instance" in tile["bench"]:
        if sorted(tile["files"] + bench_rtl) != sorted(rtl):
            print(f"FAIL {arguments.tile}: tile files and bench RTL do not make up {arguments.files}")
            failed += 1
    elif not tile["files"] or not set(tile["files"]) <= set(rtl) or len(set(tile["files"])) != len(tile["files"]):
        print(f"FAIL {arguments.tile}: tile files are not distinct files of {arguments.files}: "
              f"extra {sorted(set(tile['files']) - set(rtl))}")
        failed += 1
    if not failed:
        print(f"PASS design files: {len(rtl)} RTL files in both descriptions")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
