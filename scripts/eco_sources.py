#!/usr/bin/env python3
# ============================================================================
# eco_sources.py
# Patched source copy and design file of release 1.1
# ============================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def apply_patch(root, patch):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-s", "-d", str(root), "-i",
                             str(patch.resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_sources: {patch} does not apply\n{result.stdout}{result.stderr}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--rtl-list", required=True)
    parser.add_argument("--data", action="append", default=[])
    parser.add_argument("--bench-runs", help="file of the main bench's plusargs, one entry a line")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(folder, out / folder)
    for patch in args.patch:
        apply_patch(out, Path(patch))

    # Design file of the patched copy
    design = json.loads(Path("design.json").read_text())
    rtl = [line.split("#")[0].strip() for line in Path(args.rtl_list).read_text().splitlines()]
    rtl = [name for name in rtl if name]
    for name in rtl:
        if not (out / name).is_file():
            sys.exit(f"eco_sources: {name} is missing from the patched copy")
    design["files"] = [str(out / name) for name in rtl]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    design["bench"]["data"] = design["bench"]["data"] + args.data
    if args.bench_runs:
        runs = [line.split("#")[0].strip() for line in Path(args.bench_runs).read_text().splitlines()]
        runs = [run for run in runs if run]
        if not runs or len(runs) > 12 or len(set(runs)) != len(runs):
            sys.exit(f"eco_sources: {args.bench_runs} must name 1 to 12 distinct runs")
        design["bench"]["plusargs"] = runs
    design["model"] = str(out / design["model"])
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    (out / "rtl_files.txt").write_text(" ".join(design["files"]) + "\n")
    print(f"eco_sources: {len(rtl)} RTL files, {len(args.patch)} patches applied in {out}")


if __name__ == "__main__":
    main()
