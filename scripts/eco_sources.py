#!/usr/bin/env python3
"""Patched copy of the sources for an ECO release.

Copies the RTL, bench, model and design description into a folder, applies
the ECO's patches there and points the copy's file lists and design
description at the copied files, so that every check can run on it from the
project's root while the released sources stay as they are.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

FOLDERS = ["rtl", "tb", "model"]
FILES = ["design.json"]


def fail(message):
    print(f"eco sources: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def moved(path, prefix):
    first = path.split("/", 1)[0]
    return f"{prefix}/{path}" if first in FOLDERS else path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder of the copy, below the project's root")
    parser.add_argument("--patch", nargs="+", required=True)
    parser.add_argument("--keep-paths", action="store_true",
                        help="leave the file lists as they are, for a copy that is used from its own root")
    args = parser.parse_args()

    out = Path(args.out)
    prefix = args.out.rstrip("/")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in FOLDERS:
        shutil.copytree(folder, out / folder)
    for name in FILES:
        shutil.copy(name, out / name)

    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-i", str(Path(patch).resolve())],
                                cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"eco sources: {patch} applied")
    rejects = list(out.rglob("*.rej")) + list(out.rglob("*.orig"))
    if rejects:
        fail(f"patch left {rejects[0]}")

    if args.keep_paths:
        print(f"eco sources: {out} patched, paths left as they are")
        return

    # File lists
    for name in ("rtl/files.f", "tb/bench.f"):
        lines = []
        for line in (out / name).read_text().splitlines():
            stripped = line.strip()
            lines.append(moved(stripped, prefix) if stripped and not stripped.startswith(("//", "#", "-")) else line)
        (out / name).write_text("\n".join(lines) + "\n")

    # Design description
    design = json.loads((out / "design.json").read_text())
    design["files"] = [moved(path, prefix) for path in design["files"]]
    design["bench"]["files"] = [moved(path, prefix) for path in design["bench"]["files"]]
    if "model" in design:
        design["model"] = moved(design["model"], prefix)
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            fail(f"the copy's design description names {path}, which is missing")
    print(f"eco sources: {out} holds {len(design['files'])} design files and {len(design['bench']['files'])} bench files")


if __name__ == "__main__":
    main()
